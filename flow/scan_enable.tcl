# Buffer tree on scan_en, built by location after the first placement
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8
set root [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Each level orders its sinks along rows, east and west in turn, and gives every run of eight a buffer at
# their centre, until the pad's own net is down to eight loads.
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set row_height [expr {max(10000, int(sqrt($core_area * $fanout / [llength $sinks])))}]
  set keyed {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set next {}
  for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
    set group [lrange $keyed $first [expr {$first + $fanout - 1}]]
    set name "scan_en_buffer_${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_[expr {$first / $fanout}]"]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item row along x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set sinks $next
  incr level
}
utl::info FLW 34 "scan_en tree: $buffers buffers in $level levels"
