# Repair on the extracted, routed layout, used by the routing stage and the ECO stage

# Hold buffers go next to the pins that they delay, so that the original driver keeps the long wire and each
# buffer drives a short one. Placed at the driver, one buffer took a whole net's load and broke the load limit.
proc place_hold_buffers {before} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found load_x load_y
          if {$found} {
            incr x $load_x
            incr y $load_y
            incr loads
          }
        }
      }
    }
    if {$loads > 0} {
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 97 "$moved hold buffers placed at their loads"
}

# Larger drive strengths of a cell by the library's names (nand2b_1 to nand2b_2 and up), less the cells
# that the flow may not use
proc stronger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem drive]} {
    return {}
  }
  set found {}
  foreach size {2 4 8 16} {
    set name ${stem}_$size
    if {$size <= $drive || [get_lib_cells -quiet */$name] eq ""} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found $name
    }
  }
  return $found
}

# Drivers of long nets on paths short of the setup margin, sized up where that gains the path slack and
# costs no other path. On layout g4 the resizer's own setup repair took back every step on lane 3's
# write pointer, where a nand2b_1 drove 505 um of wire and its nand2b_2 gained 0.14 ns (run r32).
proc size_late_drivers {margin {min_wire 100}} {
  set block [ord::get_db_block]
  set resized 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_property $pin instance]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || ![[$inst getMaster] isCore] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
          || [[$net getWire] getLength] < $min_wire * [$block getDbUnitsPerMicron]} {
        continue
      }
      set original [[$inst getMaster] getName]
      set best $original
      set best_slack [get_property $endpoint slack_max]
      set worst [worst_slack -max]
      foreach master [stronger_masters $original] {
        replace_cell $cell $master
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + 0.005 && [worst_slack -max] >= min($worst, $slack) - 0.001} {
          set best $master
          set best_slack $slack
        }
      }
      replace_cell $cell $best
      if {$best ne $original} {
        incr resized
      }
    }
  }
  utl::info FLW 106 "$resized drivers of long nets on late paths sized up"
}

# SRAM inputs whose slew is over BLOCK_INPUT_SLEW get a buffer beside the pin, outside the macro, so that
# the long wire stays on the old driver. Design repair left such a pin over its limit in layout d4, where
# an inv_2 drove it over 240 um of Metal1 (run r31).
proc buffer_slow_block_inputs {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin slew_max] <= $::env(BLOCK_INPUT_SLEW)} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set offset [expr {5 * $micron}]
      set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                          [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set y [expr {[$box yMin] - $offset}] }
        1 { set y [expr {[$box yMax] + $offset}] }
        2 { set x [expr {[$box xMin] - $offset}] }
        3 { set x [expr {[$box xMax] + $offset}] }
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      insert_buffer -buffer_cell $::env(BLOCK_INPUT_BUFFER) -load_pins $pin \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name block_input -net_name block_input
      incr buffered
    }
  }
  utl::info FLW 107 "$buffered SRAM inputs over [format %.3f $::env(BLOCK_INPUT_SLEW)] ns of slew buffered at the pin"
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# One round: fillers out, setup repair to the routed margin, design repair with margins on the limits for
# what rerouting adds, hold repair in both modes, legal placement, incremental global route, antenna diodes,
# decap in the row gaps, detailed route and fillers again. The caller extracts afterwards.
proc repair_routed_round {out} {
  set_resize_area
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  size_late_drivers $::env(ROUTED_SETUP_MARGIN)
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  buffer_slow_block_inputs
  set before [instance_names]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set extra_setup_margin $::env(ROUTED_SETUP_MARGIN)
  source flow/extra_modes.tcl
  place_hold_buffers $before
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  source flow/decap.tcl
  global_connect
  route_in_detail $out/drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  source flow/check_supplies.tcl
  check_placement -verbose
}

# Slew and load violations on the pins of core cells and SRAMs. Ports and the pad cells' board-side pins are
# left to sign-off, which holds the pads to their delay tables' range and times the ports by its own driver.
proc core_limit_violations {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
  }
  return $count
}

# Whether the extracted layout meets setup and hold at the routed margins, and the core cells' slew and load
# limits
proc routed_timing_met {} {
  set limits [core_limit_violations]
  set setup [worst_slack -max]
  set hold [worst_slack -min]

  # setup in the further modes, whose paths the fill slows as much as the main mode's
  foreach sdc $::env(EXTRA_MODE_SDCS) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set setup [expr {min($setup, [worst_slack -max])}]
  }
  if {[llength $::env(EXTRA_MODE_SDCS)] > 0} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }

  utl::info FLW 99 [format "worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over a slew or load limit" \
    $setup $hold $limits]
  return [expr {$setup >= $::env(ROUTED_SETUP_MARGIN) && $hold >= $::env(ROUTED_HOLD_MARGIN) && $limits == 0}]
}
