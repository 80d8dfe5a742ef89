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
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
