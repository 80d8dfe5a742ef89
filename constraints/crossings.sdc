# Asynchronous inputs and crossings between unrelated clocks

# rst_n asserts every reset at once and is released through a synchronizer in each domain (bypassed in
# test mode). A bound of one core period brings the edge to every register within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n has no clock, so its hold against any register is meaningless.
set_false_path -hold -from [get_ports rst_n]

# out_pause enters through a two-flop synchronizer in the core, bounded like the reset.
set_max_delay -ignore_clock_latency -from [get_ports out_pause] $core_period
# out_pause has no clock, so it has no hold check.
set_false_path -hold -from [get_ports out_pause]

if {$constraint_mode in {func bist}} {

  # Readout to core carries the FIFO write pointers and the drop counts in Gray code, the launch echo
  # toggle and the reset acknowledge into two-flop synchronizers, and FIFO words that a synchronized
  # pointer qualifies. One core period keeps the Gray bits within one step of each other and the words
  # ahead of their pointer.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core] $core_period
  # The clocks are unrelated, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]

  # Core to readout carries the FIFO read pointers, the sync request and mark toggles, the flags and the
  # reset levels into two-flop synchronizers, bounded like the other direction.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd] $core_period
  # The clocks are unrelated, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]

  # SPI to core carries the read and write toggles into a synchronizer and the held address and write
  # data that they qualify. One core period keeps the held words ahead of their toggle.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core] $core_period
  # The clocks are unrelated, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

  # Core to SPI carries the read data, which the core holds until the SPI side loads it a dummy byte after
  # the request. One core period is far inside that byte.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi] $core_period
  # The clocks are unrelated, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
}
