# Global route of the clock tree stage's database, to judge a floorplan before detailed routing
source flow/read_corners.tcl
set out $::env(LAYOUT_DIR)
read_db $out/3_cts.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/macro_antennas.tcl
detailed_placement
global_connect

# With congestion allowed the route always ends, and the overflow is counted from its report.
global_route -allow_congestion -congestion_report_file $out/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/stage_report.tcl
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/groute/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/groute/setup_paths.rpt
write_def $out/groute/groute.def
