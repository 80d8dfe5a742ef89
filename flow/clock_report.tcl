# Insertion delay from the clk_core pad and skew over every clk_core sink, SRAM clock pins included, at one
# corner. Derates are taken off, because on-chip variation is timed on its own at sign-off. Insertion counts
# from the arrival at the clk_core port, so the board driver's edge into the pad, which the constraints
# model by a driving cell, stays out of it. The count starts at the pad cell's own input.
set corner $::env(CLOCK_CORNER)
file delete $::env(CLOCK_REPORT)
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
read_db $::env(CLOCK_ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(RC_TCL)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != ""} {
  # the typical corner reads the extraction as it is, the others their scaled copies
  if {$corner eq "typ"} {
    read_spef $::env(CLOCK_SPEF).spef
  } else {
    read_spef $::env(CLOCK_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set srams [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]
set sinks {}
foreach pin [concat [all_registers -clock clk_core -clock_pins] $srams] {
  dict set sinks [get_full_name $pin] $pin
}
set arrivals {}
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
    utl::error FLW 80 "no clk_core arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set pad_pin ""
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] == "sg13g2_IOPadIn"} {
    set pad_pin $pin
  }
}
if {$pad_pin == ""} {
  utl::error FLW 84 "no input pad on clk_core"
}
set pad_arrival [get_property $pad_pin arrival_max_rise]
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set insertion [expr {$latest - $pad_arrival}]

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "corner %s: %d sinks, %d of them SRAM clock pins" $corner [llength $arrivals] [llength $srams]]
puts $report [format "insertion delay %.3f ns at %s (limit %.2f)" $insertion $latest_pin $::env(CLOCK_MAX_INSERTION)]
puts $report [format "earliest sink %.3f ns at %s" [expr {$earliest - $pad_arrival}] $earliest_pin]
puts $report [format "skew %.3f ns (limit %.2f)" $skew $::env(CLOCK_MAX_SKEW)]
puts $report [format "arrival at %s %.3f ns, taken off every figure here" [get_full_name $pad_pin] $pad_arrival]
foreach pin $srams {
  puts $report [format "  SRAM %-70s %.3f ns" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $pad_arrival}]]
}
puts $report "earliest sinks:"
foreach item [lrange $arrivals 0 9] {
  puts $report [format "  %.3f %s" [expr {[lindex $item 0] - $pad_arrival}] [lindex $item 1]]
}
puts $report "latest sinks:"
foreach item [lrange $arrivals end-9 end] {
  puts $report [format "  %.3f %s" [expr {[lindex $item 0] - $pad_arrival}] [lindex $item 1]]
}
close $report

set failed 0
if {$insertion > $::env(CLOCK_MAX_INSERTION)} {
  utl::warn FLW 81 [format "%s: insertion delay %.3f ns over %.2f ns" $corner $insertion $::env(CLOCK_MAX_INSERTION)]
  set failed 1
}
if {$skew > $::env(CLOCK_MAX_SKEW)} {
  utl::warn FLW 82 [format "%s: skew %.3f ns over %.2f ns" $corner $skew $::env(CLOCK_MAX_SKEW)]
  set failed 1
}
utl::info FLW 83 [format "%s: insertion delay %.3f ns, skew %.3f ns" $corner $insertion $skew]
exit $failed
