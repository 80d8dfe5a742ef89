// Unknown values on the chip's control outputs after reset, from an all-unknown start
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RD_PERIOD_NS = 20.0;
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam logic [31:0] CHIP_ID = 32'h53544101;

  // pads
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = $test$plusargs("test_mode");
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'b101;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic out_pause = 1'b0;
  logic [3:0] hit_data [4] = '{4'h0, 4'h0, 4'h0, 4'h0};
  logic hit_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire spi_miso;
  wire sync_out;
  wire flag_lock;
  wire flag_alarm;

  spearmint_chip dut (
    .hit0_data (hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit1_data (hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .clk_rd    (clk_rd),
    .hit2_data (hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit3_data (hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .out_data  (out_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_pause (out_pause),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .sync_out  (sync_out),
    .flag_lock (flag_lock),
    .flag_alarm(flag_alarm)
  );

  // clocks
  real core_half_ns = $test$plusargs("test_mode") ? SCAN_PERIOD_NS / 2.0 : CORE_PERIOD_NS / 2.0;

  always #(core_half_ns) clk_core = ~clk_core;
  always #(RD_PERIOD_NS / 2.0) clk_rd = ~clk_rd;
  always #(SCLK_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;

  // In test mode the SPI logic runs on clk_core, so frames follow that clock instead of the pad.
  wire spi_clock = test_mode ? clk_core : spi_sclk;

  // output checks
  bit checking = 1'b0;
  bit data_checked = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic check(string name, logic [15:0] value, int width = 1);
    string text;
    if ($isunknown(value)) begin
      errors++;
      text = $sformatf("%b", value);
      if (errors <= 20)
        $display("%0.3f ns unknown %s = %s", $realtime, name, text.substr(16 - width, 15));
    end
  endtask

  task automatic check_outputs();
    if (!checking)
      return;
    samples++;
    check("out_clk", 16'(out_clk));
    check("out_valid", 16'(out_valid));
    check("sync_out", 16'(sync_out));
    check("flag_lock", 16'(flag_lock));
    check("flag_alarm", 16'(flag_alarm));
    check("spi_miso", 16'(spi_miso));
    if (out_valid === 1'b0)
      data_checked = 1'b1;
    if (data_checked)
      check("out_data", out_data, 16);
  endtask

  // Outputs are sampled at every edge of each clock, before the registers update, and 10 ps after any change.
  always @(clk_core or clk_rd or spi_sclk) begin
    check_outputs();
  end

  always @(out_clk or out_valid or out_data or sync_out or flag_lock or flag_alarm or spi_miso) begin
    #0.01;
    check_outputs();
  end

  // SPI read frame, mode 0
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;
    command = {1'b1, address};
    @(negedge spi_clock);
    spi_cs_n = 1'b0;
    for (int index = 7; index >= 0; index--) begin
      spi_mosi = command[index];
      @(negedge spi_clock);
    end
    spi_mosi = 1'b0;
    repeat (8) @(negedge spi_clock);
    for (int index = 31; index >= 0; index--) begin
      data[index] = spi_miso;
      @(negedge spi_clock);
    end
    spi_cs_n = 1'b1;
  endtask

  // The design's own assertions see unknown resets in the first time step, before the asynchronous resets
  // of the first stages reach them, so they are switched on once reset has settled.
  initial begin
    $assertoff;
    #1;
    $asserton;
  end

  // reset, release and run
  initial begin
    logic [31:0] id;
    #1;

    repeat (RESET_CYCLES) @(posedge spi_clock);
    @(negedge clk_core);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns reset released, test_mode = %b", $realtime, test_mode);

    // Test mode holds the SPI frame logic on rst_n alone, so a frame is read in functional mode only.
    repeat (RUN_CYCLES / 2) @(posedge spi_clock);
    if (!test_mode) begin
      spi_read(7'h00, id);
      if (id !== CHIP_ID) begin
        errors++;
        $display("%0.3f ns ID read %h, expected %h", $realtime, id, CHIP_ID);
      end
    end
    repeat (RUN_CYCLES / 2) @(posedge spi_clock);

    if (!data_checked) begin
      errors++;
      $display("out_valid was never low, so out_data went unchecked");
    end
    $display("%0d samples over %0.1f us", samples, $realtime / 1000.0);
    if (errors > 0)
      $error("XPROP FAIL: %0d unknown or wrong values", errors);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
