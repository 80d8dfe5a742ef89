# Setup and hold slack of the lane buffers' read paths at the slow corner, on the final layout's own
# extraction, with the constraints READ_PATHS_SDC: the deep build's, with the two-cycle reads, or release
# 2.2's, which time them in one cycle. Func times the head registers and BIST the byte compares.
set out $::env(READ_PATHS_OUT)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(READ_PATHS_ODB)
read_sdc $::env(READ_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_PATHS_SPEF)

# each lane macro to its head register and to the BIST byte compares
set result [open $out w]
puts $result "# $::env(READ_PATHS_SDC), slow corner"
puts $result [format "%-4s %-9s %9s %9s  %s" lane to setup hold "worst setup endpoint"]
foreach lane {0 1 2 3} {
  set clock_pin [get_pins "u_core.g_lane_order\[$lane\].u_lane_buf.u_sram.g_1024x64.u_macro/A_CLK"]
  set patterns [dict create head "u_core.g_lane_order\[$lane\].u_lane_buf.head_word_q\[*\]*" \
                             bist "u_core.u_mbist.lane_groups*"]
  foreach target $::env(READ_PATHS_TARGETS) {
    set pattern [dict get $patterns $target]
    set registers [get_cells $pattern]
    if {[llength $registers] == 0} {
      utl::error FLW 84 "no $target registers of lane $lane match $pattern"
    }
    set setup [lindex [find_timing_paths -from $clock_pin -to $registers -path_delay max -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -from $clock_pin -to $registers -path_delay min -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} {
      utl::error FLW 85 "no timed read path from lane $lane's macro to its $target registers"
    }
    puts $result [format "%-4s %-9s %9.3f %9.3f  %s" $lane $target [get_property $setup slack] \
      [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
  }
}
close $result
