// Scan shift through the three chains of the placed netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 3;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RD_PERIOD_NS = 20.0;
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 10;

  // pads
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire spi_miso;
  wire sync_out;
  wire flag_lock;
  wire flag_alarm;
  wire [CHAINS-1:0] scan_out = {flag_alarm, flag_lock, sync_out};

  spearmint_chip dut (
    .hit0_data (4'h0),
    .hit0_valid(1'b0),
    .hit1_data (4'h0),
    .hit1_valid(1'b0),
    .clk_rd    (clk_rd),
    .hit2_data (4'h0),
    .hit2_valid(1'b0),
    .hit3_data (4'h0),
    .hit3_valid(1'b0),
    .out_data  (out_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_pause (1'b0),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .sync_out  (sync_out),
    .flag_lock (flag_lock),
    .flag_alarm(flag_alarm)
  );

  // The readout and SPI clocks keep running at their own rates, so a flop that test mode fails to move onto
  // clk_core breaks its chain.
  always #(SCAN_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(RD_PERIOD_NS / 2.0) clk_rd = ~clk_rd;
  always #(SCLK_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;

  // chain lengths and polarities, from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // shift
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] observed [$];
  int errors = 0;
  int checked = 0;

  initial begin
    int pattern_bits;
    int cycles;
    #1;
    pattern_bits = longest + EXTRA_BITS;
    cycles = pattern_bits + longest;
    $display("shifting %0d random bits through chains of %0d, %0d and %0d flops",
             pattern_bits, length[0], length[1], length[2]);

    // The output is sampled at each falling edge before the next bit is applied, so a bit applied in
    // cycle t reaches the output in cycle t + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      observed.push_back(scan_out);
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int chain_errors = 0;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        logic expected;
        logic seen;
        expected = pattern[bit_index][chain] ^ invert[chain][0];
        seen = observed[bit_index + length[chain]][chain];
        checked++;
        if (seen !== expected) begin
          chain_errors++;
          if (chain_errors <= REPORT_LIMIT)
            $display("chain %0d: bit %0d came out %b, expected %b", chain, bit_index, seen, expected);
        end
      end
      if (chain_errors > 0)
        report_delay(chain);
      errors += chain_errors;
    end

    $display("%0d bits checked over %0d cycles", checked, cycles);
    if (errors > 0)
      $error("SCAN FAIL: %0d bits wrong or unknown", errors);
    else
      $display("SCAN PASS");
    $finish;
  end

  // On a failure, the delay at which the pattern does come out, if any, tells a wrong length from a break.
  task automatic report_delay(int chain);
    for (int delay = 1; delay + EXTRA_BITS < observed.size(); delay++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < EXTRA_BITS && match; bit_index++) begin
        match = observed[bit_index + delay][chain] === (pattern[bit_index][chain] ^ invert[chain][0]);
      end
      if (match) begin
        $display("chain %0d: the pattern comes out after %0d cycles, the netlist gives %0d flops",
                 chain, delay, length[chain]);
        return;
      end
    end
    $display("chain %0d: the pattern does not come out at any delay", chain);
  endtask

endmodule
