// Lane buffer between a sorter and the merge: holding register, 512-word SRAM FIFO and head register.
// A word in the holding register moves on the next cycle: a marker only moves the horizon, a hit not later
// than last_sent is dropped while the lane is joining, any other hit goes to the SRAM or straight to an empty head.
// The head is refilled from registered state only, so the merge's pop reaches nothing but the head's valid bit.
// The merge's read wins the SRAM over the holding register's write.
module lane_buf
  import spearmint_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // sorter
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic        in_ready,

  // joining
  input  logic        joining,
  input  logic [35:0] last_sent,
  input  logic        last_sent_valid,

  // merge
  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        pop,
  output logic [35:0] horizon,
  output logic        horizon_valid,
  output logic        horizon_adv,
  output logic        lane_empty,
  output logic        lane_full,
  output logic        joined_evt,

  // events
  output logic        evt_join_drop,
  output logic        evt_flushed,

  // BIST
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_rdata
);

  localparam int DEPTH = 512;
  localparam logic [1:0] LANE_NUMBER = 2'(LANE);

  logic hold_valid_q;
  logic [63:0] hold_word_q;
  logic [35:0] hold_time;
  logic hold_marker;
  logic hold_later;
  logic hold_join_drop;
  logic hold_store;
  logic [63:0] stored_word;

  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] count_q;
  logic fifo_empty;
  logic fifo_full;
  logic read_pending_q;
  logic head_valid_q;
  logic [63:0] head_word_q;

  logic sram_blocked;
  logic [63:0] sram_rdata;
  logic do_read;
  logic bypass;
  logic do_write;
  logic hold_done;
  logic hold_accepted;
  logic flush_hold;
  logic flush_head;
  logic flush_fifo;

  logic [35:0] horizon_q;
  logic horizon_valid_q;
  logic horizon_adv_q;
  logic joined_evt_q;
  logic evt_join_drop_q;
  logic evt_flushed_q;

  // holding register
  assign in_ready = ~hold_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (in_valid && in_ready) begin
      hold_valid_q <= 1'b1;
    end else if (hold_done) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      hold_word_q <= in_word;
    end
  end

  // classify the held word
  assign hold_time = word_time(hold_word_q);
  assign hold_marker = word_type(hold_word_q) == TYPE_MARKER;
  assign hold_later = ~last_sent_valid | time_before(last_sent, hold_time);
  assign hold_join_drop = joining & ~hold_later & ~hold_marker;
  assign hold_store = ~hold_marker & ~hold_join_drop;
  assign stored_word = {LANE_NUMBER, hold_word_q[61:0]};

  // SRAM FIFO access, read first
  assign fifo_empty = count_q == 10'd0;
  assign fifo_full = count_q == 10'(DEPTH);

  assign do_read = ~flush & ~head_valid_q & ~read_pending_q & ~fifo_empty & ~sram_blocked;
  assign bypass = hold_valid_q & ~flush & hold_store & ~head_valid_q & ~read_pending_q & fifo_empty;
  assign do_write = hold_valid_q & ~flush & hold_store & ~bypass & ~fifo_full & ~do_read & ~sram_blocked;
  assign hold_accepted = hold_valid_q & ~flush & (~hold_store | bypass | do_write);
  assign hold_done = hold_accepted | flush_hold;

  // flush one word per cycle
  assign flush_hold = flush & hold_valid_q;
  assign flush_head = flush & ~hold_valid_q & head_valid_q;
  assign flush_fifo = flush & ~hold_valid_q & ~head_valid_q & ~read_pending_q & ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end

      if (do_read || flush_fifo) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end

      if (do_write) begin
        count_q <= count_q + 10'd1;
      end else if (do_read || flush_fifo) begin
        count_q <= count_q - 10'd1;
      end

      read_pending_q <= do_read;
    end
  end

  sram_wrap #(
    .DEPTH(DEPTH),
    .WIDTH(64)
  ) u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (do_read | do_write),
    .we         (do_write),
    .addr       (do_write ? write_pointer_q : read_pointer_q),
    .wdata      (stored_word),
    .rdata      (sram_rdata),
    .blocked    (sram_blocked),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_rdata (bist_rdata)
  );

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (read_pending_q || bypass) begin
      head_valid_q <= 1'b1;
    end else if (pop || flush_head) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      head_word_q <= sram_rdata;
    end else if (bypass) begin
      head_word_q <= stored_word;
    end
  end

  // horizon and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_q <= '0;
      horizon_valid_q <= 1'b0;
      horizon_adv_q <= 1'b0;
      joined_evt_q <= 1'b0;
      evt_join_drop_q <= 1'b0;
      evt_flushed_q <= 1'b0;
    end else begin
      if (flush) begin
        horizon_valid_q <= 1'b0;
      end else if (hold_accepted) begin
        horizon_q <= hold_time;
        horizon_valid_q <= 1'b1;
      end

      horizon_adv_q <= hold_accepted & (~horizon_valid_q | time_before(horizon_q, hold_time));
      joined_evt_q <= hold_accepted & joining & hold_later;
      evt_join_drop_q <= hold_accepted & hold_join_drop;
      evt_flushed_q <= flush_hold | flush_head | flush_fifo;
    end
  end

  assign head_valid = head_valid_q;
  assign head_word = head_word_q;
  assign horizon = horizon_q;
  assign horizon_valid = horizon_valid_q;
  assign horizon_adv = horizon_adv_q;
  assign lane_empty = ~hold_valid_q & ~head_valid_q & ~read_pending_q & fifo_empty;
  assign lane_full = fifo_full;
  assign joined_evt = joined_evt_q;
  assign evt_join_drop = evt_join_drop_q;
  assign evt_flushed = evt_flushed_q;

  // checks
  always_comb begin
    assert (!rst_n || !pop || head_valid_q);
  end

  always_comb begin
    assert (!rst_n || count_q <= 10'(DEPTH));
  end

endmodule
