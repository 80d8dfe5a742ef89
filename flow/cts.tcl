# Clock tree stage with lockup latches, reset trees, spare cells, clock trees and timing repair on them
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
set out $::env(LAYOUT_DIR)
read_db $out/2_place.odb
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]

source flow/scan_lockup.tcl
source flow/reset_tree.tcl
source flow/spares.tcl
detailed_placement

# Clock trees. IHP's Liberty limits every pin to a fanout of 8, and the tree is held to it as well.
build_clock_trees -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
foreach inst $spare_flops {
  set_dont_touch [get_cells [$inst getName]]
}
set built [clock seconds]

# The constraints are read again on the built tree, so that port budgets see the clock's latency.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set repaired_setup [clock seconds]

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold into the SRAMs is repaired to a wider margin than the rest. The constraints give 0.05 ns of hold
# uncertainty, and the extra on the SRAMs' clock pins stays in this session, out of the constraints.
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/extra_modes.tcl
detailed_placement
set repaired_hold [clock seconds]
check_placement -verbose
global_connect
source flow/check_supplies.tcl

write_db $out/3_cts.odb
write_def $out/3_cts.def
write_verilog $out/3_cts.v

# figures of the stage
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/stage_report.tcl
utl::info FLW 40 "run time: latches, spares and tree [expr {$built - $start}] s,\
 setup repair [expr {$repaired_setup - $built}] s, hold repair [expr {$repaired_hold - $repaired_setup}] s"
