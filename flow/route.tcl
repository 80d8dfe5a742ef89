# Routing stage with SRAM antenna diodes, global route and its repair, decap, detailed route and fill cells
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
source flow/routed_repair.tcl
set out $::env(LAYOUT_DIR)
read_db $out/3_cts.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
restore_cut_resistances
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]

source flow/macro_antennas.tcl
detailed_placement
global_connect

# Global route, judged before any detailed routing. Without -allow_congestion the router stops on any
# gcell edge that has no free track left, so a route that gets past it has no overflow. Edges over the
# adjusted capacity alone still have tracks and are listed in the congestion report.
global_route -congestion_report_file $out/4_route_congestion.rpt
estimate_parasitics -global_routing
utl::info FLW 91 "global route, before repair:"
source flow/stage_report.tcl
set routed_globally [clock seconds]

# Repairs on the global route reroute the nets they touch at the end of the edit session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold into the SRAMs is repaired to a wider margin than the rest. The constraints give 0.05 ns of hold
# uncertainty, and the extra on the SRAMs' clock pins stays in this session, out of the constraints.
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/extra_modes.tcl

# The BIST mode's setup repair resizes drivers on the SRAMs' BIST pins after the first design repair, and
# can leave them over the SRAMs' slew and load limits.
repair_design
# That design repair buffers the nets still over the fanout limit with small buffers, late paths among them,
# so the main mode's setup and hold are repaired once more after it.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/4_route_congestion.rpt
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
utl::info FLW 92 "global route, after repair:"
source flow/stage_report.tcl
write_db $out/4_groute.odb
set repaired [clock seconds]

# Detailed routing starts only from a global route whose setup is nearly met, because repair on routed
# wires mends tens of picoseconds, not a placement that misses the clock.
if {[worst_slack -max] < -$::env(GROUTE_SETUP_MISS)} {
  utl::error FLW 93 [format "setup misses by %.3f ns at global route, over the %s ns that detailed routing\
 may start from" [expr {-[worst_slack -max]}] $::env(GROUTE_SETUP_MISS)]
}

# Decap takes every gap in the rows that can hold one before the wires go in.
source flow/decap.tcl
global_connect
check_placement

route_in_detail $out/4_route_drc.rpt
set routed [clock seconds]

filler_placement $::env(FILL_CELLS)
global_connect
source flow/check_supplies.tcl
check_placement -verbose

# checks and extraction of the routed stage
check_antennas -report_file $out/4_route_antennas.rpt
check_routed $out/4_route_drc_check.rpt
define_process_corner -ext_model_index 0 X
extract_corners $out/4_route

# Repair of what the extracted wires leave, in rounds while setup misses its routed margin, hold fails or a
# slew or load limit is broken. Metal fill comes later and adds about 4% to the wire capacitance, which the
# routed setup margin leaves room for.
set round 0
while {![routed_timing_met] && $round < $::env(ROUTED_REPAIR_ROUNDS)} {
  incr round
  utl::info FLW 96 "routed timing short of its margins, repair round $round on the routed database"
  source flow/stage_report.tcl
  repair_routed_round $out
  file rename -force $out/drc.rpt $out/4_route_drc.rpt
  check_antennas -report_file $out/4_route_antennas.rpt
  check_routed $out/4_route_drc_check.rpt
  extract_corners $out/4_route
}

write_db $out/4_route.odb
write_def $out/4_route.def
write_verilog $out/4_route.v
source flow/stage_report.tcl
utl::info FLW 40 "run time: global route [expr {$routed_globally - $start}] s, repair and antennas\
 [expr {$repaired - $routed_globally}] s, detailed route [expr {$routed - $repaired}] s,\
 fill, extraction and routed repair [expr {[clock seconds] - $routed}] s"
