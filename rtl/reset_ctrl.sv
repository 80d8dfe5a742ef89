// Reset controller. rst_n resets every group at once and is released per domain through reset_sync. A core
// reset request waits for the output port's hit boundary and asserts the core data path, a readout reset
// request asserts the rd data path, and either asserts both sides of the crossings. The sequence waits
// until the rd side reports its resets asserted through a 2-flop synchronizer, holds 4 cycles and releases
// everything together. The BIST hold asserts the core data path alone. Core time, the sync schedule and the
// launch history have a reset of their own that only rst_n and a core reset assert. In test mode every
// output is rst_n.
module reset_ctrl (
  input  logic clk_core,
  input  logic clk_rd,
  input  logic rst_n,
  input  logic test_mode,
  input  logic req_core,
  input  logic req_rd,
  input  logic bist_hold,
  input  logic at_boundary,
  output logic rst_ctl_n,
  output logic rst_dp_n,
  output logic rst_time_n,
  output logic rst_xing_core_n,
  output logic rst_ctl_rd_n,
  output logic rst_rd_n,
  output logic rst_xing_rd_n,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_BOUNDARY,
    WAIT_ASSERT,
    HOLD,
    WAIT_RELEASE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] hold_count;
  logic       pending;
  logic       pending_rd;
  logic       pending_core;
  logic       include_core;
  logic       include_core_next;
  logic       include_rd;
  logic       include_rd_next;
  logic       xing_run;
  logic       rd_run;
  logic       dp_run;
  logic       time_run;
  logic       bist_reset;
  logic       bist_reset_next;
  logic       in_sequence_next;
  logic       boundary_ok;
  logic [1:0] rd_level;
  logic [1:0] rd_acknowledge;
  logic       asserted_seen;
  logic       released_seen;

  // control group resets
  reset_sync u_core_control (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_ctl_n)
  );

  reset_sync u_rd_control (
    .clk       (clk_rd),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_ctl_rd_n)
  );

  // rd side levels and acknowledge
  sync_2ff #(.WIDTH(2)) u_rd_level_sync (
    .clk  (clk_rd),
    .rst_n(rst_ctl_rd_n),
    .d    ({rd_run, xing_run}),
    .q    (rd_level)
  );

  sync_2ff #(.WIDTH(2)) u_acknowledge_sync (
    .clk  (clk_core),
    .rst_n(rst_ctl_n),
    .d    (rd_level),
    .q    (rd_acknowledge)
  );

  assign asserted_seen = !rd_acknowledge[0] && (!include_rd || !rd_acknowledge[1]);
  assign released_seen = rd_acknowledge[0] && rd_acknowledge[1];

  // An already held data path cannot be cut short, so it skips the boundary wait.
  assign boundary_ok = at_boundary || !dp_run;

  // sequence
  always_comb begin
    state_next = state;
    include_rd_next = include_rd;
    include_core_next = include_core;
    case (state)
      // A readout reset alone leaves the output port running, so it needs no hit boundary.
      IDLE: begin
        if (pending) begin
          state_next = pending_core ? WAIT_BOUNDARY : WAIT_ASSERT;
          include_rd_next = pending_rd;
          include_core_next = pending_core;
        end
      end
      WAIT_BOUNDARY: begin
        if (boundary_ok) begin
          state_next = WAIT_ASSERT;
        end
      end
      WAIT_ASSERT: begin
        if (asserted_seen) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (hold_count == 2'd3) begin
          state_next = WAIT_RELEASE;
        end
      end
      WAIT_RELEASE: begin
        if (released_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_ASSERT;
      end
    endcase
  end

  assign in_sequence_next = (state_next == WAIT_ASSERT) || (state_next == HOLD);
  assign bist_reset_next = bist_hold && (bist_reset || boundary_ok);

  // Requests that arrive during a sequence wait for the next one.
  always_ff @(posedge clk_core or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      state <= WAIT_ASSERT;
      hold_count <= '0;
      pending <= 1'b0;
      pending_rd <= 1'b0;
      pending_core <= 1'b0;
      include_rd <= 1'b1;
      include_core <= 1'b1;
      xing_run <= 1'b0;
      rd_run <= 1'b0;
      dp_run <= 1'b0;
      time_run <= 1'b0;
      bist_reset <= 1'b0;
    end else begin
      state <= state_next;
      include_rd <= include_rd_next;
      include_core <= include_core_next;
      if (state == HOLD) begin
        hold_count <= hold_count + 2'd1;
      end else begin
        hold_count <= '0;
      end
      if (state == IDLE) begin
        pending <= req_core || req_rd;
        pending_rd <= req_rd;
        pending_core <= req_core;
      end else begin
        pending <= pending || req_core || req_rd;
        pending_rd <= pending_rd || req_rd;
        pending_core <= pending_core || req_core;
      end
      xing_run <= !in_sequence_next;
      rd_run <= !(in_sequence_next && include_rd_next);
      bist_reset <= bist_reset_next;
      dp_run <= !(in_sequence_next && include_core_next) && !bist_reset_next;
      time_run <= !(in_sequence_next && include_core_next);
    end
  end

  assign busy = (state != IDLE) || pending;

  // outputs
  reset_mux u_dp_mux (
    .test_mode (test_mode),
    .rst_func_n(dp_run),
    .rst_n     (rst_n),
    .rst_out_n (rst_dp_n)
  );

  reset_mux u_time_mux (
    .test_mode (test_mode),
    .rst_func_n(time_run),
    .rst_n     (rst_n),
    .rst_out_n (rst_time_n)
  );

  reset_mux u_xing_core_mux (
    .test_mode (test_mode),
    .rst_func_n(xing_run),
    .rst_n     (rst_n),
    .rst_out_n (rst_xing_core_n)
  );

  reset_mux u_rd_mux (
    .test_mode (test_mode),
    .rst_func_n(rd_level[1]),
    .rst_n     (rst_n),
    .rst_out_n (rst_rd_n)
  );

  reset_mux u_xing_rd_mux (
    .test_mode (test_mode),
    .rst_func_n(rd_level[0]),
    .rst_n     (rst_n),
    .rst_out_n (rst_xing_rd_n)
  );

endmodule
