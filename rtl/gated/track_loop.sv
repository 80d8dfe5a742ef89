// Tracking loops of the four lanes with one shared update engine.
// Each lane acquires in two markers (offset from the marker of a marked launch, rate from the next one) and then
// follows its chip with a proportional and integral loop on the residual between a marker's corrected time and the
// nearest launch. Markers wait in one slot per lane; the engine takes them one at a time, searches the launch history
// serially (one entry per cycle, newest first) and writes offset, anchor and rate together in one cycle. A locked lane
// whose markers the engine finds unmatched or rejected LOST_MARKERS times in a row has lost its pairing, and it goes
// back to ACQ0 and reports pairing_lost to the merge, which takes it as stale.
module track_loop
  import spearmint_pkg::*;
#(
  parameter int HISTORY_LENGTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // markers from the correction lane
  input  logic                              mk_valid,
  input  logic [1:0]                        mk_lane,
  input  logic [35:0]                       mk_stamp,
  input  logic [35:0]                       mk_corr,

  // launch history
  input  logic [HISTORY_LENGTH-1:0][35:0]   hist_time,
  input  logic [HISTORY_LENGTH-1:0]         hist_valid,
  input  logic [HISTORY_LENGTH-1:0]         hist_marked,
  input  logic [$clog2(HISTORY_LENGTH)-1:0] hist_newest,

  // edge residuals
  input  logic [3:0]                        res_valid,
  input  logic [3:0][1:0]                   res_new_lane,
  input  logic [3:0][15:0]                  res_dt,

  // control
  input  logic [3:0]                        lane_enable,
  input  logic [3:0]                        lane_restart,
  input  logic [3:0]                        kp_shift,
  input  logic [4:0]                        ki_shift,
  input  logic [3:0]                        edge_shift,
  input  logic [15:0]                       residual_limit,

  // estimates and status
  output logic [3:0][35:0]                  est_offset,
  output logic [3:0][35:0]                  est_anchor,
  output logic [3:0][23:0]                  est_rate,
  output logic [3:0]                        lane_locked,
  output logic [3:0]                        pairing_lost,
  output logic                              mark_req,
  output logic [3:0][15:0]                  last_residual,
  output logic [3:0]                        evt_unmatched,
  output logic [3:0]                        evt_rejected
);

  // The probe index wraps at its width, so HISTORY_LENGTH must be a power of two.
  localparam int INDEX_BITS = $clog2(HISTORY_LENGTH);

  localparam logic [35:0] PERIOD = 36'(NOMINAL_PERIOD_TICKS);
  localparam logic [35:0] HALF_PERIOD = 36'(NOMINAL_PERIOD_TICKS / 2);

  // unmatched or rejected markers in a row that end a lock
  localparam int LOST_MARKERS = 4;
  localparam int MISSED_BITS = $clog2(LOST_MARKERS);

  // marked spacing window, exclusive bounds
  localparam logic signed [35:0] MARK_GAP_LOW = 36'sd410;
  localparam logic signed [35:0] MARK_GAP_HIGH = 36'sd1229;

  // edge unit pairs: 0|1, 2|3, 0/2, 1/3
  localparam logic [3:0][1:0] PAIR_LOW = {2'd1, 2'd0, 2'd2, 2'd0};
  localparam logic [3:0][1:0] PAIR_HIGH = {2'd3, 2'd2, 2'd3, 2'd1};

  typedef enum logic [1:0] {
    ACQ0 = 2'd0,
    ACQ1 = 2'd1,
    LOCKED = 2'd2
  } lane_state_t;

  typedef enum logic [2:0] {
    IDLE,
    START,
    SEARCH,
    FINISH,
    RATE,
    LOOP_STEP,
    LOOP_BACK,
    LOOP_WRITE
  } phase_t;

  typedef enum logic [1:0] {
    FIND_NEAREST,
    FIND_MARKED,
    FIND_NEXT
  } search_mode_t;

  function automatic logic [23:0] saturate_rate(input logic signed [50:0] value);
    if (value > 51'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (value < -51'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] saturate_residual(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // x * 47104 = x * (2^15 + 2^13 + 2^12 + 2^11)
  function automatic logic signed [26:0] times_rate_per_tick(input logic signed [8:0] ticks);
    logic signed [26:0] wide;
    wide = 27'(ticks);
    return (wide <<< 15) + (wide <<< 13) + (wide <<< 12) + (wide <<< 11);
  endfunction

  lane_state_t [3:0] lane_state;
  logic [3:0]        kill;

  logic [3:0]        previous_valid;
  logic [3:0][35:0]  previous_stamp;
  logic [3:0][35:0]  marked_launch;
  logic [3:0][15:0]  edge_sum;

  assign kill = ~lane_enable | lane_restart;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_locked[lane] = (lane_state[lane] == LOCKED);
    end
  end

  assign mark_req = |(lane_enable & ~lane_restart & {
    lane_state[3] == ACQ0, lane_state[2] == ACQ0, lane_state[1] == ACQ0, lane_state[0] == ACQ0});

  // engine registers
  phase_t       phase;
  search_mode_t search_mode;
  logic [1:0]   engine_lane;
  logic [35:0]  engine_stamp;
  logic [35:0]  engine_corr;
  logic         engine_abort;
  logic         engine_live;

  assign engine_live = !engine_abort && !kill[engine_lane];

  // marker slots
  logic [3:0]       pending_valid;
  logic [3:0][35:0] pending_stamp;
  logic [3:0][35:0] pending_corr;
  logic             take_pending;
  logic [1:0]       take_lane;

  always_comb begin
    take_pending = (phase == IDLE) && (|(pending_valid & ~kill));
    take_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (pending_valid[lane] && !kill[lane]) begin
        take_lane = 2'(lane);
      end
    end
  end

  logic [3:0] slot_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (kill[lane]) begin
          pending_valid[lane] <= 1'b0;
        end else if (mk_valid && (mk_lane == 2'(lane))) begin
          if (!pending_valid[lane] || (take_pending && (take_lane == 2'(lane)))) begin
            pending_valid[lane] <= 1'b1;
          end
        end else if (take_pending && (take_lane == 2'(lane))) begin
          pending_valid[lane] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    slot_overrun = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (mk_valid && (mk_lane == 2'(lane)) && !kill[lane] && pending_valid[lane]
          && !(take_pending && (take_lane == 2'(lane)))) begin
        slot_overrun[lane] = 1'b1;
      end
    end
  end

  // search pipeline: probe one entry, then compare it
  logic [INDEX_BITS:0]   search_step;
  logic [INDEX_BITS-1:0] search_newest;
  logic [INDEX_BITS-1:0] probe_index;
  logic [35:0]           probe_launch;
  logic [35:0]           probe_key_next;
  logic                  probe_ok_next;

  assign probe_index = search_newest - search_step[INDEX_BITS-1:0];
  assign probe_launch = hist_time[probe_index];
  assign probe_ok_next = hist_valid[probe_index] && ((search_mode != FIND_MARKED) || hist_marked[probe_index]);
  assign probe_key_next = (search_mode == FIND_NEXT) ? (probe_launch - marked_launch[engine_lane])
                                                     : (engine_corr - probe_launch);

  logic        probe_valid;
  logic        probe_ok;
  logic [35:0] probe_key;
  logic [35:0] probe_time;

  logic [35:0] probe_magnitude;
  logic        probe_eligible;
  logic        probe_take;

  logic        found;
  logic [35:0] best_magnitude;
  logic [35:0] best_key;
  logic [35:0] best_time;

  assign probe_magnitude = probe_key[35] ? (36'd0 - probe_key) : probe_key;

  always_comb begin
    case (search_mode)
      FIND_NEAREST: probe_eligible = probe_ok && (probe_magnitude < HALF_PERIOD);
      FIND_NEXT: probe_eligible = probe_ok && !probe_key[35] && (probe_key != 36'd0);
      default: probe_eligible = probe_ok;
    endcase
    probe_take = probe_valid && probe_eligible
                 && (!found || ((search_mode != FIND_MARKED) && (probe_magnitude < best_magnitude)));
  end

  // acquisition spacing
  logic [35:0] mark_gap;
  logic        mark_gap_ok;

  assign mark_gap = engine_stamp - previous_stamp[engine_lane] - PERIOD;
  assign mark_gap_ok = previous_valid[engine_lane] && ($signed(mark_gap) > MARK_GAP_LOW)
                       && ($signed(mark_gap) < MARK_GAP_HIGH);

  // locked residual with the edge term
  logic signed [15:0] edge_term;
  logic signed [18:0] residual_total;
  logic signed [18:0] loop_error;
  logic [18:0]        residual_magnitude;
  logic               residual_rejected;

  assign edge_term = $signed(edge_sum[engine_lane]) >>> edge_shift;
  assign residual_total = 19'($signed(best_key[16:0])) + 19'(edge_term);

  // The limit is checked on the registered error, one cycle after the search, to keep the edge
  // accumulator's shift and add out of the compare's cycle.
  assign residual_magnitude = loop_error[18] ? (19'd0 - loop_error) : loop_error;
  assign residual_rejected = residual_magnitude > {3'd0, residual_limit};

  // loop arithmetic registers
  // The offset step is -(e >>> kp_shift), so a positive scaled error is a backward step.
  logic signed [18:0] loop_scaled;
  logic signed [50:0] loop_shifted;
  logic [23:0]        rate_integral;
  logic signed [26:0] rate_backward;
  logic [35:0]        offset_base;
  logic [35:0]        offset_forward;
  logic [35:0]        rate_spacing;

  logic signed [50:0] rate_integral_wide;
  logic [7:0]         backward_ticks;
  logic signed [26:0] rate_backward_wide;
  logic signed [8:0]  spacing_clamped;
  logic [23:0]        rate_acquired;

  assign rate_integral_wide = 51'($signed(est_rate[engine_lane])) - loop_shifted;
  assign backward_ticks = (loop_scaled > 19'sd255) ? 8'd255 : loop_scaled[7:0];
  assign rate_backward_wide = 27'($signed(rate_integral)) - rate_backward;

  logic               spacing_plausible;

  always_comb begin
    spacing_plausible = 1'b0;
    if (!rate_spacing[35] && (rate_spacing[34:0] > 35'd255)) begin
      spacing_clamped = 9'sd255;
    end else if (rate_spacing[35] && (rate_spacing[34:0] < 35'h7FFFFFF00)) begin
      spacing_clamped = -9'sd256;
    end else begin
      spacing_clamped = rate_spacing[8:0];
      spacing_plausible = 1'b1;
    end
  end

  assign rate_acquired = saturate_rate(51'(times_rate_per_tick(spacing_clamped)));

  // engine writes
  logic        write_estimates;
  logic [35:0] new_offset;
  logic [35:0] new_anchor;
  logic [23:0] new_rate;
  logic        write_state;
  lane_state_t new_state;
  logic        write_previous;
  logic        write_marked;
  logic        write_residual;
  logic        clear_edge;

  always_comb begin
    write_estimates = 1'b0;
    new_offset = engine_corr - engine_stamp;
    new_anchor = engine_stamp;
    new_rate = rate_integral;
    write_state = 1'b0;
    new_state = ACQ0;
    write_previous = 1'b0;
    write_marked = 1'b0;
    write_residual = 1'b0;
    clear_edge = 1'b0;

    case (phase)
      START: begin
        write_previous = (lane_state[engine_lane] == ACQ0);
      end

      FINISH: begin
        case (search_mode)
          // With no marked launch in the history the lane stays in ACQ0 and keeps only the new previous
          // stamp. This is where the stretched marker of a launch marked before a time-base reset ends.
          FIND_MARKED: begin
            write_estimates = found;
            new_offset = best_time - engine_stamp;
            new_rate = '0;
            write_marked = found;
            write_state = found;
            new_state = ACQ1;
          end
          FIND_NEXT: begin
            write_state = !found;
            new_state = ACQ0;
            write_previous = !found;
          end
          default: begin
            clear_edge = found;
          end
        endcase
      end

      LOOP_STEP: begin
        write_residual = 1'b1;
      end

      // A marker lost between the two acquisition markers shows as a spacing off by a whole period.
      // The lane then starts acquisition again rather than lock one period off.
      RATE: begin
        write_estimates = spacing_plausible;
        new_offset = offset_base;
        new_rate = rate_acquired;
        write_state = 1'b1;
        new_state = spacing_plausible ? LOCKED : ACQ0;
        write_previous = !spacing_plausible;
      end

      LOOP_WRITE: begin
        write_estimates = 1'b1;
        if (loop_scaled <= 19'sd0) begin
          new_offset = offset_forward;
          new_rate = rate_integral;
        end else begin
          new_offset = offset_base;
          new_rate = saturate_rate(51'(rate_backward_wide));
        end
      end

      default: begin
      end
    endcase
  end

  // engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      search_mode <= FIND_NEAREST;
      engine_lane <= '0;
      engine_abort <= 1'b0;
      search_step <= '0;
      probe_valid <= 1'b0;
      found <= 1'b0;
      evt_unmatched <= '0;
      evt_rejected <= '0;
    end else begin
      evt_unmatched <= slot_overrun;
      evt_rejected <= '0;
      if (phase != IDLE && kill[engine_lane]) begin
        engine_abort <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (take_pending) begin
            engine_lane <= take_lane;
            engine_abort <= 1'b0;
            phase <= START;
          end
        end

        START: begin
          search_step <= '0;
          probe_valid <= 1'b0;
          found <= 1'b0;
          phase <= SEARCH;
          case (lane_state[engine_lane])
            ACQ0: begin
              search_mode <= FIND_MARKED;
              if (!mark_gap_ok || !engine_live) begin
                phase <= IDLE;
              end
            end
            ACQ1: search_mode <= FIND_NEXT;
            default: search_mode <= FIND_NEAREST;
          endcase
        end

        SEARCH: begin
          probe_valid <= !search_step[INDEX_BITS];
          if (probe_take) begin
            found <= 1'b1;
          end
          if (search_step[INDEX_BITS]) begin
            phase <= FINISH;
          end else begin
            search_step <= search_step + (INDEX_BITS + 1)'(1);
          end
        end

        FINISH: begin
          phase <= IDLE;
          if (engine_live && (search_mode == FIND_NEAREST)) begin
            if (!found) begin
              evt_unmatched[engine_lane] <= 1'b1;
            end else begin
              phase <= LOOP_STEP;
            end
          end
          if (engine_live && (search_mode == FIND_NEXT) && found) begin
            phase <= RATE;
          end
        end

        RATE: begin
          phase <= IDLE;
        end

        LOOP_STEP: begin
          if (!engine_live) begin
            phase <= IDLE;
          end else if (residual_rejected) begin
            evt_rejected[engine_lane] <= 1'b1;
            phase <= IDLE;
          end else begin
            phase <= LOOP_BACK;
          end
        end

        LOOP_BACK: begin
          phase <= LOOP_WRITE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      engine_stamp <= pending_stamp[take_lane];
      engine_corr <= pending_corr[take_lane];
    end

    if (phase == START) begin
      search_newest <= hist_newest;
    end

    probe_ok <= probe_ok_next;
    probe_key <= probe_key_next;
    probe_time <= probe_launch;

    if (probe_take) begin
      best_magnitude <= probe_magnitude;
      best_key <= probe_key;
      best_time <= probe_time;
    end

    if (phase == FINISH) begin
      loop_error <= residual_total;
      rate_spacing <= best_key - (engine_stamp - est_anchor[engine_lane]);
      offset_base <= best_time - engine_stamp;
    end

    if (phase == LOOP_STEP) begin
      loop_scaled <= loop_error >>> kp_shift;
      loop_shifted <= 51'(loop_error) <<< ki_shift;
      offset_base <= engine_corr - engine_stamp;
    end

    if (phase == LOOP_BACK) begin
      rate_integral <= saturate_rate(rate_integral_wide);
      rate_backward <= (loop_scaled > 19'sd0) ? times_rate_per_tick($signed({1'b0, backward_ticks})) : 27'sd0;
      offset_forward <= offset_base - 36'(loop_scaled);
    end
  end

  // Missed markers of a locked lane. A marker overwritten in its slot is counted as unmatched by slot_overrun
  // and never reaches the engine, so it leaves the count alone.
  logic                        engine_missed;
  logic                        engine_accepted;
  logic [3:0][MISSED_BITS-1:0] missed_count;

  assign engine_missed = engine_live && (((phase == FINISH) && (search_mode == FIND_NEAREST) && !found)
                                         || ((phase == LOOP_STEP) && residual_rejected));
  assign engine_accepted = engine_live && (phase == LOOP_WRITE);

  // lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_state <= {4{ACQ0}};
      previous_valid <= '0;
      missed_count <= '0;
      pairing_lost <= '0;
    end else begin
      pairing_lost <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (kill[lane]) begin
          lane_state[lane] <= ACQ0;
          previous_valid[lane] <= 1'b0;
          missed_count[lane] <= '0;
        end else if (engine_live && (engine_lane == 2'(lane))) begin
          if (write_state) begin
            lane_state[lane] <= new_state;
          end
          if (write_previous) begin
            previous_valid[lane] <= 1'b1;
          end

          // lost pairing, handled as a kill
          if (engine_missed && (missed_count[lane] == MISSED_BITS'(LOST_MARKERS - 1))) begin
            lane_state[lane] <= ACQ0;
            previous_valid[lane] <= 1'b0;
            missed_count[lane] <= '0;
            pairing_lost[lane] <= 1'b1;
          end else if (engine_missed) begin
            missed_count[lane] <= missed_count[lane] + MISSED_BITS'(1);
          end else if (engine_accepted) begin
            missed_count[lane] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      missed_idle: assert (rst_n !== 1'b1 || lane_state[lane] === LOCKED || missed_count[lane] === '0);
    end
  end

  // Per-lane state behind clock gates. The engine's writes and the marker slot have enables of their own,
  // because a marker lands in its slot while the engine may be idle or busy with another lane.
  typedef struct packed {
    logic [35:0] stamp;
    logic [35:0] corr;
  } marker_t;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_write;
    logic        estimates_load;
    logic        residual_load;
    logic        previous_load;
    logic        marked_load;
    logic        marker_load;

    logic        offset_clk;
    logic        anchor_clk;
    logic        rate_clk;
    logic        residual_clk;
    logic        previous_clk;
    logic        marked_clk;
    logic        marker_clk;

    logic [35:0] offset_q;
    logic [35:0] anchor_q;
    logic [23:0] rate_q;
    logic [15:0] residual_q;
    logic [35:0] previous_q;
    logic [35:0] marked_q;
    marker_t     marker_q;

    // enables
    // engine_live already excludes a killed lane, so the kill branch needs no term of its own.
    assign lane_write = engine_live && (engine_lane == 2'(lane));
    assign estimates_load = lane_write && write_estimates;
    assign residual_load = lane_write && write_residual;
    assign previous_load = lane_write && write_previous;
    assign marked_load = lane_write && write_marked;
    assign marker_load = mk_valid && (mk_lane == 2'(lane));

    // Offset, anchor and rate share one enable on three gates. One gate on all 96 bits would cost the
    // enable about 0.96 ns, more than the offset's D-pin slack.
    clock_gate u_offset_gate (.clk, .enable(estimates_load), .scan_en, .gated_clk(offset_clk));
    clock_gate u_anchor_gate (.clk, .enable(estimates_load), .scan_en, .gated_clk(anchor_clk));
    clock_gate u_rate_gate (.clk, .enable(estimates_load), .scan_en, .gated_clk(rate_clk));
    clock_gate u_residual_gate (.clk, .enable(residual_load), .scan_en, .gated_clk(residual_clk));
    clock_gate u_previous_gate (.clk, .enable(previous_load), .scan_en, .gated_clk(previous_clk));
    clock_gate u_marked_gate (.clk, .enable(marked_load), .scan_en, .gated_clk(marked_clk));
    clock_gate u_marker_gate (.clk, .enable(marker_load), .scan_en, .gated_clk(marker_clk));

    // estimates and residual
    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
      end else begin
        offset_q <= new_offset;
      end
    end

    always_ff @(posedge anchor_clk or negedge rst_n) begin
      if (!rst_n) begin
        anchor_q <= '0;
      end else begin
        anchor_q <= new_anchor;
      end
    end

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate_q <= '0;
      end else begin
        rate_q <= new_rate;
      end
    end

    always_ff @(posedge residual_clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_q <= '0;
      end else begin
        residual_q <= saturate_residual(loop_error);
      end
    end

    // acquisition history
    always_ff @(posedge previous_clk) begin
      previous_q <= engine_stamp;
    end

    always_ff @(posedge marked_clk) begin
      marked_q <= best_time;
    end

    // marker slot
    always_ff @(posedge marker_clk) begin
      marker_q <= '{stamp: mk_stamp, corr: mk_corr};
    end

    assign est_offset[lane] = offset_q;
    assign est_anchor[lane] = anchor_q;
    assign est_rate[lane] = rate_q;
    assign last_residual[lane] = residual_q;
    assign previous_stamp[lane] = previous_q;
    assign marked_launch[lane] = marked_q;
    assign pending_stamp[lane] = marker_q.stamp;
    assign pending_corr[lane] = marker_q.corr;

    // ungated next states, for the checks only
    logic [35:0] offset_next;
    logic [35:0] anchor_next;
    logic [23:0] rate_next;
    logic [15:0] residual_next;
    logic [35:0] previous_next;
    logic [35:0] marked_next;
    marker_t     marker_next;

    always_comb begin
      offset_next = offset_q;
      anchor_next = anchor_q;
      rate_next = rate_q;
      residual_next = residual_q;
      if (kill[lane]) begin
        // a kill clears the lane state only
      end else if (engine_live && (engine_lane == 2'(lane))) begin
        if (write_estimates) begin
          offset_next = new_offset;
          anchor_next = new_anchor;
          rate_next = new_rate;
        end
        if (write_residual) begin
          residual_next = saturate_residual(loop_error);
        end
      end
    end

    always_comb begin
      previous_next = previous_q;
      marked_next = marked_q;
      if (engine_live && write_previous && (engine_lane == 2'(lane))) begin
        previous_next = engine_stamp;
      end
      if (engine_live && write_marked && (engine_lane == 2'(lane))) begin
        marked_next = best_time;
      end
    end

    always_comb begin
      marker_next = marker_q;
      if (mk_valid && (mk_lane == 2'(lane))) begin
        marker_next = '{stamp: mk_stamp, corr: mk_corr};
      end
    end

    // Case equality, so that a register still holding its unreset X in a four-state run counts as held.
    always_ff @(posedge clk) begin
      offset_held: assert (!rst_n || estimates_load || offset_next === offset_q);
      anchor_held: assert (!rst_n || estimates_load || anchor_next === anchor_q);
      rate_held: assert (!rst_n || estimates_load || rate_next === rate_q);
      residual_held: assert (!rst_n || residual_load || residual_next === residual_q);
      previous_held: assert (!rst_n || previous_load || previous_next === previous_q);
      marked_held: assert (!rst_n || marked_load || marked_next === marked_q);
      marker_held: assert (!rst_n || marker_load || marker_next === marker_q);
      offset_loaded: assert (!rst_n || !estimates_load || offset_next === new_offset);
      anchor_loaded: assert (!rst_n || !estimates_load || anchor_next === new_anchor);
      rate_loaded: assert (!rst_n || !estimates_load || rate_next === new_rate);
      residual_loaded: assert (!rst_n || !residual_load || residual_next === saturate_residual(loop_error));
      previous_loaded: assert (!rst_n || !previous_load || previous_next === engine_stamp);
      marked_loaded: assert (!rst_n || !marked_load || marked_next === best_time);
      marker_loaded: assert (!rst_n || !marker_load || marker_next === {mk_stamp, mk_corr});
    end
  end

  // edge residual accumulators
  // The sums stay on the free clock. They take every residual of a locked lane and clear on unlock, so a
  // gate would be open nearly always.
  logic [3:0][15:0] edge_sum_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [18:0] sum;
      sum = 19'($signed(edge_sum[lane]));
      if (clear_edge && engine_live && (engine_lane == 2'(lane))) begin
        sum = '0;
      end
      for (int unit = 0; unit < 4; unit++) begin
        if (res_valid[unit] && ((PAIR_LOW[unit] == 2'(lane)) || (PAIR_HIGH[unit] == 2'(lane)))) begin
          if (res_new_lane[unit] == 2'(lane)) begin
            sum = sum + 19'($signed(res_dt[unit]));
          end else if ((res_new_lane[unit] == PAIR_LOW[unit]) || (res_new_lane[unit] == PAIR_HIGH[unit])) begin
            sum = sum - 19'($signed(res_dt[unit]));
          end
        end
      end
      edge_sum_next[lane] = saturate_residual(sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_sum <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        edge_sum[lane] <= (lane_state[lane] == LOCKED && !kill[lane]) ? edge_sum_next[lane] : 16'd0;
      end
    end
  end

endmodule
