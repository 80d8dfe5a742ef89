# Fill stage: metal fill in the database, and timing on the filled and extracted layout
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
set out $::env(LAYOUT_DIR)
read_db $out/4_route.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
restore_cut_resistances
set start [clock seconds]

source flow/metal_fill.tcl
set filled [clock seconds]

write_db $out/5_fill.odb

# checks and figures on the filled layout
check_antennas -report_file $out/5_fill_antennas.rpt
check_routed $out/5_fill_drc.rpt
define_process_corner -ext_model_index 0 X
extract_corners $out/5_fill
source flow/stage_report.tcl
utl::info FLW 40 "run time: fill [expr {$filled - $start}] s, checks and figures [expr {[clock seconds] - $filled}] s"
