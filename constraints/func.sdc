# Functional mode
set constraint_mode func
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Functional mode runs with test_mode low, which selects the readout and SPI clock pins.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# scan_in matters only while test_mode or scan_en is high, so it is held like them.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The clock muxes pass clk_rd and spi_sclk. Their clk_core input is cut as well, because the timer's check
# for registers with several clocks does not follow the case value of test_mode.
set_disable_timing -from A1 -to X [get_cells {u_core.u_rd_clock_mux.u_mux u_core.u_spi_clock_mux.u_mux}]
# BIST is off, which shuts the SRAMs' BIST ports and leaves only their functional port to time.
set_case_analysis 0 [get_pins {u_core.u_mbist.bist_en$*/Q}]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir crossings.sdc]
