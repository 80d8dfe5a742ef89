# Scan capture
set constraint_mode capture
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Test mode feeds every clock tree from clk_core and every reset from rst_n alone.
set_case_analysis 1 [get_ports test_mode]
# The readout and SPI clock pins feed nothing in test mode, and the tester holds them low.
set_case_analysis 0 [get_ports {clk_rd spi_sclk}]
# scan_en is low during capture, so the flip-flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir crossings.sdc]
