# Placement stage with scan chains, timing-driven global placement, design repair and legal placement
source flow/read_libraries.tcl
set out $::env(LAYOUT_DIR)
read_db $out/1_floorplan.odb
read_sdc $::env(SDC)

# Before the tree the forwarded clock is ideal, while in the chip its edge comes out through its divider
# flop and a 16 mA pad into the board load, like the data. That path's delay at the slow corner, 0.3 ns
# clock to output and 3.6 ns of pad, stands in as its latency until the tree is built.
set_clock_latency -source 3.9 [get_clocks clk_out]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set start [clock seconds]

# first placement, which orders the chains
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
source flow/scan_enable.tcl
set stitched [clock seconds]

global_placement -incremental -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
set placed [clock seconds]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
set repaired [clock seconds]

# every supply pin on its net, new cells too
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  utl::error FLW 41 "[llength $floating] supply pins on no net, such as [lindex $floating 0]"
}

write_db $out/2_place.odb
write_def $out/2_place.def
# bond pads are layout only, so the netlist for equivalence leaves them out
write_verilog -remove_cells {bondpad_70x70} $out/2_place.v

# Endpoints that the timer lists as unconstrained, less those that a path delay bounds and the ports that
# carry a clock. What is left is untimed.
check_setup -verbose -unconstrained_endpoints > $out/2_place_check_setup.rpt
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set untimed {}
set listing 0
set report [open $out/2_place_check_setup.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [get_ports -quiet $name]
    if {$endpoint == ""} {
      set endpoint [get_pins -quiet $name]
    }
    if {$name ni $clock_sources && [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
      lappend untimed $name
    }
  } else {
    set listing 0
  }
}
close $report
set report [open $out/2_place_untimed.rpt w]
foreach name $untimed {
  puts $report $name
}
close $report
utl::info FLW 42 "[llength $untimed] untimed endpoints"

# figures of the stage
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max -digits 3
report_tns -max -digits 3
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  dict lappend failing $clock $slack
}
dict for {clock slacks} $failing {
  utl::info FLW 43 [format "%s: %d failing endpoints, worst %.3f ns, total %.3f ns" $clock [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
global_route -allow_congestion -congestion_report_file $out/2_place_congestion.rpt
utl::info FLW 40 "run time: first placement and scan [expr {$stitched - $start}] s,\
 timing-driven placement [expr {$placed - $stitched}] s, repair and legalization [expr {$repaired - $placed}] s,\
 global route [expr {[clock seconds] - $repaired}] s"
