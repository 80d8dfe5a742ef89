// Configuration, status and event counters behind the SPI target
//
// Writes and reads arrive as one-cycle strobes from spi_target, and the read data is registered so that it is
// valid in the cycle after reg_rd. The read-clear counters saturate at all ones, and a read that meets an event
// in the same cycle returns the old count and keeps the new events. Every register here is on the control reset.
// The configuration registers and counters sit behind clock gates that open on their own write, event or clear.
module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SPI access
  input  logic             reg_wr,
  input  logic             reg_rd,
  input  logic [6:0]       reg_addr,
  // no writable field above bit 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_rdata,

  // configuration
  output logic [3:0]       cfg_lane_enable,
  output logic [3:0]       cfg_kp_shift,
  output logic [4:0]       cfg_ki_shift,
  output logic [3:0]       cfg_edge_shift,
  output logic [15:0]      cfg_residual_limit,
  output logic [1:0]       cfg_stale_limit,
  output logic [19:0]      cfg_disorder_bound,
  output logic [23:0]      cfg_time_window,
  output logic [11:0]      cfg_edge_window,
  output logic             req_core_reset,
  output logic             req_rd_reset,
  output logic             bist_start,
  output logic             time_load,
  output logic [31:0]      time_load_value,
  output logic [3:0]       alarm,
  output logic [3:0]       alarm_late,

  // status
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       lane_joined,
  input  logic [3:0]       lane_joining,
  input  logic [3:0]       alarm_set,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [9:0]       bist_fail_mask,
  input  logic             reset_busy,
  input  logic [3:0][31:0] est_offset_low,
  input  logic [3:0][23:0] est_rate,
  input  logic [3:0][15:0] last_residual,
  input  logic [3:0][7:0]  drop_rx_gray,
  input  logic [35:0]      core_time,

  // events
  input  logic [3:0]       evt_bad_type,
  input  logic [3:0]       evt_window,
  input  logic [3:0]       evt_unlocked,
  input  logic [3:0]       evt_late,
  input  logic [3:0]       evt_join_drop,
  input  logic [3:0]       evt_sort_flushed,
  input  logic [3:0]       evt_buf_flushed,
  input  logic [3:0]       evt_unmatched,
  input  logic [3:0]       evt_rejected,
  input  logic             evt_sent,
  input  logic [3:0]       evt_edge_drop
);

  // addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_ALARM = 7'h03;
  localparam logic [6:0] ADDR_LOOP = 7'h04;
  localparam logic [6:0] ADDR_LIMITS = 7'h05;
  localparam logic [6:0] ADDR_DISORDER = 7'h06;
  localparam logic [6:0] ADDR_WINDOW = 7'h07;
  localparam logic [6:0] ADDR_EDGE_WINDOW = 7'h08;
  localparam logic [6:0] ADDR_BIST = 7'h09;
  localparam logic [6:0] ADDR_TIMEBASE = 7'h0A;
  localparam logic [4:0] GROUP_OFFSET = 5'h04;
  localparam logic [4:0] GROUP_RATE = 5'h05;
  localparam logic [4:0] GROUP_RESIDUAL = 5'h06;
  localparam logic [4:0] GROUP_DROP_RX = 5'h08;
  localparam logic [4:0] GROUP_DROP_BAD = 5'h09;
  localparam logic [4:0] GROUP_DROP_WINDOW = 5'h0A;
  localparam logic [4:0] GROUP_DROP_ORDER = 5'h0B;
  localparam logic [4:0] GROUP_MARKERS = 5'h0C;
  localparam logic [6:0] ADDR_SENT = 7'h34;
  localparam logic [6:0] ADDR_EDGE_DROP = 7'h35;

  localparam logic [31:0] CHIP_ID = 32'h5354_4101;

  // saturating count of up to four events
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [2:0] events, input logic clear);
    logic [32:0] sum;
    if (clear) begin
      return {29'd0, events};
    end
    sum = {1'b0, count} + {30'd0, events};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [15:0] count_up16(input logic [15:0] count, input logic event_in, input logic clear);
    if (clear) begin
      return {15'd0, event_in};
    end
    return (count == '1) ? count : count + {15'd0, event_in};
  endfunction

  // each binary bit is the XOR of the Gray bits at and above it
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3) ^ (gray >> 4) ^ (gray >> 5) ^ (gray >> 6) ^ (gray >> 7);
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // access decode
  logic [4:0] group;
  logic [1:0] lane;
  logic       write_ctrl;
  logic       write_alarm;

  assign group = reg_addr[6:2];
  assign lane = reg_addr[1:0];
  assign write_ctrl = reg_wr & (reg_addr == ADDR_CTRL);
  assign write_alarm = reg_wr & (reg_addr == ADDR_ALARM);

  // Every gate here also opens while the reset is asserted. The flops take the reset through their own pin,
  // but a simulation that starts with the reset already low sees no edge on it, and then only a clock edge
  // loads the reset values.
  logic in_reset;

  assign in_reset = !rst_n;

  // configuration enables, a write strobe each
  logic loop_load;
  logic limits_load;
  logic disorder_load;
  logic window_load;
  logic edge_window_load;
  logic timebase_load;

  assign loop_load = in_reset | (reg_wr & (reg_addr == ADDR_LOOP));
  assign limits_load = in_reset | (reg_wr & (reg_addr == ADDR_LIMITS));
  assign disorder_load = in_reset | (reg_wr & (reg_addr == ADDR_DISORDER));
  assign window_load = in_reset | (reg_wr & (reg_addr == ADDR_WINDOW));
  assign edge_window_load = in_reset | (reg_wr & (reg_addr == ADDR_EDGE_WINDOW));
  assign timebase_load = in_reset | (reg_wr & (reg_addr == ADDR_TIMEBASE));

  logic loop_clk;
  logic limits_clk;
  logic disorder_clk;
  logic window_clk;
  logic edge_window_clk;
  logic timebase_clk;

  clock_gate u_loop_gate (.clk, .enable(loop_load), .scan_en, .gated_clk(loop_clk));
  clock_gate u_limits_gate (.clk, .enable(limits_load), .scan_en, .gated_clk(limits_clk));
  clock_gate u_disorder_gate (.clk, .enable(disorder_load), .scan_en, .gated_clk(disorder_clk));
  clock_gate u_window_gate (.clk, .enable(window_load), .scan_en, .gated_clk(window_clk));
  clock_gate u_edge_window_gate (.clk, .enable(edge_window_load), .scan_en, .gated_clk(edge_window_clk));
  clock_gate u_timebase_gate (.clk, .enable(timebase_load), .scan_en, .gated_clk(timebase_clk));

  // configuration registers
  // The lane enables are four bits, too few for a gate of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable <= 4'hF;
    end else if (write_ctrl) begin
      cfg_lane_enable <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kp_shift <= 4'd2;
      cfg_ki_shift <= 5'd13;
      cfg_edge_shift <= 4'd6;
    end else begin
      cfg_kp_shift <= reg_wdata[3:0];
      cfg_ki_shift <= reg_wdata[12:8];
      cfg_edge_shift <= reg_wdata[19:16];
    end
  end

  always_ff @(posedge limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_residual_limit <= 16'd2048;
      cfg_stale_limit <= 2'd3;
    end else begin
      cfg_residual_limit <= reg_wdata[15:0];
      cfg_stale_limit <= reg_wdata[17:16];
    end
  end

  always_ff @(posedge disorder_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_disorder_bound <= 20'd4096;
    end else begin
      cfg_disorder_bound <= reg_wdata[19:0];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_time_window <= 24'h20_0000;
    end else begin
      cfg_time_window <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge edge_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_edge_window <= 12'd256;
    end else begin
      cfg_edge_window <= reg_wdata[11:0];
    end
  end

  // self-clearing requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_core_reset <= 1'b0;
      req_rd_reset <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      req_core_reset <= write_ctrl & reg_wdata[8];
      req_rd_reset <= write_ctrl & reg_wdata[9];
      bist_start <= write_ctrl & reg_wdata[16];
    end
  end

  // time base load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load <= 1'b0;
    end else begin
      time_load <= reg_wr & (reg_addr == ADDR_TIMEBASE);
    end
  end

  always_ff @(posedge timebase_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_value <= '0;
    end else begin
      time_load_value <= reg_wdata;
    end
  end

  // The alarms are four bits each and take a set in any cycle, so they stay on the free clock.

  // stale alarm, set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~({4{write_alarm}} & reg_wdata[3:0])) | alarm_set;
    end
  end

  // late-drop alarm, set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_late <= '0;
    end else begin
      alarm_late <= (alarm_late & ~({4{write_alarm}} & reg_wdata[7:4])) | evt_late;
    end
  end

  // read-clear strobes
  logic [3:0] clear_bad;
  logic [3:0] clear_window;
  logic [3:0] clear_order;
  logic [3:0] clear_markers;
  logic       clear_sent;
  logic       clear_edge_drop;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      clear_bad[l] = reg_rd & (group == GROUP_DROP_BAD) & (lane == 2'(l));
      clear_window[l] = reg_rd & (group == GROUP_DROP_WINDOW) & (lane == 2'(l));
      clear_order[l] = reg_rd & (group == GROUP_DROP_ORDER) & (lane == 2'(l));
      clear_markers[l] = reg_rd & (group == GROUP_MARKERS) & (lane == 2'(l));
    end
  end

  assign clear_sent = reg_rd & (reg_addr == ADDR_SENT);
  assign clear_edge_drop = reg_rd & (reg_addr == ADDR_EDGE_DROP);

  // event counters
  logic [3:0][31:0] drop_bad;
  logic [3:0][31:0] drop_window;
  logic [3:0][31:0] drop_order;
  logic [3:0][15:0] markers_unmatched;
  logic [3:0][15:0] markers_rejected;
  logic [31:0]      sent;
  logic [31:0]      edge_drop;

  // counter enables, an event or a clear
  logic [3:0] drop_bad_load;
  logic [3:0] drop_window_load;
  logic [3:0] drop_order_load;
  logic [3:0] unmatched_load;
  logic [3:0] rejected_load;
  logic       sent_load;
  logic       edge_drop_load;

  assign drop_bad_load = {4{in_reset}} | evt_bad_type | clear_bad;
  assign drop_window_load = {4{in_reset}} | evt_window | evt_unlocked | clear_window;
  assign drop_order_load = {4{in_reset}} | evt_late | evt_join_drop | evt_sort_flushed | evt_buf_flushed
                         | clear_order;
  assign unmatched_load = {4{in_reset}} | evt_unmatched | clear_markers;
  assign rejected_load = {4{in_reset}} | evt_rejected | clear_markers;
  assign sent_load = in_reset | evt_sent | clear_sent;
  assign edge_drop_load = in_reset | (|evt_edge_drop) | clear_edge_drop;

  logic [3:0] drop_bad_clk;
  logic [3:0] drop_window_clk;
  logic [3:0] drop_order_clk;
  logic [3:0] unmatched_clk;
  logic [3:0] rejected_clk;
  logic       sent_clk;
  logic       edge_drop_clk;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    clock_gate u_drop_bad_gate (.clk, .enable(drop_bad_load[l]), .scan_en, .gated_clk(drop_bad_clk[l]));
    clock_gate u_drop_window_gate (.clk, .enable(drop_window_load[l]), .scan_en, .gated_clk(drop_window_clk[l]));
    clock_gate u_drop_order_gate (.clk, .enable(drop_order_load[l]), .scan_en, .gated_clk(drop_order_clk[l]));
    clock_gate u_unmatched_gate (.clk, .enable(unmatched_load[l]), .scan_en, .gated_clk(unmatched_clk[l]));
    clock_gate u_rejected_gate (.clk, .enable(rejected_load[l]), .scan_en, .gated_clk(rejected_clk[l]));

    logic [31:0] drop_bad_q;
    logic [31:0] drop_window_q;
    logic [31:0] drop_order_q;
    logic [15:0] unmatched_q;
    logic [15:0] rejected_q;

    always_ff @(posedge drop_bad_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        drop_bad_q <= '0;
      end else begin
        drop_bad_q <= count_up(drop_bad_q, {2'd0, evt_bad_type[l]}, clear_bad[l]);
      end
    end

    always_ff @(posedge drop_window_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        drop_window_q <= '0;
      end else begin
        drop_window_q <= count_up(drop_window_q, ones({2'b00, evt_window[l], evt_unlocked[l]}), clear_window[l]);
      end
    end

    always_ff @(posedge drop_order_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        drop_order_q <= '0;
      end else begin
        drop_order_q <= count_up(drop_order_q,
                                 ones({evt_late[l], evt_join_drop[l], evt_sort_flushed[l], evt_buf_flushed[l]}),
                                 clear_order[l]);
      end
    end

    always_ff @(posedge unmatched_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        unmatched_q <= '0;
      end else begin
        unmatched_q <= count_up16(unmatched_q, evt_unmatched[l], clear_markers[l]);
      end
    end

    always_ff @(posedge rejected_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        rejected_q <= '0;
      end else begin
        rejected_q <= count_up16(rejected_q, evt_rejected[l], clear_markers[l]);
      end
    end

    assign drop_bad[l] = drop_bad_q;
    assign drop_window[l] = drop_window_q;
    assign drop_order[l] = drop_order_q;
    assign markers_unmatched[l] = unmatched_q;
    assign markers_rejected[l] = rejected_q;
  end

  clock_gate u_sent_gate (.clk, .enable(sent_load), .scan_en, .gated_clk(sent_clk));
  clock_gate u_edge_drop_gate (.clk, .enable(edge_drop_load), .scan_en, .gated_clk(edge_drop_clk));

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= count_up(sent, {2'd0, evt_sent}, clear_sent);
    end
  end

  always_ff @(posedge edge_drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_drop <= '0;
    end else begin
      edge_drop <= count_up(edge_drop, ones(evt_edge_drop), clear_edge_drop);
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {11'd0, reset_busy, bist_pass, bist_done, bist_busy, |{alarm_late, alarm},
                   cfg_lane_enable & ~lane_locked, lane_joining, lane_joined, lane_locked};

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {28'd0, cfg_lane_enable};
      ADDR_STATUS: read_value = status;
      ADDR_ALARM: read_value = {24'd0, alarm_late, alarm};
      ADDR_LOOP: read_value = {12'd0, cfg_edge_shift, 3'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
      ADDR_LIMITS: read_value = {14'd0, cfg_stale_limit, cfg_residual_limit};
      ADDR_DISORDER: read_value = {12'd0, cfg_disorder_bound};
      ADDR_WINDOW: read_value = {8'd0, cfg_time_window};
      ADDR_EDGE_WINDOW: read_value = {20'd0, cfg_edge_window};
      ADDR_BIST: read_value = {14'd0, bist_pass, bist_done, 6'd0, bist_fail_mask};
      ADDR_TIMEBASE: read_value = core_time[35:4];
      ADDR_SENT: read_value = sent;
      ADDR_EDGE_DROP: read_value = edge_drop;
      default: begin
        case (group)
          GROUP_OFFSET: read_value = est_offset_low[lane];
          GROUP_RATE: read_value = {{8{est_rate[lane][23]}}, est_rate[lane]};
          GROUP_RESIDUAL: read_value = {{16{last_residual[lane][15]}}, last_residual[lane]};
          GROUP_DROP_RX: read_value = {24'd0, gray_to_binary(drop_rx_gray[lane])};
          GROUP_DROP_BAD: read_value = drop_bad[lane];
          GROUP_DROP_WINDOW: read_value = drop_window[lane];
          GROUP_DROP_ORDER: read_value = drop_order[lane];
          GROUP_MARKERS: read_value = {markers_rejected[lane], markers_unmatched[lane]};
          default: read_value = '0;
        endcase
      end
    endcase
  end

  // The read data stays on the free clock, because its D-pin slack is below what a 32-bit gate would cost
  // its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

  // Release 2.0's next state of every gated group, for the checks only. A group whose gate is closed must
  // hold there, and one whose gate is open must load exactly that state.
  logic [12:0]      loop_next;
  logic [17:0]      limits_next;
  logic [19:0]      disorder_next;
  logic [23:0]      window_next;
  logic [11:0]      edge_window_next;
  logic [31:0]      timebase_next;
  logic [3:0][31:0] drop_bad_next;
  logic [3:0][31:0] drop_window_next;
  logic [3:0][31:0] drop_order_next;
  logic [3:0][15:0] unmatched_next;
  logic [3:0][15:0] rejected_next;
  logic [31:0]      sent_next;
  logic [31:0]      edge_drop_next;

  always_comb begin
    loop_next = {cfg_edge_shift, cfg_ki_shift, cfg_kp_shift};
    limits_next = {cfg_stale_limit, cfg_residual_limit};
    disorder_next = cfg_disorder_bound;
    window_next = cfg_time_window;
    edge_window_next = cfg_edge_window;
    if (reg_wr) begin
      case (reg_addr)
        ADDR_LOOP: begin
          loop_next = {reg_wdata[19:16], reg_wdata[12:8], reg_wdata[3:0]};
        end
        ADDR_LIMITS: begin
          limits_next = {reg_wdata[17:16], reg_wdata[15:0]};
        end
        ADDR_DISORDER: begin
          disorder_next = reg_wdata[19:0];
        end
        ADDR_WINDOW: begin
          window_next = reg_wdata[23:0];
        end
        ADDR_EDGE_WINDOW: begin
          edge_window_next = reg_wdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    timebase_next = time_load_value;
    if (reg_wr & (reg_addr == ADDR_TIMEBASE)) begin
      timebase_next = reg_wdata;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drop_bad_next[l] = count_up(drop_bad[l], {2'd0, evt_bad_type[l]}, clear_bad[l]);
      drop_window_next[l] = count_up(drop_window[l], ones({2'b00, evt_window[l], evt_unlocked[l]}),
                                     clear_window[l]);
      drop_order_next[l] = count_up(drop_order[l],
                                    ones({evt_late[l], evt_join_drop[l], evt_sort_flushed[l], evt_buf_flushed[l]}),
                                    clear_order[l]);
      unmatched_next[l] = count_up16(markers_unmatched[l], evt_unmatched[l], clear_markers[l]);
      rejected_next[l] = count_up16(markers_rejected[l], evt_rejected[l], clear_markers[l]);
    end
    sent_next = count_up(sent, {2'd0, evt_sent}, clear_sent);
    edge_drop_next = count_up(edge_drop, ones(evt_edge_drop), clear_edge_drop);
  end

  // Case equality, so that a register still unknown before the reset of a four-state run counts as held.
  always_ff @(posedge clk) begin
    loop_held: assert (!rst_n || loop_load || loop_next === {cfg_edge_shift, cfg_ki_shift, cfg_kp_shift});
    limits_held: assert (!rst_n || limits_load || limits_next === {cfg_stale_limit, cfg_residual_limit});
    disorder_held: assert (!rst_n || disorder_load || disorder_next === cfg_disorder_bound);
    window_held: assert (!rst_n || window_load || window_next === cfg_time_window);
    edge_window_held: assert (!rst_n || edge_window_load || edge_window_next === cfg_edge_window);
    timebase_held: assert (!rst_n || timebase_load || timebase_next === time_load_value);
    loop_loaded: assert (!rst_n || !loop_load || loop_next === {reg_wdata[19:16], reg_wdata[12:8], reg_wdata[3:0]});
    limits_loaded: assert (!rst_n || !limits_load || limits_next === reg_wdata[17:0]);
    disorder_loaded: assert (!rst_n || !disorder_load || disorder_next === reg_wdata[19:0]);
    window_loaded: assert (!rst_n || !window_load || window_next === reg_wdata[23:0]);
    edge_window_loaded: assert (!rst_n || !edge_window_load || edge_window_next === reg_wdata[11:0]);
    timebase_loaded: assert (!rst_n || !timebase_load || timebase_next === reg_wdata);
    for (int l = 0; l < 4; l++) begin
      drop_bad_held: assert (!rst_n || drop_bad_load[l] || drop_bad_next[l] === drop_bad[l]);
      drop_window_held: assert (!rst_n || drop_window_load[l] || drop_window_next[l] === drop_window[l]);
      drop_order_held: assert (!rst_n || drop_order_load[l] || drop_order_next[l] === drop_order[l]);
      unmatched_held: assert (!rst_n || unmatched_load[l] || unmatched_next[l] === markers_unmatched[l]);
      rejected_held: assert (!rst_n || rejected_load[l] || rejected_next[l] === markers_rejected[l]);
    end
    sent_held: assert (!rst_n || sent_load || sent_next === sent);
    edge_drop_held: assert (!rst_n || edge_drop_load || edge_drop_next === edge_drop);
  end

endmodule
