// Core time base and sync pulse generator. The core counts core_time in 36.16 fixed point and sends a sync
// request into rd as a toggle every 4096 cycles. The rd side launches sync_out for one clk_rd cycle
// (a marked request waits MARK_DELAY_RD_CYCLES first) and toggles an echo back on the launch edge. The core
// records each echo it expects in a history of HISTORY_LENGTH entries as core_time minus ECHO_LATENCY_TICKS.
module sync_gen
  import spearmint_pkg::*;
#(
  parameter int HISTORY_LENGTH = 8,
  parameter int MARK_SPACING = 8
) (
  input  logic                              clk_core,
  input  logic                              rst_time_n,
  input  logic                              rst_core_n,
  input  logic                              clk_rd,
  input  logic                              rst_rd_n,
  input  logic                              scan_en,
  input  logic                              mark_req,
  input  logic                              time_load,
  input  logic [31:0]                       time_load_value,
  output logic [35:0]                       core_time,
  output logic                              period_tick,
  output logic                              sync_out,
  output logic                              launch_valid,
  output logic [HISTORY_LENGTH-1:0][35:0]   hist_time,
  output logic [HISTORY_LENGTH-1:0]         hist_valid,
  output logic [HISTORY_LENGTH-1:0]         hist_marked,
  output logic [$clog2(HISTORY_LENGTH)-1:0] hist_newest
);

  localparam int FRACTION_BITS = 16;
  localparam int DELAY_BITS = $clog2(MARK_DELAY_RD_CYCLES + 1);
  // The slot index wraps at its width, so HISTORY_LENGTH must be a power of two.
  localparam int INDEX_BITS = $clog2(HISTORY_LENGTH);
  localparam int SPACING_BITS = $clog2(MARK_SPACING);

  logic [TIME_BITS+FRACTION_BITS-1:0] time_accumulator;
  logic [11:0] cycle_count;
  logic        period_end;
  logic [SPACING_BITS-1:0] periods_since_mark;
  logic        mark_allowed;
  logic        mark_now;
  logic        request_toggle;
  logic        mark_toggle;
  logic        outstanding;
  logic        outstanding_marked;
  logic        echo_synced;
  logic        echo_previous;
  logic        echo_seen;
  logic        echo_accepted;
  logic [INDEX_BITS-1:0] hist_slot;

  logic [1:0]  request_synced;
  logic [1:0]  request_previous;
  logic        plain_request;
  logic        marked_request;
  logic [DELAY_BITS-1:0] delay_count;
  logic        launch;
  logic        echo_toggle;

  // time base
  always_ff @(posedge clk_core or negedge rst_time_n) begin
    if (!rst_time_n) begin
      time_accumulator <= '0;
    end else if (time_load) begin
      time_accumulator <= {time_load_value, 4'd0, {FRACTION_BITS{1'b0}}};
    end else begin
      time_accumulator <= time_accumulator + {{(TIME_BITS + FRACTION_BITS - 32){1'b0}}, CORE_STEP};
    end
  end

  assign core_time = time_accumulator[TIME_BITS+FRACTION_BITS-1:FRACTION_BITS];

  // period and request
  assign period_end = (cycle_count == 12'(SYNC_PERIOD_CYCLES - 1));
  assign mark_allowed = (periods_since_mark == SPACING_BITS'(MARK_SPACING - 1));
  assign mark_now = period_end && mark_req && mark_allowed;

  // The period count and the launch history are reset with core time, and the toggles and the echo with
  // the crossing, so a readout reset or BIST keeps core time, the sync schedule and the history.
  // The mark count resets as if the reset were a mark, so the first mark waits MARK_SPACING periods. A
  // lagging chip can still deliver the stretched marker of a launch marked before the reset, and it must
  // find no marked launch in the new history rather than pair with a new one.
  always_ff @(posedge clk_core or negedge rst_time_n) begin
    if (!rst_time_n) begin
      cycle_count <= '0;
      period_tick <= 1'b0;
      periods_since_mark <= '0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
      period_tick <= period_end;
      if (mark_now) begin
        periods_since_mark <= '0;
      end else if (period_end && !mark_allowed) begin
        periods_since_mark <= periods_since_mark + SPACING_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_toggle <= 1'b0;
      mark_toggle <= 1'b0;
    end else begin
      if (mark_now) begin
        mark_toggle <= !mark_toggle;
      end else if (period_end) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // echo detection
  sync_2ff #(.WIDTH(1)) u_echo_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (echo_toggle),
    .q    (echo_synced)
  );

  // Only an echo of a request sent since reset is recorded, so a toggle left over from before is ignored.
  assign echo_seen = echo_synced ^ echo_previous;
  assign echo_accepted = echo_seen && outstanding;
  assign hist_slot = hist_newest + INDEX_BITS'(1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      echo_previous <= 1'b0;
      outstanding <= 1'b0;
      outstanding_marked <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      echo_previous <= echo_synced;
      launch_valid <= echo_accepted;
      if (period_end) begin
        outstanding <= 1'b1;
        outstanding_marked <= mark_now;
      end else if (echo_accepted) begin
        outstanding <= 1'b0;
      end
    end
  end

  // A TIMEBASE write empties the history, so that no launch of the old time base pairs with a marker after
  // it. A launch whose echo comes after the write is recorded on the new time base. The mark count runs on,
  // so marks stay MARK_SPACING periods apart across the write, and a marker of a launch marked before it
  // finds no marked launch.
  always_ff @(posedge clk_core or negedge rst_time_n) begin
    if (!rst_time_n) begin
      hist_valid <= '0;
      hist_marked <= '0;
      hist_newest <= INDEX_BITS'(HISTORY_LENGTH - 1);
    end else begin
      if (time_load) begin
        hist_valid <= '0;
        hist_marked <= '0;
      end else if (echo_accepted) begin
        hist_valid[hist_slot] <= 1'b1;
        hist_marked[hist_slot] <= outstanding_marked;
        hist_newest <= hist_slot;
      end
    end
  end

  // Launch times, one gate a slot. A slot is written once in HISTORY_LENGTH sync periods.
  logic [HISTORY_LENGTH-1:0] hist_time_load;
  logic [HISTORY_LENGTH-1:0] hist_time_clk;

  for (genvar i = 0; i < HISTORY_LENGTH; i++) begin : g_slot
    assign hist_time_load[i] = echo_accepted && (hist_slot == INDEX_BITS'(i));

    clock_gate u_hist_time_gate (
      .clk      (clk_core),
      .enable   (hist_time_load[i]),
      .scan_en,
      .gated_clk(hist_time_clk[i])
    );

    logic [35:0] hist_time_q;

    always_ff @(posedge hist_time_clk[i]) begin
      hist_time_q <= core_time - ECHO_LATENCY_TICKS;
    end

    assign hist_time[i] = hist_time_q;
  end

  // release 2.0's next state of the slots, for the checks only
  logic [HISTORY_LENGTH-1:0][35:0] hist_time_next;

  always_comb begin
    hist_time_next = hist_time;
    if (echo_accepted) begin
      hist_time_next[hist_slot] = core_time - ECHO_LATENCY_TICKS;
    end
  end

  // Case equality, because the slots have no reset and stay unknown until their first write in a four-state run.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < HISTORY_LENGTH; i++) begin
      hist_time_held: assert (!rst_time_n || hist_time_load[i] || hist_time_next[i] === hist_time[i]);
      hist_time_loaded: assert (!rst_time_n || !hist_time_load[i]
                                || hist_time_next[i] === core_time - ECHO_LATENCY_TICKS);
    end
    history_length_ok: assert (HISTORY_LENGTH == (1 << INDEX_BITS));
  end

  // request reception in rd
  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk  (clk_rd),
    .rst_n(rst_rd_n),
    .d    ({mark_toggle, request_toggle}),
    .q    (request_synced)
  );

  assign plain_request = request_synced[0] ^ request_previous[0];
  assign marked_request = request_synced[1] ^ request_previous[1];
  assign launch = plain_request || (delay_count == DELAY_BITS'(1));

  // launch and echo
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      request_previous <= '0;
      delay_count <= '0;
      sync_out <= 1'b0;
      echo_toggle <= 1'b0;
    end else begin
      request_previous <= request_synced;
      if (marked_request) begin
        delay_count <= DELAY_BITS'(MARK_DELAY_RD_CYCLES);
      end else if (delay_count != '0) begin
        delay_count <= delay_count - DELAY_BITS'(1);
      end
      sync_out <= launch;
      if (launch) begin
        echo_toggle <= !echo_toggle;
      end
    end
  end

endmodule
