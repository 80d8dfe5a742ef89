# Worst setup or hold slack through each net that the ECO changed, for one mode at one corner, on given
# parasitics. Run on the release 1.0 layout, it gives the same nets' slack before the change.
set corner $::env(SLACKS_CORNER)
set type [expr {$corner eq "slow" ? "max" : "min"}]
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
read_db $::env(SLACKS_ODB)
read_sdc $::env(SLACKS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACKS_SPEF)

set block [ord::get_db_block]
set nets [open $::env(SLACKS_NETS)]
set report [open $::env(SLACKS_OUT) w]
while {[gets $nets line] >= 0} {
  set name [lindex [split $line " "] 0]
  if {[$block findNet $name] == "NULL"} {
    puts $report "$name absent"
    continue
  }
  set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $type] 0]
  if {$path eq ""} {
    puts $report "$name -"
  } else {
    puts $report [format "%s %.3f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
