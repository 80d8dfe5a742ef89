# Spare-cell groups for metal-only changes, spread so that every flop has one near
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(LAYOUT_DIR)
set um [$block getDbUnitsPerMicron]

# flops, macros, rows and cell area for the plan
set flops {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($um)}] \
      [expr {[$box yMin] / double($um)}] [expr {[$box xMax] / double($um)}] [expr {[$box yMax] / double($um)}]]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $um / $um}]
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      lappend flops [format {[%.2f, %.2f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($um)}] \
    [expr {[$box yMin] / double($um)}] [expr {[$box xMax] / double($um)}] [expr {[$box yMax] / double($um)}]]
}
set masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  lappend masters [format {"%s": %.4f} $name [expr {[$master getWidth] * double([$master getHeight]) / $um / $um}]]
}
set settings [format {"cell_area": %.2f, "share": %s, "reach": %s, "masters": {%s}} \
  $cell_area $::env(SPARE_SHARE) $::env(SPARE_REACH) [join $masters ", "]]
set places [format {"flops": [%s], "macros": [%s], "rows": [%s]} \
  [join $flops ", "] [join $macros ", "] [join $rows ", "]]
set needs [open $out/spares_needs.json w]
puts $needs "\{$settings, $places\}"
close $needs
puts [exec $::env(PYTHON) flow/spares.py $out/spares_needs.json $out/spares_plan.tcl]
source $out/spares_plan.tcl

# Each group takes its cells from the plan, with every input on a tie-low cell. A tie cell drives eight
# inputs at most, the library's fanout limit. The spare flops hang on the core clock, so that the clock
# tree reaches them and no register stands unclocked.
set tie_master [$db findMaster sg13g2_tielo]
set clock_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set spare_insts {}
set spare_flops {}
foreach group $spare_groups {
  lassign $group index x y cells
  set tie_net NULL
  set tie_loads 8
  set ties 0
  foreach name $cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${index}_[llength $spare_insts]"]
    lappend spare_insts $inst
    $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] == "CLK"} {
        [$inst findITerm [$mterm getName]] connect $clock_net
        lappend spare_flops $inst
        continue
      }
      if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} {
        continue
      }
      if {$tie_loads == 8} {
        set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$ties"]
        set tie_net [odb::dbNet_create $block "spare_${index}_low_$ties"]
        [$tie findITerm L_LO] connect $tie_net
        $tie setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
        $tie setPlacementStatus PLACED
        lappend spare_insts $tie
        set tie_loads 0
        incr ties
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
      incr tie_loads
    }
  }
}
# The tree builder must be free to move a flop, so the spare flops are kept only once the tree stands.
foreach inst $spare_insts {
  if {$inst ni $spare_flops} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::info FLW 70 "[llength $spare_groups] spare groups, [llength $spare_insts] cells with their ties"
