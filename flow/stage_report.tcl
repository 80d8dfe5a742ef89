# Figures of a stage: slack at both corners, failing ends by clock, area and utilization
report_design_area
report_cell_usage
foreach corner {slow fast} {
  utl::info FLW 60 [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 3
foreach {check type} {setup max hold min} {
  set failing {}
  foreach path [find_timing_paths -path_delay $type -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    dict lappend failing [get_name [get_property $path endpoint_clock]] [get_property $path slack]
  }
  dict for {clock slacks} $failing {
    utl::info FLW 61 [format "%s %s: %d failing endpoints, worst %.3f ns, total %.3f ns" $clock $check \
      [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}
