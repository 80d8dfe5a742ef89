# Constraints of one mode as the timer writes them for the final netlist, with its clocks for the check
source flow/views_read.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_db $::env(LAYOUT_DIR)/final.odb
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
write_sdc -no_timestamp $views/$::env(DESIGN)_$mode.sdc

set clocks [open $views/check/${mode}_clocks.txt w]
foreach clock [all_clocks] {
  puts $clocks "[get_name $clock] [get_property $clock period]"
}
close $clocks
