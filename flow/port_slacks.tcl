# Worst setup and hold slack of the paths from each input port and to each output port, for one mode at one
# corner, on given parasitics
set corner $::env(PORTS_CORNER)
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
read_db $::env(PORTS_ODB)
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)

proc worst_slack {direction port type} {
  set worst ""
  foreach path [find_timing_paths $direction $port -path_delay $type -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format "%.3f" $worst]
}

set report [open $::env(PORTS_OUT) w]
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  puts $report "$port input [worst_slack -from [get_ports $port] max] [worst_slack -from [get_ports $port] min]"
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  puts $report "$port output [worst_slack -to [get_ports $port] max] [worst_slack -to [get_ports $port] min]"
}
close $report
