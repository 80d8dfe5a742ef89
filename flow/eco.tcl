# ECO stage on the routed and filled layout: repair of what its extracted timing and limits leave, with the
# metal fill taken out and laid again around the changes, and the hand-off views
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
source flow/routed_repair.tcl
set out $::env(LAYOUT_DIR)
read_db $out/5_fill.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
restore_cut_resistances
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
read_spef -corner slow $out/5_fill_slow.spef
read_spef -corner fast $out/5_fill_fast.spef
set start [clock seconds]

set round 0
while {![routed_timing_met] && $round < $::env(ECO_ROUNDS)} {
  incr round
  utl::info FLW 98 "filled layout short of its margins, ECO round $round"
  source flow/stage_report.tcl
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  repair_routed_round $out
  file rename -force $out/drc.rpt $out/final_route_drc.rpt
  source flow/metal_fill.tcl
  extract_corners $out/final
}
if {$round == 0} {
  extract_corners $out/final
}
set repaired [clock seconds]

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# checks and figures on the final layout
check_antennas -report_file $out/final_antennas.rpt
check_routed $out/final_drc.rpt
source flow/stage_report.tcl
utl::info FLW 40 "run time: $round ECO rounds [expr {$repaired - $start}] s, views and figures\
 [expr {[clock seconds] - $repaired}] s"
