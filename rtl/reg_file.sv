// Configuration, status and event counters behind the SPI target
//
// Writes and reads arrive as one-cycle strobes from spi_target, and the read data is registered so that it is
// valid in the cycle after reg_rd. The read-clear counters saturate at all ones, and a read that meets an event
// in the same cycle returns the old count and keeps the new events. Every register here is on the control reset.
module reg_file (
  input  logic             clk,
  input  logic             rst_n,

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

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable <= 4'hF;
      cfg_kp_shift <= 4'd2;
      cfg_ki_shift <= 5'd13;
      cfg_edge_shift <= 4'd6;
      cfg_residual_limit <= 16'd2048;
      cfg_stale_limit <= 2'd3;
      cfg_disorder_bound <= 20'd4096;
      cfg_time_window <= 24'h20_0000;
      cfg_edge_window <= 12'd256;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_CTRL: begin
          cfg_lane_enable <= reg_wdata[3:0];
        end
        ADDR_LOOP: begin
          cfg_kp_shift <= reg_wdata[3:0];
          cfg_ki_shift <= reg_wdata[12:8];
          cfg_edge_shift <= reg_wdata[19:16];
        end
        ADDR_LIMITS: begin
          cfg_residual_limit <= reg_wdata[15:0];
          cfg_stale_limit <= reg_wdata[17:16];
        end
        ADDR_DISORDER: begin
          cfg_disorder_bound <= reg_wdata[19:0];
        end
        ADDR_WINDOW: begin
          cfg_time_window <= reg_wdata[23:0];
        end
        ADDR_EDGE_WINDOW: begin
          cfg_edge_window <= reg_wdata[11:0];
        end
        default: begin
        end
      endcase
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
      time_load_value <= '0;
    end else begin
      time_load <= reg_wr & (reg_addr == ADDR_TIMEBASE);
      if (reg_wr & (reg_addr == ADDR_TIMEBASE)) begin
        time_load_value <= reg_wdata;
      end
    end
  end

  // stale alarm, set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~({4{write_alarm}} & reg_wdata[3:0])) | alarm_set;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_bad <= '0;
      drop_window <= '0;
      drop_order <= '0;
      markers_unmatched <= '0;
      markers_rejected <= '0;
      sent <= '0;
      edge_drop <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        drop_bad[l] <= count_up(drop_bad[l], {2'd0, evt_bad_type[l]}, clear_bad[l]);
        drop_window[l] <= count_up(drop_window[l], ones({2'b00, evt_window[l], evt_unlocked[l]}), clear_window[l]);
        drop_order[l] <= count_up(drop_order[l],
                                  ones({evt_late[l], evt_join_drop[l], evt_sort_flushed[l], evt_buf_flushed[l]}),
                                  clear_order[l]);
        markers_unmatched[l] <= count_up16(markers_unmatched[l], evt_unmatched[l], clear_markers[l]);
        markers_rejected[l] <= count_up16(markers_rejected[l], evt_rejected[l], clear_markers[l]);
      end
      sent <= count_up(sent, {2'd0, evt_sent}, clear_sent);
      edge_drop <= count_up(edge_drop, ones(evt_edge_drop), clear_edge_drop);
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {11'd0, reset_busy, bist_pass, bist_done, bist_busy, |alarm,
                   cfg_lane_enable & ~lane_locked, lane_joining, lane_joined, lane_locked};

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {28'd0, cfg_lane_enable};
      ADDR_STATUS: read_value = status;
      ADDR_ALARM: read_value = {28'd0, alarm};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule
