# Decap in every row gap wide enough for one, widest cell first. The gaps narrower than the smallest decap
# are left to the filler cells after routing.
set block [ord::get_db_block]
set db [ord::get_db]
set masters {}
foreach name $::env(DECAP_CELLS) {
  lappend masters [$db findMaster $name]
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

# occupied spans on each row line
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] == "NONE"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}

set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taken {}
  if {[dict exists $spans $y]} {
    set taken [lsort -integer -index 0 [dict get $spans $y]]
  }
  lappend taken [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $taken {
    lassign $span x0 x1
    if {$x1 <= $x || $x0 < [$box xMin]} {
      set x [expr {max($x, $x1)}]
      continue
    }
    set gap_end [expr {min($x0, [$box xMax])}]
    foreach master $masters {
      set width [$master getWidth]
      while {$x + $width <= $gap_end} {
        set inst [odb::dbInst_create $block $master "DECAP_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr count
      }
    }
    set x [expr {max($x, $x1)}]
  }
}
utl::info FLW 95 "$count decap cells in the row gaps"
