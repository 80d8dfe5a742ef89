// Output FIFO of two 256-word SRAM banks, hit k in bank k mod 2.
// Writes and reads each alternate between the banks, so the port's read and the merge's write usually meet
// different banks. When they meet the same bank the read goes first and the write waits a cycle.
// The port sees a show-ahead register that is refilled on the cycle it is popped.
module out_fifo (
  input  logic            clk,
  input  logic            rst_n,

  // merge
  input  logic            in_valid,
  input  logic [63:0]     in_word,
  output logic            in_ready,

  // output port
  output logic            out_valid,
  output logic [63:0]     out_word,
  input  logic            out_pop,

  // BIST, a request and a read word per bank
  input  logic             bist_en,
  input  logic [1:0]       bist_req,
  input  logic             bist_we,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  output logic [1:0][63:0] bist_rdata
);

  localparam int BANK_DEPTH = 256;

  logic write_bank_q;
  logic read_bank_q;
  logic pending_bank_q;
  logic read_pending_q;
  logic [1:0][7:0] write_address_q;
  logic [1:0][7:0] read_address_q;
  logic [1:0][8:0] count_q;
  logic [1:0] bank_blocked;
  logic [1:0][63:0] bank_rdata;
  logic [1:0] bank_req;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_address;

  logic out_valid_q;
  logic [63:0] out_word_q;
  logic do_read;
  logic do_write;

  // read first, write into the other bank or wait
  assign do_read = (~out_valid_q | out_pop) & ~read_pending_q & (count_q[read_bank_q] != 9'd0) & ~bank_blocked[read_bank_q];
  assign in_ready = (count_q[write_bank_q] != 9'(BANK_DEPTH))
                  & ~(do_read & (read_bank_q == write_bank_q))
                  & ~bank_blocked[write_bank_q];
  assign do_write = in_valid & in_ready;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_req[bank] = (do_read & (read_bank_q == 1'(bank))) | (do_write & (write_bank_q == 1'(bank)));
      bank_we[bank] = do_write & (write_bank_q == 1'(bank));
      bank_address[bank] = bank_we[bank] ? write_address_q[bank] : read_address_q[bank];
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
      read_bank_q <= 1'b0;
      pending_bank_q <= 1'b0;
      read_pending_q <= 1'b0;
      write_address_q <= '0;
      read_address_q <= '0;
      count_q <= '0;
    end else begin
      if (do_write) begin
        write_address_q[write_bank_q] <= write_address_q[write_bank_q] + 8'd1;
        write_bank_q <= ~write_bank_q;
      end

      if (do_read) begin
        read_address_q[read_bank_q] <= read_address_q[read_bank_q] + 8'd1;
        read_bank_q <= ~read_bank_q;
        pending_bank_q <= read_bank_q;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (bank_we[bank]) begin
          count_q[bank] <= count_q[bank] + 9'd1;
        end else if (bank_req[bank]) begin
          count_q[bank] <= count_q[bank] - 9'd1;
        end
      end

      read_pending_q <= do_read;
    end
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_wrap #(
      .DEPTH(BANK_DEPTH),
      .WIDTH(64)
    ) u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (bank_req[bank]),
      .we         (bank_we[bank]),
      .addr       (bank_address[bank]),
      .wdata      (in_word),
      .rdata      (bank_rdata[bank]),
      .blocked    (bank_blocked[bank]),
      .bist_en    (bist_en),
      .bist_req   (bist_req[bank]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_rdata (bist_rdata[bank])
    );
  end

  // show-ahead register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (read_pending_q) begin
      out_valid_q <= 1'b1;
    end else if (out_pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      out_word_q <= bank_rdata[pending_bank_q];
    end
  end

  assign out_valid = out_valid_q;
  assign out_word = out_word_q;

  // checks
  always_comb begin
    assert (!rst_n || !out_pop || out_valid_q);
  end

endmodule
