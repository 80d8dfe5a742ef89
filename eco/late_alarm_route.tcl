# Routing of the changed nets in a scratch copy of the edited layout. The router would also move the
# wires of neighbouring nets, so every other net becomes special, with its wires as fixed shapes, and only
# the changed nets are left to route, on Metal1 to Metal3. The fill goes in this copy, where the router
# does not see it, and the finishing stage clears it only where the new wires lie.
source $::env(LAYOUT_HOOKS)
set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $out/edit.def
set block [ord::get_db_block]

# changed nets
set changed {}
set branches {}
set list [open $out/eco_nets.txt]
while {[gets $list line] >= 0} {
  set fields [split $line " "]
  set new_pins [lrange $fields 3 end]
  if {[lindex $fields 1] ni {tapped cut}} {
    dict set changed [lindex $fields 0] 1
  } elseif {[llength $new_pins] > 0} {
    dict set changed [lindex $fields 0] 1
    dict set branches [lindex $fields 0] $new_pins
  }
}
close $list

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# A net that only gains loads, or that was cut from a lost pin, keeps its wires. Its new pins form a branch net of their own, which is
# routed to a pin placed on the old wire's Metal2 or Metal3 segment nearest to them, taken from those that
# lie on a track in the layer's own direction. The old wires go
# with the branch as fixed shapes, so that the router takes them as its own net's.
proc copy_shape {owner shape} {
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape getVia]
    }
    odb::dbSBox_create $owner $via $x $y NONE
  } else {
    odb::dbSBox_create $owner [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
  }
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set shape [odb::dbShape]
set um [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridPatternX 0] x_origin count x_pitch
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridPatternY 0] y_origin count y_pitch
set branch_of {}
set index 0
dict for {name new_pins} $branches {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco1_branch_$index]
  $branch setSigType SIGNAL
  dict set branch_of [$branch getName] $name
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {inst pin} $new_pins {
    set iterm [[$block findInst $inst] findITerm $pin]
    lassign [centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
    $iterm disconnect
    $iterm connect $branch
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  # old wires as the branch's fixed shapes, and the nearest segment for its pin
  set swire [odb::dbSWire_create $branch ROUTED]
  set segment {}
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    copy_shape $swire $shape
    if {[$shape isVia]} {
      continue
    }
    set layer_name [[$shape getTechLayer] getName]
    set along_x [expr {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]}]
    if {$layer_name eq "Metal2" && !$along_x} {
      set off_track [expr {(([$shape xMin] + [$shape xMax]) / 2 - $x_origin) % $x_pitch}]
    } elseif {$layer_name eq "Metal3" && $along_x} {
      set off_track [expr {(([$shape yMin] + [$shape yMax]) / 2 - $y_origin) % $y_pitch}]
    } else {
      continue
    }
    if {$off_track != 0 || max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < 2 * $um} {
      continue
    }
    set px [expr {min(max($x, [$shape xMin]), [$shape xMax])}]
    set py [expr {min(max($y, [$shape yMin]), [$shape yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$segment eq {} || $distance < [lindex $segment 0]} {
      set half [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / 2}]
      set px [expr {min(max($px, [$shape xMin] + $half), [$shape xMax] - $half)}]
      set py [expr {min(max($py, [$shape yMin] + $half), [$shape yMax] - $half)}]
      set segment [list $distance [$shape getTechLayer] [expr {$px - $half}] [expr {$py - $half}] \
        [expr {$px + $half}] [expr {$py + $half}]]
    }
  }
  if {$segment eq {}} {
    utl::error ECO 21 "$name has no wire on Metal2 or Metal3 to branch from"
  }
  lassign $segment distance layer x0 y0 x1 y1
  set bterm [odb::dbBTerm_create $branch eco1_branch_pin_$index]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  dict unset changed $name
  dict set changed [$branch getName] 1
  incr index
}
set branch_list [open $out/eco_branches.txt w]
dict for {branch name} $branch_of {
  puts $branch_list "$branch $name"
}
close $branch_list

# held nets as special wires
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      copy_shape $swire $shape
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info ECO 20 "$held nets held as $shapes special shapes, [dict size $changed] nets to route"

set_routing_layers -signal Metal1-Metal3
global_route -congestion_report_file $out/route_congestion.rpt -verbose
route_in_detail $out/route_drc.rpt

# Antennas on the new wires are mended with bridges alone, since no diode may be added, and the router
# then clears what the bridges leave.
if {[check_antennas] > 0} {
  repair_antennas $::env(DIODE_CELL) -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  route_in_detail $out/route_drc.rpt
}
if {[check_antennas -report_file $out/route_antennas.rpt] > 0} {
  utl::error ECO 22 "antenna violations left on the new wires, see $out/route_antennas.rpt"
}

# metal of the new wires, vias included, for the fill to clear
set boxes [open $out/eco_wires.txt w]
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire == "NULL"} {
    continue
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      puts $boxes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] == "ROUTING"} {
        puts $boxes "[$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}]\
 [expr {$y + [$box yMax]}]"
      }
    }
  }
}
close $boxes

# The held nets' shapes go again before the DEF is written, since only the changed nets' wires are taken
# from it, and some of those shapes are patches that a special wire can't describe.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    $net destroySWires
  }
}
write_def $out/route.def
