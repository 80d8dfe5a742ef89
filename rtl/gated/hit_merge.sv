// Four-way merge of the lane buffers into one time-ordered hit stream. Each active (JOINING or JOINED) lane
// offers its head time or, when it is empty, its horizon, and the earliest head is sent once no other active
// lane's bound is earlier, ties going to the lower lane. A lane goes stale at the period tick that brings the
// ticks since its last horizon advance to stale_limit + 2, or stale_limit + 3 before its first advance since
// joining, at once when it is empty and holds back a full lane's head, or when its loop has lost its pairing.
// A stale, disabled or unlocked lane leaves and is flushed. A TIMEBASE write takes every lane out, the loops
// acquire again, and the last hit sent is forgotten, so no time of the old time base holds back the new one.
module hit_merge
  import spearmint_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lane buffers
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][63:0] head_word,
  output logic [LANES-1:0]       pop,
  input  logic [LANES-1:0][35:0] horizon,
  input  logic [LANES-1:0]       horizon_valid,
  input  logic [LANES-1:0]       horizon_adv,
  input  logic [LANES-1:0]       lane_empty,
  input  logic [LANES-1:0]       lane_full,
  input  logic [LANES-1:0]       joined_evt,

  // lane control
  input  logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0]       lane_locked,
  input  logic [LANES-1:0]       pairing_lost,
  input  logic                   period_tick,
  input  logic [1:0]             stale_limit,
  input  logic                   time_moved,
  output logic [LANES-1:0]       lane_joining,
  output logic [LANES-1:0]       lane_joined,
  output logic [LANES-1:0]       flush,
  output logic [LANES-1:0]       lane_restart,
  output logic [LANES-1:0]       alarm_set,
  output logic [35:0]            last_sent,
  output logic                   last_sent_valid,

  // output FIFO
  output logic                   out_valid,
  output logic [63:0]            out_word,
  input  logic                   out_ready,
  output logic                   evt_sent
);

  localparam int GAP_CYCLES = 8;

  logic [LANES-1:0] joining_q;
  logic [LANES-1:0] joined_q;
  logic [LANES-1:0] active;
  logic [LANES-1:0] restart_hold_q;
  logic [LANES-1:0][2:0] stale_count_q;
  logic [LANES-1:0] advanced_q;
  logic [1:0] limit;
  logic [LANES-1:0][2:0] stale_at;
  logic [LANES-1:0] period_stale;
  logic [LANES-1:0] holds_full;
  logic [LANES-1:0] stale;
  logic [LANES-1:0] leave;
  logic [LANES-1:0] enter;

  logic [LANES-1:0][35:0] bound_time;
  logic [LANES-1:0] bound_ok;
  logic [LANES-1:0][LANES-1:0] upper_wins;
  logic [LANES-1:0][LANES-1:0] wins_over;
  logic [LANES-1:0] eligible;
  logic [2:0] gap_q;
  logic pick_allowed;
  logic pick;
  logic [63:0] picked_word;

  logic out_valid_q;
  logic [63:0] out_word_q;
  logic [35:0] last_sent_q;
  logic last_sent_valid_q;
  logic [16:0] idle_periods_q;
  logic evt_sent_q;
  logic [LANES-1:0] lane_restart_q;
  logic [LANES-1:0] alarm_set_q;

  assign active = joining_q | joined_q;

  // stale detection
  assign limit = (stale_limit == 2'd0) ? 2'd1 : stale_limit;

  // A lane that advances about once a period can see two ticks between two advances, and a markers-only
  // lane first advances two or three ticks after it joins. Such a lane must never go stale, so a lane goes
  // stale only after stale_limit + 1 whole periods without an advance, or stale_limit + 2 before its first.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stale_at[lane] = {1'b0, limit} + 3'd2 + {2'd0, ~advanced_q[lane]};
      period_stale[lane] = active[lane] & period_tick & ~horizon_adv[lane]
                         & ({1'b0, stale_count_q[lane]} + 4'd1 >= {1'b0, stale_at[lane]});
    end
  end

  // A full lane stops its sorter and then the shared correction lane, so every other lane's hit FIFO would
  // overflow while the merge waits for a frozen horizon to go stale.
  always_comb begin
    holds_full = '0;
    for (int full = 0; full < LANES; full++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != full) begin
          holds_full[other] = holds_full[other]
                            | (active[full] & lane_full[full] & head_valid[full] & active[other] & lane_empty[other]
                               & ~(bound_ok[other] & wins_over[full][other]));
        end
      end
    end
  end

  // A lost pairing sets the alarm of a lane that is out as well.
  assign stale = period_stale | holds_full | pairing_lost;

  // In the cycle of a TIMEBASE write every active lane leaves and none enters. The loops restart in the same
  // cycle, so a lane can enter again only once it has locked on the new time base.
  assign leave = active & (~lane_enable | ~lane_locked | stale | {LANES{time_moved}});
  assign enter = ~active & lane_enable & lane_locked & lane_empty & ~restart_hold_q & ~{LANES{time_moved}};

  // lane states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joining_q <= '0;
      joined_q <= '0;
      restart_hold_q <= '0;
      stale_count_q <= '0;
      advanced_q <= '0;
      lane_restart_q <= '0;
      alarm_set_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (leave[lane]) begin
          joining_q[lane] <= 1'b0;
          joined_q[lane] <= 1'b0;
        end else if (enter[lane]) begin
          joining_q[lane] <= 1'b1;
        end else if (joining_q[lane] && joined_evt[lane]) begin
          joining_q[lane] <= 1'b0;
          joined_q[lane] <= 1'b1;
        end

        // A lane that left waits until its loop has dropped lock, so it cannot rejoin on the stale lock.
        if (leave[lane]) begin
          restart_hold_q[lane] <= 1'b1;
        end else if (!lane_locked[lane]) begin
          restart_hold_q[lane] <= 1'b0;
        end

        // period ticks since the last advance, and an advance since joining
        if (!active[lane]) begin
          stale_count_q[lane] <= 3'd0;
          advanced_q[lane] <= 1'b0;
        end else if (horizon_adv[lane]) begin
          stale_count_q[lane] <= 3'd0;
          advanced_q[lane] <= 1'b1;
        end else if (period_tick) begin
          stale_count_q[lane] <= stale_count_q[lane] + 3'd1;
        end
      end

      lane_restart_q <= leave;
      alarm_set_q <= stale;
    end
  end

  // bound of every lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bound_time[lane] = head_valid[lane] ? word_time(head_word[lane]) : horizon[lane];
      bound_ok[lane] = head_valid[lane] | (lane_empty[lane] & horizon_valid[lane]);
    end
  end

  // pairwise order, a horizon equal to a head lets the head go
  always_comb begin
    upper_wins = '0;
    for (int lower = 0; lower < LANES; lower++) begin
      for (int upper = lower + 1; upper < LANES; upper++) begin
        upper_wins[lower][upper] = time_before(bound_time[upper], bound_time[lower])
                                 | ((bound_time[upper] == bound_time[lower]) & ~head_valid[lower]);
      end
    end
  end

  always_comb begin
    wins_over = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (lane < other) begin
          wins_over[lane][other] = ~upper_wins[lane][other];
        end else if (lane > other) begin
          wins_over[lane][other] = upper_wins[other][lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = active[lane] & head_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          eligible[lane] = eligible[lane] & (~active[other] | (bound_ok[other] & wins_over[lane][other]));
        end
      end
    end
  end

  // pick and pop
  assign pick_allowed = (gap_q == 3'd0) & ~out_valid_q;
  assign pop = eligible & {LANES{pick_allowed}};
  assign pick = |pop;

  always_comb begin
    picked_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked_word = picked_word | (head_word[lane] & {64{pop[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= 3'd0;
      out_valid_q <= 1'b0;
      evt_sent_q <= 1'b0;
    end else begin
      if (pick) begin
        gap_q <= 3'(GAP_CYCLES - 1);
      end else if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end

      if (pick) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end

      evt_sent_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      out_word_q <= picked_word;
    end
  end

  // last hit sent and its expiry. A hit picked in the cycle of a TIMEBASE write still leaves, but its time
  // is not kept: no lane is active in the next cycle, so nothing is picked until a lane locks again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent_q <= '0;
      last_sent_valid_q <= 1'b0;
      idle_periods_q <= '0;
    end else begin
      if (time_moved) begin
        last_sent_valid_q <= 1'b0;
        idle_periods_q <= '0;
      end else if (pick) begin
        last_sent_q <= word_time(picked_word);
        last_sent_valid_q <= 1'b1;
        idle_periods_q <= '0;
      end else if (period_tick && last_sent_valid_q) begin
        idle_periods_q <= idle_periods_q + 17'd1;
        if (idle_periods_q == '1) begin
          last_sent_valid_q <= 1'b0;
        end
      end
    end
  end

  assign lane_joining = joining_q;
  assign lane_joined = joined_q;
  assign flush = ~active;
  assign lane_restart = lane_restart_q;
  assign alarm_set = alarm_set_q;
  assign last_sent = last_sent_q;
  assign last_sent_valid = last_sent_valid_q;
  assign out_valid = out_valid_q;
  assign out_word = out_word_q;
  assign evt_sent = evt_sent_q;

  // checks
  always_comb begin
    assert (!rst_n || (pop & (pop - 4'd1)) == '0);
  end

  always_comb begin
    assert (!rst_n || (joining_q & joined_q) == '0);
  end

endmodule
