# Worst endpoints of one mode, setup at the slow corner and hold at the fast one, on given parasitics
source flow/read_corners.tcl
read_db $::env(ENDPOINTS_DB)
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ENDPOINTS_SLOW_SPEF)
read_spef -corner fast $::env(ENDPOINTS_FAST_SPEF)

set count $::env(ENDPOINTS_COUNT)
set report [open $::env(ENDPOINTS_OUT) w]
foreach {check type corner} {setup max slow hold min fast} {
  foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    puts $report [format "%s %s %.4f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report
