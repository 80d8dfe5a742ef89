# Scan shift
set constraint_mode shift
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Test mode feeds every clock tree from clk_core and every reset from rst_n alone. scan_en keeps no case
# value here, so its own paths to the scan flops and clock gates are timed along with the shift paths.
set_case_analysis 1 [get_ports test_mode]
# The readout and SPI clock pins feed nothing in test mode, and the tester holds them low.
set_case_analysis 0 [get_ports {clk_rd spi_sclk}]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir crossings.sdc]
