# Reset distribution rebuilt as buffer trees by location. Repair during placement strings the reset nets
# into chains of forty buffers and more, which miss the one-period bound from rst_n once the wires are
# extracted.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(RESET_TREE_ROOT_BUFFER)]
set fanout 8

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# root driver of each reset pin, behind plain buffers
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin == "NULL" || [$pin getNet] == "NULL" || [string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set driver [reset_driver [$pin getNet]]
  while {$driver != "NULL" && [is_buffer [$driver getInst]]} {
    set driver [reset_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver != "NULL"} {
    dict set roots [[$driver getNet] getName] $driver
  }
}

set built 0
set tree_cells {}
set tree_nets {}
dict for {root_name driver} $roots {
  set root [$driver getNet]

  # loads behind the old buffers, which go
  set sinks {}
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$iterm getMTerm] getName] == "A"} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] <= 4 * $fanout} {
    continue
  }
  foreach buffer $old_buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net != "NULL" && $net != $root} {
      odb::dbNet_destroy $net
    }
  }

  # Each level orders its sinks along rows, east and west in turn, and gives every run of eight a buffer
  # at their centre, until the root drives eight loads.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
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
      set name "reset_tree_${built}_${level}_[expr {$first / $fanout}]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      # the net takes a name of its own, since a netlist reader refuses a cell and a net of one name
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item row along x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      lappend tree_cells $name
      lappend tree_nets "${name}_out"
      incr buffers
    }
    set sinks $next
    incr level
  }

  # A strong buffer beside the root gate drives the top of the tree, so that the gate itself sees one
  # short wire and stays free for repair.
  set name "reset_tree_${built}_top"
  set top [odb::dbInst_create $block $root_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$top findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$top findITerm A] connect $root
  lassign [[$driver getInst] getLocation] x y
  $top setLocation $x $y
  $top setPlacementStatus PLACED
  lappend tree_cells $name
  lappend tree_nets "${name}_out"
  utl::info FLW 55 "reset tree on $root_name: [llength $old_buffers] old buffers out, [expr {$buffers + 1}] in\
 [expr {$level + 1}] levels"
  incr built
}

# Later repairs would take the trees apart and string them into chains again, so they keep their hands off.
foreach name $tree_cells {
  set_dont_touch [get_cells $name]
}
foreach name $tree_nets {
  set_dont_touch [get_nets $name]
}
