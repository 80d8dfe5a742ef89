# The ECO layout with its new wires: metal fill cleared where they lie, then parasitics at both corners,
# timing of the changed nets, and the router's antenna and DRC checks
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
set out $::env(ECO_DIR)
read_def $out/spliced.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]

# changed nets, and the metal of the new wires from the routing stage
set changed {}
set list [open $out/eco_nets.txt]
while {[gets $list line] >= 0} {
  dict set changed [lindex [split $line " "] 0] 1
}
close $list
set boxes {}
set list [open $out/eco_wires.txt]
while {[gets $list line] >= 0} {
  lappend boxes $line
}
close $list

# Fill within twice a layer's spacing of a new wire goes. The fill rules keep fill that far from signal
# wires in the first place.
set bin [expr {10 * $um}]
set bins {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  for {set i [expr {[$rect xMin] / $bin}]} {$i <= [$rect xMax] / $bin} {incr i} {
    for {set j [expr {[$rect yMin] / $bin}]} {$j <= [$rect yMax] / $bin} {incr j} {
      dict lappend bins "$layer $i $j" $fill
    }
  }
}
set cleared {}
foreach box $boxes {
  lassign $box layer x0 y0 x1 y1
  set margin [expr {2 * [[$tech findLayer $layer] getSpacing]}]
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins "$layer $i $j"]} {
        continue
      }
      foreach fill [dict get $bins "$layer $i $j"] {
        set rect [$fill getRect]
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
          dict set cleared $fill $layer
        }
      }
    }
  }
}
set by_layer {}
dict for {fill layer} $cleared {
  dict incr by_layer $layer
  odb::dbFill_destroy $fill
}
utl::info ECO 30 "[llength $boxes] new wire and via shapes, fill shapes cleared: [expr {[dict size $by_layer] ? $by_layer : 0}]"

# parasitics and timing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
define_process_corner -ext_model_index 0 X
extract_corners $out/final
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

set report [open $out/eco_timing.txt w]
puts $report "# changed net, worst setup slack at the slow corner, worst hold slack at the fast corner (ns)"
dict for {name flag} $changed {
  set net [get_nets -quiet $name]
  if {$net == "" || [llength [$block findNet $name]] == 0 || [llength [[$block findNet $name] getITerms]] < 2} {
    continue
  }
  set setup ""
  set hold ""
  set path [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0]
  if {$path ne ""} {
    set setup [get_property $path slack]
  }
  set path [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0]
  if {$path ne ""} {
    set hold [get_property $path slack]
  }
  puts $report [format "%s %s %s" $name [expr {$setup eq "" ? "-" : [format %.3f $setup]}] \
    [expr {$hold eq "" ? "-" : [format %.3f $hold]}]]
}
close $report
utl::info ECO 31 [format "worst setup %.3f ns (slow), worst hold %.3f ns (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

if {[check_antennas -report_file $out/final_antennas.rpt] > 0} {
  utl::error ECO 32 "antenna violations in the ECO layout, see $out/final_antennas.rpt"
}
check_routed $out/final_drc.rpt
source flow/stage_report.tcl
