# Metal fill over the core and the band of the core ring, out to the inner edges of the pads. The fill
# rules take smaller Metal1 to Metal3 shapes, closer spaced, than the kit's example, which left Metal2 at
# 21% of the die and Metal3 under 25% in 800 um windows over the middle of the core.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [$die xMin]
set south [$die yMin]
set east [$die xMax]
set north [$die yMax]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west {set west [expr {max($west, [$box xMax])}]}
    east {set east [expr {min($east, [$box xMin])}]}
    south {set south [expr {max($south, [$box yMax])}]}
    north {set north [expr {min($north, [$box yMin])}]}
  }
}
proc fill_box {rules x0 y0 x1 y1} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  density_fill -rules $rules -area [list [expr {$x0 / double($um)}] [expr {$y0 / double($um)}] \
    [expr {$x1 / double($um)}] [expr {$y1 / double($um)}]]
}
set margin [expr {2 * $um}]
fill_box $::env(FILL_RULES) [expr {$west + $margin}] [expr {$south + $margin}] [expr {$east - $margin}] \
  [expr {$north - $margin}]

# Metal2 alone also fills the ring of pads out to the seal ring, whose pad and bond pad obstructions keep
# it off their metal. The other layers are dense enough without it. Obstructions of our own, taken out
# again once filled, keep it the exit length of Pad.fR away from the bond pads.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set pad_clearance [expr {round($::env(BOND_PAD_CLEARANCE) * $um)}]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "bondpad_70x70"} {
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $metal2 \
      [expr {[$box xMin] - $pad_clearance}] [expr {[$box yMin] - $pad_clearance}] \
      [expr {[$box xMax] + $pad_clearance}] [expr {[$box yMax] + $pad_clearance}]]
  }
}
set seal [expr {round($::env(SEAL_CLEARANCE) * $um)}]
set die_west [expr {[$die xMin] + $seal}]
set die_south [expr {[$die yMin] + $seal}]
set die_east [expr {[$die xMax] - $seal}]
set die_north [expr {[$die yMax] - $seal}]
fill_box $::env(RING_FILL_RULES) $die_west $die_south $die_east [expr {$south - $margin}]
fill_box $::env(RING_FILL_RULES) $die_west [expr {$north + $margin}] $die_east $die_north
fill_box $::env(RING_FILL_RULES) $die_west $south [expr {$west - $margin}] $north
fill_box $::env(RING_FILL_RULES) [expr {$east + $margin}] $south $die_east $north
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
