# Clocks of the chip

# core clock, slowed to the tester's 25 MHz in capture and shift
if {$constraint_mode in {func bist}} {
  set core_period 8.695
} else {
  set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# forwarded output clock, divided by the toggle register in the output port
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]

# readout and SPI clocks, which reach their trees only outside test mode
if {$constraint_mode in {func bist}} {
  create_clock -name clk_rd -period 20.0 [get_ports clk_rd]
  set spi_period 100.0
  create_clock -name clk_spi -period $spi_period [get_ports spi_sclk]
}

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
