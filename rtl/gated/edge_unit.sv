// Edge coincidence for one internal edge of the quad module.
// Edge hits from the correction lane wait in a short queue. Each one reads the edge buffer entry at its position and
// is then written back there. Reads take the single SRAM port first and the write waits in a pending register, so the
// pending entry is passed to a read of the same position. A hit that finds a valid entry from the other side within
// the window reports the time difference to the tracking loop. The buffer is swept clear after reset, after BIST and
// after a TIMEBASE write (time_moved). The write also empties the queue, the lookup and the pending write, so that no
// hit corrected on the old time base meets one corrected on the new (Spearmint-TSA specification, Time base writes).
module edge_unit #(
  parameter int EDGE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // corrected edge hits
  input  logic        hit_valid,
  input  logic [1:0]  hit_lane,
  input  logic [63:0] hit_word,
  input  logic [11:0] edge_window,
  input  logic        time_moved,

  // residual to the tracking loop
  output logic        res_valid,
  output logic [1:0]  res_new_lane,
  output logic [15:0] res_dt,

  output logic        clearing,
  output logic        evt_edge_drop,

  // BIST
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [47:0] bist_rdata
);

  import spearmint_pkg::*;

  // EDGE 0 and 1 face columns 255|0 along a row, EDGE 2 and 3 face rows 0/255 along a column
  localparam bit FACING_COLUMNS = (EDGE < 2);
  localparam logic [1:0] LOW_LANE = (EDGE == 0) ? 2'd0 : (EDGE == 1) ? 2'd2 : (EDGE == 2) ? 2'd0 : 2'd1;
  localparam logic [1:0] HIGH_LANE = (EDGE == 0) ? 2'd1 : (EDGE == 1) ? 2'd3 : (EDGE == 2) ? 2'd2 : 2'd3;
  localparam logic [7:0] LOW_LINE = FACING_COLUMNS ? 8'd255 : 8'd0;
  localparam logic [7:0] HIGH_LINE = FACING_COLUMNS ? 8'd0 : 8'd255;

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        side;
    logic [7:0]  position;
    logic [35:0] stamp;
    logic [9:0]  tot;
  } edge_hit_t;

  // hit selection
  logic [7:0] hit_line;
  logic [7:0] hit_position;
  logic       hit_low;
  logic       hit_high;
  logic       hit_accept;
  edge_hit_t  hit_record;

  assign hit_line = FACING_COLUMNS ? word_column(hit_word) : word_row(hit_word);
  assign hit_position = FACING_COLUMNS ? word_row(hit_word) : word_column(hit_word);
  assign hit_low = (hit_lane == LOW_LANE) && (hit_line == LOW_LINE);
  assign hit_high = (hit_lane == HIGH_LANE) && (hit_line == HIGH_LINE);
  assign hit_accept = hit_valid && (hit_low || hit_high);

  assign hit_record.side = hit_high;
  assign hit_record.position = hit_position;
  assign hit_record.stamp = word_time(hit_word);
  assign hit_record.tot = hit_word[9:0];

  // input queue
  edge_hit_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_full;
  logic       queue_empty;
  logic       queue_push;
  logic       queue_pop;
  logic       hit_dropped;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign queue_empty = (queue_count == 3'd0);
  // BIST and a TIMEBASE write restart the unit alike: queue, lookup and pending write emptied, sweep from 0.
  // A hit in the cycle of either, or during the sweep, is dropped and counted.
  logic restart;
  assign restart = bist_en || time_moved;
  assign hit_dropped = hit_accept && (restart || clearing || queue_full);
  assign queue_push = hit_accept && !hit_dropped;

  // queue entries, one gate each
  logic [QUEUE_DEPTH-1:0]      entry_load;
  logic [QUEUE_DEPTH-1:0]      entry_clk;
  edge_hit_t [QUEUE_DEPTH-1:0] entry_next;

  // entry check against the ungated write
  always_comb begin
    entry_next = queue;
    if (queue_push) begin
      entry_next[queue_write] = hit_record;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_load[entry] = queue_push && (queue_write == 2'(entry));

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      queue[entry] <= hit_record;
    end

    // The queue, lookup and pending registers have no reset, so their checks compare with case
    // equality to pass an entry that was never written in a four-state simulation.
    always_ff @(posedge clk) begin
      entry_held: assert (!rst_n || entry_load[entry] || entry_next[entry] === queue[entry]);
      entry_loaded: assert (!rst_n || !entry_load[entry] || entry_next[entry] === hit_record);
    end
  end

  // sweep state
  logic [7:0] sweep_address;

  // port schedule
  logic       lookup_valid;
  edge_hit_t  lookup_hit;
  logic       pending_valid;
  edge_hit_t  pending_hit;
  logic       do_write;
  logic       do_read;

  logic        sram_req;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [47:0] sram_wdata;
  logic [47:0] sram_rdata;
  logic        sram_blocked;

  // The pending write must leave when the lookup behind it needs the register.
  assign do_write = !clearing && pending_valid && (lookup_valid || queue_empty);
  assign do_read = !clearing && !do_write && !queue_empty;
  assign queue_pop = do_read && !sram_blocked;

  always_comb begin
    sram_req = clearing || do_write || do_read;
    sram_we = clearing || do_write;
    if (clearing) begin
      sram_addr = sweep_address;
      sram_wdata = '0;
    end else if (do_write) begin
      sram_addr = pending_hit.position;
      sram_wdata = {1'b1, pending_hit.side, pending_hit.stamp, pending_hit.tot};
    end else begin
      sram_addr = queue[queue_read].position;
      sram_wdata = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (restart) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // sweep after reset, after BIST and after a TIMEBASE write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sweep_address <= '0;
    end else if (restart) begin
      clearing <= 1'b1;
      sweep_address <= '0;
    end else if (clearing && !sram_blocked) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // lookup and pending write
  // A write refused around a BIST edge, or dropped at a TIMEBASE write, is lost, which is harmless because the
  // sweep follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else if (restart) begin
      lookup_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_pop;
      if (lookup_valid) begin
        pending_valid <= 1'b1;
      end else if (do_write && !sram_blocked) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // The lookup register's load mux has as little as 0.38 ns of slack (edge 3), too little for a
  // gate on queue_pop, so its gate opens whenever a hit is queued and the mux stays.
  logic lookup_enable;
  logic lookup_clk;
  logic pending_load;
  logic pending_clk;

  assign lookup_enable = !queue_empty;
  assign pending_load = lookup_valid;

  clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (lookup_enable),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_load),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (queue_pop) begin
      lookup_hit <= queue[queue_read];
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_hit <= lookup_hit;
  end

  // lookup and pending checks
  edge_hit_t lookup_next;
  edge_hit_t pending_next;

  always_comb begin
    lookup_next = lookup_hit;
    if (queue_pop) begin
      lookup_next = queue[queue_read];
    end
  end

  always_comb begin
    pending_next = pending_hit;
    if (lookup_valid) begin
      pending_next = lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_held: assert (!rst_n || lookup_enable || lookup_next === lookup_hit);
    pending_held: assert (!rst_n || pending_load || pending_next === pending_hit);
    pending_loaded: assert (!rst_n || !pending_load || pending_next === lookup_hit);
  end

  // old entry, with the pending write passed through
  logic        bypass;
  logic        old_valid;
  logic        old_side;
  logic [35:0] old_stamp;
  logic [9:0]  old_tot_unused;

  assign bypass = pending_valid && (pending_hit.position == lookup_hit.position);
  assign old_valid = bypass || sram_rdata[47];
  assign old_side = bypass ? pending_hit.side : sram_rdata[46];
  assign old_stamp = bypass ? pending_hit.stamp : sram_rdata[45:10];
  assign old_tot_unused = sram_rdata[9:0];

  logic        check_valid;
  logic        check_side;
  logic [35:0] check_stamp;
  logic        check_old_valid;
  logic        check_old_side;
  logic [35:0] check_old_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      check_side <= lookup_hit.side;
      check_stamp <= lookup_hit.stamp;
      check_old_valid <= old_valid;
      check_old_side <= old_side;
      check_old_stamp <= old_stamp;
    end
  end

  // coincidence
  logic [35:0]        difference;
  logic signed [36:0] difference_wide;
  logic signed [36:0] window_wide;
  logic               coincident;

  assign difference = check_stamp - check_old_stamp;
  assign difference_wide = {difference[35], difference};
  assign window_wide = {25'd0, edge_window};
  assign coincident = check_valid && check_old_valid && (check_old_side != check_side)
                      && (difference_wide >= -window_wide) && (difference_wide <= window_wide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      evt_edge_drop <= 1'b0;
    end else begin
      res_valid <= coincident;
      evt_edge_drop <= hit_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (coincident) begin
      res_new_lane <= check_side ? HIGH_LANE : LOW_LANE;
      res_dt <= difference[15:0];
    end
  end

  sram_wrap #(
    .DEPTH(256),
    .WIDTH(48)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (sram_req),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .blocked    (sram_blocked),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_rdata (bist_rdata)
  );

endmodule
