# The ECO layout with its new wires: metal fill cleared where they lie and laid again on Metal1 to Metal3,
# then parasitics at both corners, timing of the changed nets, and the router's antenna and DRC checks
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
# wires in the first place, and the new fill keeps it too.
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
# Tiles of 20 um that a new wire or a cleared fill shape touches are the windows that the ECO fills
# again, and each row's run of tiles is filled as one area.
set tile [expr {20 * $um}]
set tiles {}
proc add_tiles {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::tile}]} {$i <= $x1 / $::tile} {incr i} {
    for {set j [expr {$y0 / $::tile}]} {$j <= $y1 / $::tile} {incr j} {
      dict set ::tiles "$j $i" 1
    }
  }
}
foreach box $boxes {
  lassign $box layer x0 y0 x1 y1
  add_tiles $x0 $y0 $x1 $y1
}
set by_layer {}
dict for {fill layer} $cleared {
  dict incr by_layer $layer
  set rect [$fill getRect]
  add_tiles [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  odb::dbFill_destroy $fill
}
utl::info ECO 30 "[llength $boxes] new wire and via shapes, fill shapes cleared: [expr {[dict size $by_layer] ? $by_layer : 0}]"

set windows {}
set row ""
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key j i
  if {$row ne "" && [lindex $row 0] == $j && [lindex $row 2] == $i - 1} {
    lset row 2 $i
  } else {
    if {$row ne ""} {
      lappend windows $row
    }
    set row [list $j $i $i]
  }
}
lappend windows $row
proc fill_key {fill} {
  set rect [$fill getRect]
  return "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
set old_fill {}
foreach fill [$block getFills] {
  dict set old_fill [fill_key $fill] 1
}
set window_file [open $out/eco_fill_windows.txt w]
foreach window $windows {
  lassign $window j first last
  set x0 [expr {$first * $tile}]
  set y0 [expr {$j * $tile}]
  set x1 [expr {($last + 1) * $tile}]
  set y1 [expr {($j + 1) * $tile}]
  puts $window_file "$x0 $y0 $x1 $y1"
  density_fill -rules $::env(ECO_FILL_RULES) -area [list [expr {$x0 / double($um)}] [expr {$y0 / double($um)}] \
    [expr {$x1 / double($um)}] [expr {$y1 / double($um)}]]
}
close $window_file
set new_fill [open $out/eco_fill_new.txt w]
set added {}
foreach fill [$block getFills] {
  set key [fill_key $fill]
  if {[dict exists $old_fill $key]} {
    continue
  }
  set layer [lindex $key 0]
  if {$layer ni {Metal1 Metal2 Metal3}} {
    utl::error ECO 33 "new fill on $layer"
  }
  dict incr added $layer
  puts $new_fill $key
}
close $new_fill
utl::info ECO 34 "[llength $windows] windows of [dict size $tiles] tiles filled again: [expr {[dict size $added] ? $added : 0}]"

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
