// Spearmint-TSA core: four readout lanes, correction, ordering, merge, output port and control
module spearmint_core
  import spearmint_pkg::*;
#(
  parameter int LANE_DEPTH = 512,
  parameter int HISTORY_LENGTH = 8,
  parameter int MARK_SPACING = 8
) (
  input  logic            clk_core,
  input  logic            clk_rd,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,

  // readout lanes
  input  logic [3:0][3:0] hit_data,
  input  logic [3:0]      hit_valid,

  // output port
  output logic            out_clk,
  output logic [15:0]     out_data,
  output logic            out_valid,
  input  logic            out_pause,

  // SPI
  input  logic            spi_sclk,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,

  // sync and flags
  output logic            sync_out,
  output logic            flag_lock,
  output logic            flag_alarm
);

  // clock trees in test mode
  logic rd_clk;
  logic spi_clk;

  clock_mux u_rd_clock_mux (
    .clk_a  (clk_rd),
    .clk_b  (clk_core),
    .select (test_mode),
    .clk_out(rd_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_a  (spi_sclk),
    .clk_b  (clk_core),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  // resets
  logic rst_ctl_n;
  logic rst_dp_n;
  logic rst_time_n;
  logic rst_xing_core_n;
  logic rst_ctl_rd_n;
  logic rst_rd_n;
  logic rst_xing_rd_n;
  logic reset_busy;
  logic req_core_reset;
  logic req_rd_reset;
  logic bist_hold;
  logic at_boundary;

  reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_rd         (rd_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .req_core       (req_core_reset),
    .req_rd         (req_rd_reset),
    .bist_hold      (bist_hold),
    .at_boundary    (at_boundary),
    .rst_ctl_n      (rst_ctl_n),
    .rst_dp_n       (rst_dp_n),
    .rst_time_n     (rst_time_n),
    .rst_xing_core_n(rst_xing_core_n),
    .rst_ctl_rd_n   (rst_ctl_rd_n),
    .rst_rd_n       (rst_rd_n),
    .rst_xing_rd_n  (rst_xing_rd_n),
    .busy           (reset_busy)
  );

  // configuration
  logic [3:0]  cfg_lane_enable;
  logic [3:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic [3:0]  cfg_edge_shift;
  logic [15:0] cfg_residual_limit;
  logic [1:0]  cfg_stale_limit;
  logic [19:0] cfg_disorder_bound;
  logic [23:0] cfg_time_window;
  logic [11:0] cfg_edge_window;
  logic [3:0]  alarm;
  logic [3:0]  alarm_late;
  logic        bist_start;

  // memory BIST bundle (0-3 lane buffers, 4-7 edge buffers, 8-9 output banks)
  logic             bist_en;
  logic [9:0]       bist_req;
  logic             bist_we;
  logic [$clog2(LANE_DEPTH)-1:0] bist_addr;
  logic             bist_data;
  logic [3:0][63:0] lane_bist_rdata;
  logic [3:0][47:0] edge_bist_rdata;
  logic [1:0][63:0] bank_bist_rdata;

  // readout lanes and hit FIFOs
  logic [3:0]       rx_valid;
  logic [3:0][63:0] rx_data;
  logic [3:0]       rx_full;
  logic [3:0][7:0]  rx_drop_gray;
  logic [3:0]       fifo_empty;
  logic [3:0][63:0] fifo_data;
  logic [3:0]       fifo_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_in
    lane_rx u_lane_rx (
      .clk       (rd_clk),
      .rst_n     (rst_rd_n),
      .ctl_rst_n (rst_ctl_rd_n),
      .xing_rst_n(rst_xing_rd_n),
      .hit_data  (hit_data[l]),
      .hit_valid (hit_valid[l]),
      .wr_valid  (rx_valid[l]),
      .wr_data   (rx_data[l]),
      .wr_full   (rx_full[l]),
      .drop_gray (rx_drop_gray[l])
    );

    hit_fifo u_hit_fifo (
      .wr_clk  (rd_clk),
      .wr_rst_n(rst_xing_rd_n),
      .wr_valid(rx_valid[l]),
      .wr_data (rx_data[l]),
      .wr_full (rx_full[l]),
      .rd_clk  (clk_core),
      .rd_rst_n(rst_xing_core_n),
      .scan_en (scan_en),
      .rd_empty(fifo_empty[l]),
      .rd_data (fifo_data[l]),
      .rd_pop  (fifo_pop[l])
    );
  end

  // readout drop counts into core
  logic [3:0][7:0] drop_rx_gray;

  sync_2ff #(.WIDTH(32)) u_drop_sync (
    .clk  (clk_core),
    .rst_n(rst_ctl_n),
    .d    (rx_drop_gray),
    .q    (drop_rx_gray)
  );

  // time base and sync launches
  logic [35:0]      core_time;
  logic             period_tick;
  logic             mark_req;
  // no unit takes the echo pulse itself, the history carries it
  /* verilator lint_off UNUSEDSIGNAL */
  logic             launch_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HISTORY_LENGTH-1:0][35:0] hist_time;
  logic [HISTORY_LENGTH-1:0]       hist_valid;
  logic [HISTORY_LENGTH-1:0]       hist_marked;
  logic [$clog2(HISTORY_LENGTH)-1:0] hist_newest;

  logic        time_load;
  logic [31:0] time_load_value;

  sync_gen #(
    .HISTORY_LENGTH(HISTORY_LENGTH),
    .MARK_SPACING  (MARK_SPACING)
  ) u_sync_gen (
    .clk_core    (clk_core),
    .rst_time_n  (rst_time_n),
    .rst_core_n  (rst_xing_core_n),
    .clk_rd      (rd_clk),
    .rst_rd_n    (rst_xing_rd_n),
    .scan_en     (scan_en),
    .mark_req    (mark_req),
    .time_load   (time_load),
    .time_load_value(time_load_value),
    .core_time   (core_time),
    .period_tick (period_tick),
    .sync_out    (sync_out),
    .launch_valid(launch_valid),
    .hist_time   (hist_time),
    .hist_valid  (hist_valid),
    .hist_marked (hist_marked),
    .hist_newest (hist_newest)
  );

  // correction lane
  logic [3:0][35:0] est_offset;
  logic [3:0][35:0] est_anchor;
  logic [3:0][23:0] est_rate;
  logic [3:0]       lane_locked;
  logic             mk_valid;
  logic [1:0]       mk_lane;
  logic [35:0]      mk_stamp;
  logic [35:0]      mk_corr;
  logic [3:0]       sort_valid;
  logic [63:0]      sort_word;
  logic [3:0]       sort_ready;
  logic             edge_valid;
  logic [1:0]       edge_lane;
  logic [63:0]      edge_word;
  logic [3:0]       evt_bad_type;
  logic [3:0]       evt_window;
  logic [3:0]       evt_unlocked;

  corr_lane u_corr_lane (
    .clk         (clk_core),
    .rst_n       (rst_dp_n),
    .scan_en     (scan_en),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .est_offset  (est_offset),
    .est_anchor  (est_anchor),
    .est_rate    (est_rate),
    .lane_locked (lane_locked),
    .core_time   (core_time),
    .time_window (cfg_time_window),
    .mk_valid    (mk_valid),
    .mk_lane     (mk_lane),
    .mk_stamp    (mk_stamp),
    .mk_corr     (mk_corr),
    .sort_valid  (sort_valid),
    .sort_word   (sort_word),
    .sort_ready  (sort_ready),
    .edge_valid  (edge_valid),
    .edge_lane   (edge_lane),
    .edge_word   (edge_word),
    .evt_bad_type(evt_bad_type),
    .evt_window  (evt_window),
    .evt_unlocked(evt_unlocked)
  );

  // edge coincidence
  logic [3:0]       res_valid;
  logic [3:0][1:0]  res_new_lane;
  logic [3:0][15:0] res_dt;
  logic [3:0]       edge_clearing;
  logic [3:0]       evt_edge_drop;

  for (genvar e = 0; e < 4; e++) begin : g_edge
    edge_unit #(.EDGE(e)) u_edge_unit (
      .clk          (clk_core),
      .rst_n        (rst_dp_n),
      .scan_en      (scan_en),
      .hit_valid    (edge_valid),
      .hit_lane     (edge_lane),
      .hit_word     (edge_word),
      .edge_window  (cfg_edge_window),
      .time_moved   (time_load),
      .res_valid    (res_valid[e]),
      .res_new_lane (res_new_lane[e]),
      .res_dt       (res_dt[e]),
      .clearing     (edge_clearing[e]),
      .evt_edge_drop(evt_edge_drop[e]),
      .bist_en      (bist_en),
      .bist_req     (bist_req[4 + e]),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr[8:0]),
      .bist_data    (bist_data),
      .bist_rdata   (edge_bist_rdata[e])
    );
  end

  // tracking loops
  logic [3:0]       lane_restart;
  logic [3:0]       pairing_lost;
  logic [3:0][15:0] last_residual;
  logic [3:0]       evt_unmatched;
  logic [3:0]       evt_rejected;

  // A TIMEBASE write restarts every lane's acquisition in its cycle (Spearmint-TSA interface, TIMEBASE).
  track_loop #(
    .HISTORY_LENGTH(HISTORY_LENGTH)
  ) u_track_loop (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .mk_valid      (mk_valid),
    .mk_lane       (mk_lane),
    .mk_stamp      (mk_stamp),
    .mk_corr       (mk_corr),
    .hist_time     (hist_time),
    .hist_valid    (hist_valid),
    .hist_marked   (hist_marked),
    .hist_newest   (hist_newest),
    .res_valid     (res_valid),
    .res_new_lane  (res_new_lane),
    .res_dt        (res_dt),
    .lane_enable   (cfg_lane_enable),
    .lane_restart  (lane_restart | {4{time_load}}),
    .kp_shift      (cfg_kp_shift),
    .ki_shift      (cfg_ki_shift),
    .edge_shift    (cfg_edge_shift),
    .residual_limit(cfg_residual_limit),
    .est_offset    (est_offset),
    .est_anchor    (est_anchor),
    .est_rate      (est_rate),
    .lane_locked   (lane_locked),
    .pairing_lost  (pairing_lost),
    .mark_req      (mark_req),
    .last_residual (last_residual),
    .evt_unmatched (evt_unmatched),
    .evt_rejected  (evt_rejected)
  );

  // sorters and lane buffers
  logic [3:0]       flush;
  logic [3:0]       lane_joining;
  logic [3:0]       lane_joined;
  logic [35:0]      last_sent;
  logic             last_sent_valid;
  logic [3:0]       sorted_valid;
  logic [3:0][63:0] sorted_word;
  logic [3:0]       sorted_ready;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_word;
  logic [3:0]       head_pop;
  logic [3:0][35:0] horizon;
  logic [3:0]       horizon_valid;
  logic [3:0]       horizon_adv;
  logic [3:0]       lane_empty;
  logic [3:0]       lane_full;
  logic [3:0]       joined_evt;
  logic [3:0]       evt_late;
  logic [3:0]       evt_sort_flushed;
  logic [3:0]       evt_join_drop;
  logic [3:0]       evt_buf_flushed;
  logic [3:0]       sorter_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_order
    logic flush_q;
    logic sorter_active;
    logic [1:0] sorter_trail;
    logic sorter_enable;
    logic sorter_changing;
    logic sorter_settling;

    // A sorter changes state only on an insert, a release or a flush, so its clock runs in those cycles and
    // the two after them, which lets its registered flags settle. A lane out of the merge holds flush high,
    // so the gate opens when flush changes and stays open while the sorter drops held words, each of which
    // raises its evt_flushed a cycle later.
    assign sorter_active = sort_valid[l] | sorted_valid[l] | evt_sort_flushed[l] | (flush[l] ^ flush_q);

    always_ff @(posedge clk_core or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        flush_q <= 1'b1;
        sorter_trail <= '1;
      end else begin
        flush_q <= flush[l];
        sorter_trail <= {sorter_trail[0], sorter_active};
      end
    end

    assign sorter_enable = sorter_active | (|sorter_trail);

    clock_gate u_sorter_gate (
      .clk      (clk_core),
      .enable   (sorter_enable),
      .scan_en  (scan_en),
      .gated_clk(sorter_clk[l])
    );

    // gate check against the sorter's own inputs
    // Under flush sort_ready is low exactly while entry 0 is held, so flush & ~sort_ready is a drop, and the
    // flags follow one cycle after any change. A disorder_bound write reaches threshold_q only at the next
    // open edge, as it did in release 2.0, so the check leaves disorder_bound out.
    assign sorter_changing = sort_valid[l] | sorted_valid[l] | (flush[l] & ~sort_ready[l]) | (flush[l] & ~flush_q);

    always_ff @(posedge clk_core or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        sorter_settling <= 1'b0;
      end else begin
        sorter_settling <= sorter_changing;
      end
    end

    // The check waits for a known release, because a four-state start leaves rst_dp_n unknown at the
    // first edges.
    always_ff @(posedge clk_core) begin
      if (rst_dp_n === 1'b1) begin
        sorter_held: assert (sorter_enable || !(sorter_changing || sorter_settling));
      end
    end

    hit_sorter #(.DEPTH(SORT_DEPTH)) u_hit_sorter (
      .clk           (sorter_clk[l]),
      .rst_n         (rst_dp_n),
      .flush         (flush[l]),
      .in_valid      (sort_valid[l]),
      .in_word       (sort_word),
      .in_ready      (sort_ready[l]),
      .disorder_bound(cfg_disorder_bound),
      .out_valid     (sorted_valid[l]),
      .out_word      (sorted_word[l]),
      .out_ready     (sorted_ready[l]),
      .evt_late      (evt_late[l]),
      .evt_flushed   (evt_sort_flushed[l])
    );

    lane_buf #(
      .LANE (l),
      .DEPTH(LANE_DEPTH)
    ) u_lane_buf (
      .clk            (clk_core),
      .rst_n          (rst_dp_n),
      .flush          (flush[l]),
      .in_valid       (sorted_valid[l]),
      .in_word        (sorted_word[l]),
      .in_ready       (sorted_ready[l]),
      .joining        (lane_joining[l]),
      .last_sent      (last_sent),
      .last_sent_valid(last_sent_valid),
      .head_valid     (head_valid[l]),
      .head_word      (head_word[l]),
      .pop            (head_pop[l]),
      .horizon        (horizon[l]),
      .horizon_valid  (horizon_valid[l]),
      .horizon_adv    (horizon_adv[l]),
      .lane_empty     (lane_empty[l]),
      .lane_full      (lane_full[l]),
      .joined_evt     (joined_evt[l]),
      .evt_join_drop  (evt_join_drop[l]),
      .evt_flushed    (evt_buf_flushed[l]),
      .bist_en        (bist_en),
      .bist_req       (bist_req[l]),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_rdata     (lane_bist_rdata[l])
    );
  end

  // merge
  logic [3:0]  alarm_set;
  logic        merged_valid;
  logic [63:0] merged_word;
  logic        merged_ready;
  logic        evt_sent;

  hit_merge u_hit_merge (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .pop            (head_pop),
    .horizon        (horizon),
    .horizon_valid  (horizon_valid),
    .horizon_adv    (horizon_adv),
    .lane_empty     (lane_empty),
    .lane_full      (lane_full),
    .joined_evt     (joined_evt),
    .lane_enable    (cfg_lane_enable),
    .lane_locked    (lane_locked),
    .pairing_lost   (pairing_lost),
    .period_tick    (period_tick),
    .stale_limit    (cfg_stale_limit),
    .time_moved     (time_load),
    .lane_joining   (lane_joining),
    .lane_joined    (lane_joined),
    .flush          (flush),
    .lane_restart   (lane_restart),
    .alarm_set      (alarm_set),
    .last_sent      (last_sent),
    .last_sent_valid(last_sent_valid),
    .out_valid      (merged_valid),
    .out_word       (merged_word),
    .out_ready      (merged_ready),
    .evt_sent       (evt_sent)
  );

  // output FIFO and port
  logic        queued_valid;
  logic [63:0] queued_word;
  logic        queued_pop;

  out_fifo u_out_fifo (
    .clk       (clk_core),
    .rst_n     (rst_dp_n),
    .in_valid  (merged_valid),
    .in_word   (merged_word),
    .in_ready  (merged_ready),
    .out_valid (queued_valid),
    .out_word  (queued_word),
    .out_pop   (queued_pop),
    .bist_en   (bist_en),
    .bist_req  (bist_req[9:8]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[8:0]),
    .bist_data (bist_data),
    .bist_rdata(bank_bist_rdata)
  );

  out_port u_out_port (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .in_valid   (queued_valid),
    .in_word    (queued_word),
    .in_pop     (queued_pop),
    .pause_async(out_pause),
    .out_clk_q  (out_clk),
    .out_data_q (out_data),
    .out_valid_q(out_valid),
    .at_boundary(at_boundary)
  );

  // SPI and registers
  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  spi_target u_spi_target (
    .sclk     (spi_clk),
    .cs_n     (spi_cs_n),
    .mosi     (spi_mosi),
    .miso     (spi_miso),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .clk_core (clk_core),
    .ctl_rst_n(rst_ctl_n),
    .reg_wr   (reg_wr),
    .reg_rd   (reg_rd),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  logic             bist_busy;
  logic             bist_done;
  logic             bist_pass;
  logic [9:0]       bist_fail_mask;
  logic [3:0][31:0] est_offset_low;

  for (genvar l = 0; l < LANES; l++) begin : g_offset_low
    assign est_offset_low[l] = est_offset[l][31:0];
  end

  // The edge buffer sweep after a reset counts as part of that reset.
  reg_file u_reg_file (
    .clk               (clk_core),
    .rst_n             (rst_ctl_n),
    .scan_en           (scan_en),
    .reg_wr            (reg_wr),
    .reg_rd            (reg_rd),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_lane_enable   (cfg_lane_enable),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .cfg_edge_shift    (cfg_edge_shift),
    .cfg_residual_limit(cfg_residual_limit),
    .cfg_stale_limit   (cfg_stale_limit),
    .cfg_disorder_bound(cfg_disorder_bound),
    .cfg_time_window   (cfg_time_window),
    .cfg_edge_window   (cfg_edge_window),
    .req_core_reset    (req_core_reset),
    .req_rd_reset      (req_rd_reset),
    .bist_start        (bist_start),
    .time_load         (time_load),
    .time_load_value   (time_load_value),
    .alarm             (alarm),
    .alarm_late        (alarm_late),
    .lane_locked       (lane_locked),
    .lane_joined       (lane_joined),
    .lane_joining      (lane_joining),
    .alarm_set         (alarm_set),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_mask    (bist_fail_mask),
    .reset_busy        (reset_busy | (|edge_clearing)),
    .est_offset_low    (est_offset_low),
    .est_rate          (est_rate),
    .last_residual     (last_residual),
    .drop_rx_gray      (drop_rx_gray),
    .core_time         (core_time),
    .evt_bad_type      (evt_bad_type),
    .evt_window        (evt_window),
    .evt_unlocked      (evt_unlocked),
    .evt_late          (evt_late),
    .evt_join_drop     (evt_join_drop),
    .evt_sort_flushed  (evt_sort_flushed),
    .evt_buf_flushed   (evt_buf_flushed),
    .evt_unmatched     (evt_unmatched),
    .evt_rejected      (evt_rejected),
    .evt_sent          (evt_sent),
    .evt_edge_drop     (evt_edge_drop)
  );

  // memory BIST
  mbist #(
    .LANE_DEPTH(LANE_DEPTH)
  ) u_mbist (
    .clk       (clk_core),
    .rst_n     (rst_ctl_n),
    .scan_en   (scan_en),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail_mask (bist_fail_mask),
    .bist_hold (bist_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .lane_rdata(lane_bist_rdata),
    .edge_rdata(edge_bist_rdata),
    .bank_rdata(bank_bist_rdata)
  );

  // flags into rd
  logic       lock_core;
  logic       alarm_core;
  logic [1:0] flags_rd;

  always_ff @(posedge clk_core or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      lock_core <= 1'b0;
      alarm_core <= 1'b0;
    end else begin
      lock_core <= (|cfg_lane_enable) & (&(lane_locked | ~cfg_lane_enable));
      alarm_core <= |{alarm_late, alarm};
    end
  end

  sync_2ff #(.WIDTH(2)) u_flag_sync (
    .clk  (rd_clk),
    .rst_n(rst_ctl_rd_n),
    .d    ({alarm_core, lock_core}),
    .q    (flags_rd)
  );

  assign flag_lock = flags_rd[0];
  assign flag_alarm = flags_rd[1];

endmodule
