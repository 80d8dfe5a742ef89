// Spearmint-TSA chip of release 3.0: 68 pads, the core with lane buffers of 1,024 hits and the scan-output muxes
// Lint takes a bit-select on the pad models' inout pin for a write, so it reports vector inputs as unread.
/* verilator lint_off UNUSEDSIGNAL */
module spearmint_chip (
  // west
  input  wire [3:0]  hit0_data,
  input  wire        hit0_valid,
  input  wire [3:0]  hit1_data,
  input  wire        hit1_valid,
  input  wire        clk_rd,

  // north
  input  wire [3:0]  hit2_data,
  input  wire        hit2_valid,
  input  wire [3:0]  hit3_data,
  input  wire        hit3_valid,

  // east
  output wire [15:0] out_data,
  output wire        out_clk,
  output wire        out_valid,
  input  wire        out_pause,

  // south
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [2:0]  scan_in,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        sync_out,
  output wire        flag_lock,
  output wire        flag_alarm
);
/* verilator lint_on UNUSEDSIGNAL */

  // pad-side nets
  wire [3:0]  hit0_data_core;
  wire        hit0_valid_core;
  wire [3:0]  hit1_data_core;
  wire        hit1_valid_core;
  wire        clk_rd_core;
  wire [3:0]  hit2_data_core;
  wire        hit2_valid_core;
  wire [3:0]  hit3_data_core;
  wire        hit3_valid_core;
  wire [15:0] out_data_core;
  wire        out_clk_core;
  wire        out_valid_core;
  wire        out_pause_core;
  wire        clk_core_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [2:0]  scan_in_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        sync_out_core;
  wire        flag_lock_core;
  wire        flag_alarm_core;

  // Supply pins of the pads are joined by abutment in the pad ring, so they stay open here.
  /* verilator lint_off PINMISSING */

  // west side
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  sg13g2_IOPadIn u_pad_hit0_data_3 (.pad(hit0_data[3]), .p2c(hit0_data_core[3]));
  sg13g2_IOPadIn u_pad_hit0_data_2 (.pad(hit0_data[2]), .p2c(hit0_data_core[2]));
  sg13g2_IOPadIn u_pad_hit0_data_1 (.pad(hit0_data[1]), .p2c(hit0_data_core[1]));
  sg13g2_IOPadIn u_pad_hit0_data_0 (.pad(hit0_data[0]), .p2c(hit0_data_core[0]));
  sg13g2_IOPadIn u_pad_hit0_valid (.pad(hit0_valid), .p2c(hit0_valid_core));
  sg13g2_IOPadIn u_pad_hit1_data_3 (.pad(hit1_data[3]), .p2c(hit1_data_core[3]));
  sg13g2_IOPadIn u_pad_hit1_data_2 (.pad(hit1_data[2]), .p2c(hit1_data_core[2]));
  sg13g2_IOPadIn u_pad_hit1_data_1 (.pad(hit1_data[1]), .p2c(hit1_data_core[1]));
  sg13g2_IOPadIn u_pad_hit1_data_0 (.pad(hit1_data[0]), .p2c(hit1_data_core[0]));
  sg13g2_IOPadIn u_pad_hit1_valid (.pad(hit1_valid), .p2c(hit1_valid_core));
  sg13g2_IOPadIn u_pad_clk_rd (.pad(clk_rd), .p2c(clk_rd_core));

  // north side
  sg13g2_IOPadIn u_pad_hit2_data_3 (.pad(hit2_data[3]), .p2c(hit2_data_core[3]));
  sg13g2_IOPadIn u_pad_hit2_data_2 (.pad(hit2_data[2]), .p2c(hit2_data_core[2]));
  sg13g2_IOPadIn u_pad_hit2_data_1 (.pad(hit2_data[1]), .p2c(hit2_data_core[1]));
  sg13g2_IOPadIn u_pad_hit2_data_0 (.pad(hit2_data[0]), .p2c(hit2_data_core[0]));
  sg13g2_IOPadIn u_pad_hit2_valid (.pad(hit2_valid), .p2c(hit2_valid_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  sg13g2_IOPadIn u_pad_hit3_data_3 (.pad(hit3_data[3]), .p2c(hit3_data_core[3]));
  sg13g2_IOPadIn u_pad_hit3_data_2 (.pad(hit3_data[2]), .p2c(hit3_data_core[2]));
  sg13g2_IOPadIn u_pad_hit3_data_1 (.pad(hit3_data[1]), .p2c(hit3_data_core[1]));
  sg13g2_IOPadIn u_pad_hit3_data_0 (.pad(hit3_data[0]), .p2c(hit3_data_core[0]));
  sg13g2_IOPadIn u_pad_hit3_valid (.pad(hit3_valid), .p2c(hit3_valid_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();

  // east side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_core[15]));
  sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  sg13g2_IOPadIn u_pad_out_pause (.pad(out_pause), .p2c(out_pause_core));

  // south side
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  sg13g2_IOPadOut16mA u_pad_sync_out (.pad(sync_out), .c2p(sync_out_core));
  sg13g2_IOPadOut16mA u_pad_flag_lock (.pad(flag_lock), .c2p(flag_lock_core));
  sg13g2_IOPadOut16mA u_pad_flag_alarm (.pad(flag_alarm), .c2p(flag_alarm_core));

  /* verilator lint_on PINMISSING */

  // core
  wire sync_out_function;
  wire flag_lock_function;
  wire flag_alarm_function;

  // the launch history and the mark spacing cover a lag of a full lane buffer
  spearmint_core #(
    .LANE_DEPTH    (1024),
    .HISTORY_LENGTH(16),
    .MARK_SPACING  (16)
  ) u_core (
    .clk_core  (clk_core_core),
    .clk_rd    (clk_rd_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .hit_data  ({hit3_data_core, hit2_data_core, hit1_data_core, hit0_data_core}),
    .hit_valid ({hit3_valid_core, hit2_valid_core, hit1_valid_core, hit0_valid_core}),
    .out_clk   (out_clk_core),
    .out_data  (out_data_core),
    .out_valid (out_valid_core),
    .out_pause (out_pause_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .sync_out  (sync_out_function),
    .flag_lock (flag_lock_function),
    .flag_alarm(flag_alarm_function)
  );

  // scan outputs in test mode
  // The layout flow moves input A1 of each mux from scan_in[k] to the tail of scan chain k.
  sg13g2_mux2_1 u_scan_out_mux_0 (
    .A0(sync_out_function),
    .A1(scan_in_core[0]),
    .S (test_mode_core),
    .X (sync_out_core)
  );

  sg13g2_mux2_1 u_scan_out_mux_1 (
    .A0(flag_lock_function),
    .A1(scan_in_core[1]),
    .S (test_mode_core),
    .X (flag_lock_core)
  );

  sg13g2_mux2_1 u_scan_out_mux_2 (
    .A0(flag_alarm_function),
    .A1(scan_in_core[2]),
    .S (test_mode_core),
    .X (flag_alarm_core)
  );

endmodule
