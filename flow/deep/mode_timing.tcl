# Worst setup and hold path of one mode at one corner on given parasitics, with the deep build's constraints
set out $::env(MODE_TIMING_DIR)
set corner $::env(MODE_TIMING_CORNER)
set mode $::env(MODE_TIMING_MODE)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_TIMING_ODB)
read_sdc constraints/deep/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MODE_TIMING_SPEF)

set result [open $out/${mode}_$corner.txt w]
foreach {check type} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 83 "no $check path in $mode at the $corner corner"
  }
  puts $result [format "%s %s %s %.4f %s" $mode $corner $check {*}$worst]
}
close $result
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
