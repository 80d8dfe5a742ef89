# Straps from each core supply pad's inner rail to its own line of the core ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {5 * $um}]
set widest [expr {30 * $um}]
set narrowest [expr {10 * $um}]
set landing [expr {10 * $um}]

# a box given by depth (toward the core) and position along the side
proc side_box {side d0 d1 a0 a1} {
  set d [lsort -integer [list $d0 $d1]]
  set a [lsort -integer [list $a0 $a1]]
  if {$side == "north" || $side == "south"} {
    return [list [lindex $a 0] [lindex $d 0] [lindex $a 1] [lindex $d 1]]
  }
  return [list [lindex $d 0] [lindex $a 0] [lindex $d 1] [lindex $a 1]]
}

proc depth_range {side rect} {
  if {$side == "north" || $side == "south"} {
    return [list [$rect yMin] [$rect yMax]]
  }
  return [list [$rect xMin] [$rect xMax]]
}

proc along_range {side rect} {
  if {$side == "north" || $side == "south"} {
    return [list [$rect xMin] [$rect xMax]]
  }
  return [list [$rect yMin] [$rect yMax]]
}

# TopVia2 array that fills a box, one via master for each size
proc top_via {width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via != "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_w [expr {$width / 2}]
  set half_h [expr {$height / 2}]
  odb::dbBox_create $via [$tech findLayer TopMetal1] -$half_w -$half_h $half_w $half_h
  odb::dbBox_create $via [$tech findLayer TopMetal2] -$half_w -$half_h $half_w $half_h
  set cut_layer [$tech findLayer TopVia2]
  set cut 900
  set pitch 1960
  set enclosure 550
  set columns [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
  set x0 [expr {-(($columns - 1) * $pitch + $cut) / 2}]
  set y0 [expr {-(($rows - 1) * $pitch + $cut) / 2}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + $i * $pitch}]
      set y [expr {$y0 + $j * $pitch}]
      odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
    }
  }
  return $via
}

proc add_via {swire box} {
  lassign $box x0 y0 x1 y1
  set via [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] IOWIRE
}

set pad_nets {sg13g2_IOPadVdd {vdd VDD} sg13g2_IOPadVss {vss VSS}}
set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_nets $master]} {
    continue
  }
  lassign [dict get $pad_nets $master] pin_name net_name
  set net [$block findNet $net_name]
  set box [$inst getBBox]

  # side by the nearest die edge, the pad's inner edge, and the sign of the direction toward the core
  set die [$block getDieArea]
  set gaps [list [expr {[$die yMax] - [$box yMax]}] north [expr {[$box yMin] - [$die yMin]}] south \
    [expr {[$die xMax] - [$box xMax]}] east [expr {[$box xMin] - [$die xMin]}] west]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    north {lassign [list [$box yMin] -1 TopMetal2 TopMetal1] edge inward ring_layer cross_layer}
    south {lassign [list [$box yMax] 1 TopMetal2 TopMetal1] edge inward ring_layer cross_layer}
    east {lassign [list [$box xMin] -1 TopMetal1 TopMetal2] edge inward ring_layer cross_layer}
    west {lassign [list [$box xMax] 1 TopMetal1 TopMetal2] edge inward ring_layer cross_layer}
  }

  # The pin shape nearest the core whose way to the pad's inner edge crosses no other pin on its layer.
  set other_shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] != $pin_name} {
      foreach shape [$iterm getGeometries] {
        lappend other_shapes $shape
      }
    }
  }
  set pin_shape {}
  set best_depth ""
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    set layer_name [$layer getName]
    if {$layer_name != "TopMetal1" && $layer_name != "TopMetal2"} {
      continue
    }
    lassign [depth_range $side $rect] d0 d1
    set inner [expr {$inward > 0 ? $d1 : $d0}]
    set outer [expr {$inward > 0 ? $d0 : $d1}]
    lassign [along_range $side $rect] a0 a1
    set blocked 0
    foreach other $other_shapes {
      lassign $other other_layer other_rect
      if {[$other_layer getName] != $layer_name} {
        continue
      }
      lassign [depth_range $side $other_rect] o0 o1
      lassign [along_range $side $other_rect] b0 b1
      set between [expr {$inward > 0 ? ($o1 > $inner && $o0 < $edge) : ($o0 < $inner && $o1 > $edge)}]
      if {$between && $b1 > $a0 && $b0 < $a1} {
        set blocked 1
      }
    }
    if {!$blocked && ($best_depth == "" || $inward * ($inner - $best_depth) > 0)} {
      set best_depth $inner
      set pin_shape [list $layer_name $outer $a0 $a1]
    }
  }
  if {$pin_shape == {}} {
    utl::error FLW 20 "[$inst getName] has no $pin_name pin that faces the core on a top metal"
  }
  lassign $pin_shape pin_layer pin_outer pin_a0 pin_a1

  # ring lines of both nets on this side, and which of them is nearer the pad
  set lines {}
  foreach ring_net {VDD VSS} {
    foreach swire [[$block findNet $ring_net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] != "RING" || [[$sbox getTechLayer] getName] != $ring_layer} {
          continue
        }
        lassign [depth_range $side $sbox] d0 d1
        lassign [along_range $side $sbox] a0 a1
        if {$a1 - $a0 < $d1 - $d0} {
          continue
        }
        set distance [expr {$inward * (($d0 + $d1) / 2 - $edge)}]
        if {![dict exists $lines $ring_net] || $distance < [lindex [dict get $lines $ring_net] 0]} {
          dict set lines $ring_net [list $distance $d0 $d1 $a0 $a1]
        }
      }
    }
  }
  lassign [dict get $lines $net_name] target_distance target_d0 target_d1 line_a0 line_a1
  set pin_a0 [expr {max($pin_a0, $line_a0 + $clearance)}]
  set pin_a1 [expr {min($pin_a1, $line_a1 - $clearance)}]
  set other_net [expr {$net_name == "VDD" ? "VSS" : "VDD"}]
  lassign [dict get $lines $other_net] other_distance other_d0 other_d1
  set target_outer [expr {$target_distance < $other_distance}]
  set target_far [expr {$inward > 0 ? $target_d1 : $target_d0}]
  set outer_near [expr {$target_outer ? ($inward > 0 ? $target_d0 : $target_d1) : ($inward > 0 ? $other_d0 : $other_d1)}]
  set middle [expr {($edge + $outer_near) / 2}]

  # The strap takes the widest stretch along the pin that keeps clear of the other wires on its layer.
  set direct [expr {$pin_layer == $cross_layer || $target_outer}]
  set window_start [expr {$direct ? $edge : $middle - $inward * $landing / 2}]
  set free_layer [expr {$direct ? $pin_layer : $cross_layer}]
  set blocked {}
  foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] == "RING" || [[$sbox getTechLayer] getName] != $free_layer} {
        continue
      }
      lassign [depth_range $side $sbox] d0 d1
      if {$d1 > [expr {min($window_start, $target_far)}] && $d0 < [expr {max($window_start, $target_far)}]} {
        lassign [along_range $side $sbox] a0 a1
        lappend blocked [list [expr {$a0 - $clearance}] [expr {$a1 + $clearance}]]
      }
    }
  }
  set start $pin_a0
  set best {0 0}
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $pin_a1 $pin_a1]]] {
    lassign $span b0 b1
    set stop [expr {min($b0, $pin_a1)}]
    if {$stop - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $stop]
    }
    set start [expr {max($start, $b1)}]
  }
  lassign $best free0 free1
  set width [expr {min($widest, $free1 - $free0) / 20 * 20}]
  if {$width < $narrowest} {
    utl::error FLW 21 "no room for a strap from [$inst getName] to the $net_name ring"
  }
  set a0 [expr {($free0 + $free1 - $width) / 2 / 10 * 10}]
  set a1 [expr {$a0 + $width}]

  set swire [odb::dbSWire_create $net ROUTED]
  if {$pin_layer == $ring_layer && $target_outer} {
    # one layer all the way, with no other ring line in between
    odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}[side_box $side $pin_outer $target_far $a0 $a1] IOWIRE
  } elseif {$pin_layer == $cross_layer} {
    odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}[side_box $side $pin_outer $target_far $a0 $a1] IOWIRE
    add_via $swire [side_box $side $target_d0 $target_d1 $a0 $a1]
  } else {
    set land0 [expr {$middle - $inward * $landing / 2}]
    set land1 [expr {$middle + $inward * $landing / 2}]
    odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}[side_box $side $pin_outer $land1 $a0 $a1] IOWIRE
    add_via $swire [side_box $side $land0 $land1 $a0 $a1]
    odb::dbSBox_create $swire [$tech findLayer $cross_layer] {*}[side_box $side $land0 $target_far $a0 $a1] IOWIRE
    add_via $swire [side_box $side $target_d0 $target_d1 $a0 $a1]
  }
  incr joined
}
utl::info FLW 22 "ring joined to $joined core supply pads"
