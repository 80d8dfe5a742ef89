# Late-drop alarm on the release 1.0 layout: the logic of the RTL change, built from the spare cells that
# the layout already holds. No cell is added, removed, moved or resized. Spare inputs leave their tie
# cells, and every net whose pins change loses its wires, which the ECO's routing stage lays again.
set out $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# registers by their RTL name
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set flops $register $inst
  }
}
proc flop {register} {
  if {![dict exists $::flops $register]} {
    utl::error ECO 1 "register $register not found"
  }
  return [dict get $::flops $register]
}
proc q_net {register} {
  return [[[flop $register] findITerm Q] getNet]
}

# Signals that the change reads, each a register output
set signals {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set signals late_event_$lane [q_net "u_core.g_lane_order\[$lane\].u_hit_sorter.evt_late_q"]
  dict set signals write_data_[expr {4 + $lane}] [q_net "u_core.u_spi_target.reg_wdata\[[expr {4 + $lane}]\]"]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set signals address_$bit [q_net "u_core.u_spi_target.reg_addr\[$bit\]"]
}
dict set signals write [q_net u_core.u_spi_target.reg_wr]
dict set signals read [q_net u_core.u_spi_target.reg_rd]

# The registers whose next state changes keep their cells. Each D pin moves to a new net, and its old
# net, the release 1.0 next state, becomes an input of the new logic.
set sinks {}
foreach {signal register} {
  read_data_4 u_core.u_reg_file.reg_rdata[4]
  read_data_5 u_core.u_reg_file.reg_rdata[5]
  read_data_6 u_core.u_reg_file.reg_rdata[6]
  read_data_7 u_core.u_reg_file.reg_rdata[7]
  read_data_16 u_core.u_reg_file.reg_rdata[16]
  alarm_core u_core.alarm_core
} {
  set pin [[flop $register] findITerm D]
  dict set signals ${signal}_old [$pin getNet]
  dict set sinks ${signal}_next $pin
}

# The stale alarm's reset tree drives the new bits. Every net of that tree drives eight loads, the
# library's fanout limit, so an inverter pair takes the reset from the tree net nearest to the stale bits
# that has a load to spare.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match reset_tree_* [[$iterm getInst] getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] != "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}
set stale [flop "u_core.u_reg_file.alarm\[0\]"]
set tree_root [[$stale findITerm RESET_B] getNet]
while {1} {
  set driver [$tree_root getFirstOutput]
  if {$driver == "NULL" || ![string match reset_tree_* [[$driver getInst] getName]]} {
    break
  }
  set tree_root [[[$driver getInst] findITerm A] getNet]
}
lassign [$stale getLocation] stale_x stale_y
set reset_net NULL
set best_distance 0
foreach net [tree_nets $tree_root] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $stale_x) + abs($y - $stale_y)}]
  if {$reset_net == "NULL" || $distance < $best_distance} {
    set reset_net $net
    set best_distance $distance
  }
}
if {$reset_net == "NULL"} {
  utl::error ECO 2 "no net of the reset tree of [$stale getName] has a load to spare"
}
utl::info ECO 11 "reset from [$reset_net getName], [expr {$best_distance / double($um)}] um from [$stale getName]"
dict set signals reset_tree $reset_net

# The new logic: name, cell kind, inputs by pin, output net
set gates {
  reset_inverted      inv  {A reset_tree}                              reset_inverted
  reset_late          inv  {A reset_inverted}                          reset_late
  address_2_3         nor  {A address_2 B address_3}                   address_low_23
  address_4_5         nor  {A address_4 B address_5}                   address_low_45
  address_0_1         nand {A address_0 B address_1}                   address_not_01
  address_3_top       nor  {A address_6 B address_not_01}              address_is_x3
  address_high        nand {A address_low_23 B address_low_45}         address_high_not_0
  write_3             nand {A address_is_x3 B write}                   write_3_not
  write_alarm         nor  {A address_high_not_0 B write_3_not}        write_alarm
  read_3              nand {A address_is_x3 B read}                    read_3_not
  read_alarm          nor  {A address_high_not_0 B read_3_not}         read_alarm
  address_0_low       inv  {A address_0}                               address_0_inverted
  address_2_bits      nand {A address_1 B address_0_inverted}          address_not_10
  address_2_top       nor  {A address_6 B address_not_10}              address_is_x2
  read_2              nand {A address_is_x2 B read}                    read_2_not
  read_status         nor  {A address_high_not_0 B read_2_not}         read_status
  late_any_01         nor  {A late_0 B late_1}                         late_none_01
  late_any_23         nor  {A late_2 B late_3}                         late_none_23
  late_any            nand {A late_none_01 B late_none_23}             late_any
  alarm_any           mux  {A0 late_any A1 alarm_core_old S alarm_core_old} alarm_core_next
  status_alarm        mux  {A0 read_data_16_old A1 alarm_core_next S read_status} read_data_16_next
}
for {set lane 0} {$lane < 4} {incr lane} {
  set bit [expr {4 + $lane}]
  lappend gates \
    late_event_${lane}_inverted inv [list A late_event_$lane] late_event_${lane}_not \
    late_clear_$lane nand [list A write_alarm B write_data_$bit] late_clear_${lane}_not \
    late_keep_$lane nand [list A late_$lane B late_clear_${lane}_not] late_keep_${lane}_not \
    late_next_$lane nand [list A late_event_${lane}_not B late_keep_${lane}_not] late_next_$lane \
    late_$lane flop [list D late_next_$lane RESET_B reset_late] late_$lane \
    late_read_$lane mux [list A0 read_data_${bit}_old A1 late_$lane S read_alarm] read_data_${bit}_next
}
set masters {inv sg13g2_inv_4 nand sg13g2_nand2_2 nor sg13g2_nor2_2 mux sg13g2_mux2_2 flop sg13g2_dfrbp_1}
set outputs {inv Y nand Y nor Y mux X flop Q}

# Places: each gate goes towards the pins on its nets, fixed pins first, in a few rounds
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed {}
dict for {signal net} $signals {
  foreach iterm [$net getITerms] {
    dict lappend fixed $signal [centre [[$iterm getInst] getBBox]]
  }
}
dict for {signal pin} $sinks {
  dict lappend fixed $signal [centre [[$pin getInst] getBBox]]
}
set start [centre [$stale getBBox]]
set place {}
foreach {gate kind pins output} $gates {
  dict set place $gate $start
}
for {set round 0} {$round < 20} {incr round} {
  set points {}
  foreach {gate kind pins output} $gates {
    foreach {pin signal} $pins {
      dict lappend points $signal [dict get $place $gate]
    }
    dict lappend points $output [dict get $place $gate]
  }
  foreach {gate kind pins output} $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach signal [concat [dict values $pins] [list $output]] {
      set list [dict get $points $signal]
      if {[dict exists $fixed $signal]} {
        lappend list {*}[dict get $fixed $signal]
      }
      foreach point $list {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    dict set place $gate [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Spares by kind, still tied, nearest first for the gates with the most fixed pins. A spare with another
# net's wire on Metal2 over one of its pins has no room for a via there, and is left out, as is a spare
# whose tie net reaches above Metal3, since that net is routed again once the spare leaves it.
set bin [expr {10 * $um}]
set covers {}
set high_ties {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  if {[regexp {^spare_[0-9]+_low_[0-9]+$} [$net getName]]} {
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
        dict set high_ties [$net getName] 1
      }
    }
    continue
  }
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
      for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
        dict lappend covers "$i $j" $box
      }
    }
  }
}
proc covered {iterm} {
  set box [$iterm getBBox]
  set i [expr {(([$box xMin] + [$box xMax]) / 2) / $::bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2) / $::bin}]
  if {![dict exists $::covers "$i $j"]} {
    return 0
  }
  foreach other [dict get $::covers "$i $j"] {
    lassign $other x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}
set free {}
set blocked 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[covered $iterm] || ([$iterm getNet] ne "NULL" && [dict exists $high_ties [[$iterm getNet] getName]])} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  } else {
    incr blocked
  }
}
utl::info ECO 13 "$blocked spares left out, with a wire over a pin or a tie net above Metal3"
set order {}
set kinds {}
foreach {gate kind pins output} $gates {
  dict set kinds $gate $kind
  set anchored 0
  foreach signal [concat [dict values $pins] [list $output]] {
    if {[dict exists $fixed $signal]} {
      incr anchored
    }
  }
  lappend order [list $gate $anchored]
}
# Some gates sit beside the pins that set their timing: the inverters beside the sorters' event flops,
# whose weak outputs would otherwise drive the long wire, and the muxes beside the registers they feed.
set pinned {alarm_any alarm_core_next status_alarm read_data_16_next}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set pinned late_event_${lane}_inverted late_event_$lane
  dict set pinned late_read_$lane read_data_[expr {4 + $lane}]_next
}
dict for {gate signal} $pinned {
  set points [dict get $fixed $signal]
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  dict set place $gate [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set order [lmap entry $order {
  expr {[dict exists $pinned [lindex $entry 0]] ? [list [lindex $entry 0] 1000] : $entry}
}]
set chosen {}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set gate [lindex $entry 0]
  set kind [dict get $kinds $gate]
  set master [dict get $masters $kind]
  lassign [dict get $place $gate] x y
  set best NULL
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [centre [$inst getBBox]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    utl::error ECO 3 "no spare $master left for $gate"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $gate $best
}

# Then each gate moves to another free spare of its kind, or swaps with a gate of its kind, wherever that
# shortens the half-perimeter wire length of its nets, until no move helps.
set fixed_box {}
dict for {signal points} $fixed {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set fixed_box $signal [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set gate_signals {}
set signal_gates {}
foreach {gate kind pins output} $gates {
  foreach signal [lsort -unique [concat [dict values $pins] [list $output]]] {
    dict lappend gate_signals $gate $signal
    dict lappend signal_gates $signal $gate
  }
}
set spot {}
dict for {gate inst} $chosen {
  dict set spot $gate [centre [$inst getBBox]]
}
proc wire_length {signals} {
  set total 0
  foreach signal $signals {
    set box {}
    if {[dict exists $::fixed_box $signal]} {
      set box [dict get $::fixed_box $signal]
    }
    foreach gate [dict get $::signal_gates $signal] {
      lassign [dict get $::spot $gate] x y
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
    lassign $box x0 y0 x1 y1
    incr total [expr {$x1 - $x0 + $y1 - $y0}]
  }
  return $total
}
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach {gate kind pins output} $gates {
    if {[dict exists $pinned $gate]} {
      continue
    }
    set master [dict get $masters $kind]
    set here [dict get $spot $gate]
    set own [dict get $gate_signals $gate]
    set before [wire_length $own]
    set best_gain 0
    set best_move {}
    foreach inst [dict get $free $master] {
      dict set spot $gate [centre [$inst getBBox]]
      set gain [expr {$before - [wire_length $own]}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list free $inst]
      }
    }
    dict set spot $gate $here
    dict for {other inst} $chosen {
      if {$other eq $gate || [dict get $kinds $other] ne $kind || [dict exists $pinned $other]} {
        continue
      }
      set affected [lsort -unique [concat $own [dict get $gate_signals $other]]]
      set there [dict get $spot $other]
      set old [wire_length $affected]
      dict set spot $gate $there
      dict set spot $other $here
      set gain [expr {$old - [wire_length $affected]}]
      dict set spot $gate $here
      dict set spot $other $there
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list swap $other]
      }
    }
    if {$best_move eq {}} {
      continue
    }
    incr moved
    lassign $best_move how target
    if {$how eq "free"} {
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $target]
      dict set free $master [concat [dict get $free $master] [list [dict get $chosen $gate]]]
      dict set chosen $gate $target
      dict set spot $gate [centre [$target getBBox]]
    } else {
      set mine [dict get $chosen $gate]
      dict set chosen $gate [dict get $chosen $target]
      dict set chosen $target $mine
      dict set spot $gate [dict get $spot $target]
      dict set spot $target $here
    }
  }
  if {$moved == 0} {
    break
  }
}
set all_signals [dict keys $signal_gates]
utl::info ECO 12 [format "spares placed in %d rounds, %.0f um of half-perimeter wire" $pass \
  [expr {[wire_length $all_signals] / double($um)}]]

set report [open $out/eco_cells.txt w]
puts $report "# gate kind spare x_um y_um"
foreach {gate kind pins output} $gates {
  lassign [dict get $spot $gate] x y
  puts $report [format "%s %s %s %.2f %.2f" $gate $kind [[dict get $chosen $gate] getName] [expr {$x / double($um)}] \
    [expr {$y / double($um)}]]
}
close $report

# Connections. Every new net is named after its signal with an eco1_ prefix. Nets that lose a pin are
# routed again as a whole. Nets that only gain loads keep their wires, and the routing stage adds a
# branch from the new pins, so that their wires on the upper layers stay as they are.
set changed {}
set lost {}
set gained {}
proc signal_net {signal} {
  if {![dict exists $::signals $signal]} {
    set net [odb::dbNet_create $::block eco1_$signal]
    $net setSigType SIGNAL
    dict set ::signals $signal $net
  }
  set net [dict get $::signals $signal]
  $net setDoNotTouch 0
  dict set ::changed [$net getName] $net
  return $net
}
proc attach {iterm signal} {
  set net [signal_net $signal]
  if {![string match eco1_* [$net getName]]} {
    dict lappend ::gained [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  $iterm connect $net
}
foreach {gate kind pins output} $gates {
  set inst [dict get $chosen $gate]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie != "NULL"} {
      $tie setDoNotTouch 0
      dict set changed [$tie getName] $tie
      dict set lost [$tie getName] 1
      $iterm disconnect
    }
    attach $iterm $signal
  }
  set iterm [$inst findITerm [dict get $outputs $kind]]
  if {[$iterm getNet] != "NULL"} {
    utl::error ECO 4 "output of spare [$inst getName] is already connected"
  }
  attach $iterm $output
}
set lost_pins {}
dict for {signal pin} $sinks {
  set net_name [[$pin getNet] getName]
  dict set lost $net_name 1
  dict lappend lost_pins $net_name $pin
  $pin disconnect
  attach $pin $signal
}

# A net that loses a pin and has wire on Via3 or above keeps all its wire, so that no mask above Metal3
# changes. Only the Via1 onto each lost pin goes, which cuts the pin off, and the new pins join the old
# wire by a branch as on a net that only gains loads. The old wire to the lost pin stays on the net as a
# stub.
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
        return 1
      }
    } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
      return 1
    }
  }
  return 0
}
proc cut_vias {net pins} {
  set cuts {}
  set shape [odb::dbShape]
  foreach pin $pins {
    set box [$pin getBBox]
    set found 0
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
        lassign [$shape getViaXY] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend cuts [list [$net getName] [$via getName] $x $y]
          incr found
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal1" && [$shape xMin] < [$box xMax] \
                  && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        utl::error ECO 6 "[$net getName] reaches [[$pin getInst] getName]/[[$pin getMTerm] getName] on Metal1, which a cut of its via would not part"
      }
    }
    if {$found == 0} {
      utl::error ECO 5 "[$net getName] has no Via1 onto [[$pin getInst] getName]/[[$pin getMTerm] getName] to cut"
    }
  }
  return $cuts
}

# the changed nets with their kind, pin count and new pins
set list [open $out/eco_nets.txt w]
set cuts [open $out/eco_cuts.txt w]
set counts {}
dict for {name net} $changed {
  if {[string match eco1_* $name]} {
    set kind new
  } elseif {[dict exists $lost $name] && [dict exists $lost_pins $name] && [upper_wire $net]} {
    set kind cut
  } elseif {[dict exists $lost $name]} {
    set kind rerouted
  } else {
    set kind tapped
  }
  dict incr counts $kind
  set new_pins {}
  if {$kind in {tapped cut} && [dict exists $gained $name]} {
    set new_pins [dict get $gained $name]
  }
  if {$kind eq "cut"} {
    foreach cut [cut_vias $net [dict get $lost_pins $name]] {
      puts $cuts [join $cut " "]
    }
  } elseif {$kind ne "tapped" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list [join [concat [list $name $kind [llength [$net getITerms]]] $new_pins] " "]
}
close $list
close $cuts
utl::info ECO 10 "[llength [dict keys $chosen]] spare cells used, [dict size $changed] nets changed: $counts"

write_db $out/edit.odb
write_def $out/edit_uncut.def
