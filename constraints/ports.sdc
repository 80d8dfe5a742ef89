# Port budgets, all against the clock at its pin

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# kit limits
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

if {$constraint_mode in {func bist}} {

  # hit ports
  set hit_inputs [get_ports {hit0_* hit1_* hit2_* hit3_*}]
  set_input_delay -clock clk_rd -max 9.0 $hit_inputs
  set_input_delay -clock clk_rd -min 2.0 $hit_inputs

  # output port
  set word_outputs [get_ports {out_data[*] out_valid}]
  set_output_delay -clock clk_out -max 7.5 $word_outputs
  set_output_delay -clock clk_out -min -1.0 $word_outputs

  # The output registers load only on the core edge where out_clk falls, half a word period ahead of the
  # receiver's rising edge, and an assertion in out_port checks that phase. The timer also pairs them with
  # the core edge where out_clk rises, so their hold check moves one core cycle later.
  set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to $word_outputs

  # sync and flags
  set readout_outputs [get_ports {sync_out flag_lock flag_alarm}]
  set_output_delay -clock clk_rd -max 8.0 $readout_outputs
  set_output_delay -clock clk_rd -min 0.0 $readout_outputs

  # SPI, mode 0, with MISO launched on the rising edge
  set spi_budget [expr {0.45 * $spi_period}]
  set_input_delay -clock clk_spi -max $spi_budget [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
  set_output_delay -clock clk_spi -max $spi_budget [get_ports spi_miso]
  set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

} else {

  # Test ports and every other data port are timed to the tester's clock at the clk_core pin. The tester
  # drives inputs (scan_in, scan_en, test_mode and the rest) from 25% of the period after a rising edge,
  # settled by 40%, so that their hold time covers the clock tree's insertion delay. Outputs, the scan
  # outputs on sync_out and the flags among them, are due 40% of the period before the next edge. In func
  # and bist the test ports hold case values instead.
  set tester_budget [expr {0.4 * $core_period}]
  set tester_hold [expr {0.25 * $core_period}]
  set tester_inputs [get_ports {test_mode scan_en scan_in[*] hit0_* hit1_* hit2_* hit3_* spi_cs_n spi_mosi}]
  set_input_delay -clock clk_core -max $tester_budget $tester_inputs
  set_input_delay -clock clk_core -min $tester_hold $tester_inputs
  set tester_outputs [get_ports {out_data[*] out_valid sync_out flag_lock flag_alarm spi_miso}]
  set_output_delay -clock clk_core -max $tester_budget $tester_outputs
  set_output_delay -clock clk_core -min 0.0 $tester_outputs
}
