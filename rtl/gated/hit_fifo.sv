// Asynchronous hit FIFO from rd to core, four words of flops with Gray pointers. The read side is
// show-ahead (rd_data holds the oldest word while rd_empty is low). Both sides are reset together.
module hit_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  output logic        rd_empty,
  output logic [63:0] rd_data,
  input  logic        rd_pop
);

  // Each word slot has its own gated clock, so four blocks drive separate words of storage.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][63:0] storage;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][63:0] slot_next;
  logic [3:0]       slot_load;
  logic [3:0]       slot_clk;

  logic [2:0] wr_binary;
  logic [2:0] wr_gray;
  logic [2:0] wr_binary_next;
  logic [2:0] wr_gray_next;
  logic [2:0] rd_gray_synced;
  logic       write;

  logic [2:0] rd_binary;
  logic [2:0] rd_gray;
  logic [2:0] rd_binary_next;
  logic [2:0] rd_gray_next;
  logic [2:0] wr_gray_synced;
  logic       read;

  // write side
  assign write = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + {2'b0, write};
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  // word slots, one gate each
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_load[s] = write && (wr_binary[1:0] == 2'(s));

    clock_gate u_slot_gate (
      .clk      (wr_clk),
      .enable   (slot_load[s]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      storage[s] <= wr_data;
    end
  end

  // slot check against the ungated write
  always_comb begin
    slot_next = storage;
    if (write) begin
      slot_next[wr_binary[1:0]] = wr_data;
    end
  end

  // The slots have no reset, so the compare is a case equality to pass an unwritten slot in a
  // four-state simulation, and the check waits for a known release of the reset.
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n === 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        slot_held: assert (slot_load[s] || slot_next[s] === storage[s]);
        slot_loaded: assert (!slot_load[s] || slot_next[s] === wr_data);
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == {~rd_gray_synced[2:1], rd_gray_synced[0]});
    end
  end

  sync_2ff #(.WIDTH(3)) u_rd_pointer_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_synced)
  );

  // read side
  assign read = rd_pop && !rd_empty;
  assign rd_binary_next = rd_binary + {2'b0, read};
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_data = storage[rd_binary[1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_synced);
      pop_when_empty: assert (!(rd_pop && rd_empty));
    end
  end

  sync_2ff #(.WIDTH(3)) u_wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_synced)
  );

endmodule
