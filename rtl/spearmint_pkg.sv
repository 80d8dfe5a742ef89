// Shared sizes, word fields and time arithmetic
package spearmint_pkg;

  // lanes and sorter
  localparam int LANES = 4;
  localparam int SORT_DEPTH = 4;

  // time in fine ticks (25 ns / 64)
  localparam int TIME_BITS = 36;
  localparam int NOMINAL_PERIOD_TICKS = 91180;
  localparam int SYNC_PERIOD_CYCLES = 4096;
  // 22.2609 ticks per core cycle, 16 fraction bits
  localparam logic [31:0] CORE_STEP = 32'd1458888;
  // 2^32 / 91180, the rate that spreads one tick over one sync period
  localparam int RATE_PER_TICK = 47104;
  // a marked launch is delayed by this many readout cycles (320 ns, 819 ticks)
  localparam int MARK_DELAY_RD_CYCLES = 16;
  // Launch edge to the core_time value that records its echo. The echo toggle leaves on the launch edge and
  // is recorded with core_time of the second core edge that sees it, 1 to 2 core cycles later. That is
  // 1.47 cycles (32.7 ticks) on average at the 50 MHz readout clock and 1.5 cycles (33.4 ticks) for a random phase.
  localparam logic [35:0] ECHO_LATENCY_TICKS = 36'd33;

  // word fields
  localparam logic [1:0] TYPE_HIT = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;

  function automatic logic [1:0] word_type(input logic [63:0] word);
    return word[63:62];
  endfunction

  function automatic logic [35:0] word_time(input logic [63:0] word);
    return word[45:10];
  endfunction

  function automatic logic [7:0] word_column(input logic [63:0] word);
    return word[61:54];
  endfunction

  function automatic logic [7:0] word_row(input logic [63:0] word);
    return word[53:46];
  endfunction

  function automatic logic [63:0] with_time(input logic [63:0] word, input logic [35:0] new_time);
    logic [63:0] result;
    result = word;
    result[45:10] = new_time;
    return result;
  endfunction

  // Times wrap after 2^36 ticks (26.8 s), so every comparison is the sign of the modular difference.
  function automatic logic time_before(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] difference;
    difference = a - b;
    return difference[35];
  endfunction

endpackage
