# Picture of the ECO region: the changed nets' wires and the cells that they join, with every other net's
# wire, every other standard cell and the fill taken out of this copy
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# The fill would cover the wires, so this copy goes without it.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# the changed nets, and the box around the spare cells and the registers that they join
set list [open $::env(IMAGE_NETS)]
set names {}
while {[gets $list line] >= 0} {
  lappend names [lindex [split $line " "] 0]
}
close $list
set x0 ""
foreach name $names {
  set net [$block findNet $name]
  if {[string match spare_*_low_* $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]] && ![string match *_DFF* [$inst getName]]} {
      continue
    }
    if {[string match reset_tree_* $name]} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact $names [$net getName]] < 0 && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Only the cells that the ECO connects are drawn, so that its wires stand out.
set kept {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set margin [expr {20 * $um}]
set area [list [expr {($x0 - $margin) / double($um)}] [expr {($y0 - $margin) / double($um)}] \
  [expr {($x1 + $margin) / double($um)}] [expr {($y1 + $margin) / double($um)}]]
puts "image area (um): $area"
save_image -area $area -width 900 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/names false} $::env(IMAGE_PNG)
