# ECO stage of the deep build: flow/eco.tcl's repair on the routed and filled layout, with the scan modes timed
# as modes of their own and no clock wire left over an SRAM
source flow/read_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
source flow/routed_repair.tcl
set out $::env(LAYOUT_DIR)
read_db $out/5_fill.odb

# modes and scenes
# In test mode the readout tree hangs off the core tree through the readout clock mux, so the core's
# registers into the readout synchronizers' first stages have a hold check there. The main mode's
# constraints cut the mux's clk_core input, and read over them the scan modes would keep that cut, so
# capture and shift are read as modes of their own, each timed at both corners.
set main_mode [file rootname [file tail $::env(SDC)]]
set test_modes {capture shift}
read_sdc -mode $main_mode $::env(SDC)
set_propagated_clock [all_clocks]
foreach mode $test_modes {
  read_sdc -mode $mode [file join [file dirname $::env(SDC)] $mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_mode $main_mode

source $::env(RC_TCL)
restore_cut_resistances
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X

# The scan modes' scenes take the same parasitics as the main mode's at their corner.
proc read_test_parasitics {base} {
  foreach mode $::test_modes {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner ${base}_$corner.spef
    }
  }
}

proc extract_all {base} {
  extract_corners $base
  read_test_parasitics $base
}

# With ECO_FILL_AWARE = 1 the rounds are judged and repaired on the router's own extraction, which counts
# the metal fill as neighbouring metal, to ECO_SETUP_MARGIN. Sign-off's extraction leaves the fill out,
# and read layout g4's worst path 0.27 ns faster than this one (run r31).
proc extract_judged {base} {
  if {$::env(ECO_FILL_AWARE) != 1} {
    extract_all $base
    return
  }
  set as_signoff $::env(EXTRACT_AS_SIGNOFF)
  set ::env(EXTRACT_AS_SIGNOFF) 0
  extract_corners ${base}_filled
  set ::env(EXTRACT_AS_SIGNOFF) $as_signoff
  read_test_parasitics ${base}_filled
}

proc remove_metal_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

# Clock nets with wire over an SRAM that they have no pin on, by the centre lines of their segments. The
# SRAMs obstruct Metal1 to Metal4 only, and the router's later passes on a clean route may lift a clock wire
# beside an SRAM onto the Metal5 above it. Routed again on their own, such nets mostly keep beside the SRAM.
# Where one does not, as beside a strap over the SRAM's edge, sram_crossings keeps each SRAM outline and
# layer that such wire took, so that the second route can be kept out of them.
proc clock_nets_over_srams {} {
  set ::sram_crossings {}
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set own {}
    foreach iterm [$net getITerms] {
      dict set own [[$iterm getInst] getName] 1
    }
    set over 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set x0 [expr {$x0 + $half}]
        set x1 [expr {$x1 - $half}]
        set y0 [expr {$y0 + $half}]
        set y1 $y0
      } else {
        set half [expr {($x1 - $x0) / 2}]
        set y0 [expr {$y0 + $half}]
        set y1 [expr {$y1 - $half}]
        set x0 [expr {$x0 + $half}]
        set x1 $x0
      }
      foreach sram $srams {
        if {[dict exists $own [$sram getName]]} {
          continue
        }
        set box [$sram getBBox]
        if {($y0 == $y1 && $y0 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax])
            || ($x0 == $x1 && $x0 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax])} {
          set over 1
          set crossing_box [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$crossing_box ni $::sram_crossings} {
            lappend ::sram_crossings $crossing_box
          }
          break
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}

# Clock nets off the SRAMs, routed again with the fill out and the crossed outlines blocked. It runs before
# the repair rounds, because a trunk net that goes round an SRAM takes time from the paths that it clocks.
proc route_clocks_off_srams {out} {
  set crossing [clock_nets_over_srams]
  if {[llength $crossing] == 0} {
    return 0
  }
  utl::info FLW 150 "[llength $crossing] clock nets with wire over an SRAM that they do not reach, routed again:\
 [join [lmap net $crossing {$net getName}] {, }]"
  remove_metal_fill
  set blocks {}
  foreach crossing_box $::sram_crossings {
    lappend blocks [odb::dbObstruction_create [ord::get_db_block] {*}$crossing_box]
  }
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  route_in_detail $out/final_route_drc.rpt
  foreach block $blocks {
    odb::dbObstruction_destroy $block
  }
  source flow/metal_fill.tcl
  return 1
}

# Nets that the extraction reads in more than one piece, although the router's check and LVS find them
# whole. On layout d6 a spare's tie net lost its 8 um Metal2 run to the tie cell in the extraction, and
# sign-off's parasitics check failed on it (run r34). Routed again, such a net takes other shapes.
proc extraction_opens {spef} {
  return [lsearch -all -inline -not [split [exec $::env(PYTHON) flow/spef_opens.py $spef] "\n"] {}]
}

proc route_extraction_opens {out} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 3} {incr try} {
    set names [extraction_opens $out/final.spef]
    if {[llength $names] == 0} {
      return
    }
    utl::info FLW 153 "[llength $names] nets open in the extraction, routed again: [join $names {, }]"
    remove_metal_fill
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    route_in_detail $out/final_route_drc.rpt
    source flow/metal_fill.tcl
    extract_all $out/final
  }
  set names [extraction_opens $out/final.spef]
  if {[llength $names] > 0} {
    utl::error FLW 154 "[llength $names] nets still open in the extraction, such as [lindex $names 0]"
  }
}

if {$::env(ECO_FILL_AWARE) == 1} {
  set ::env(ROUTED_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
}
set start [clock seconds]
route_clocks_off_srams $out
extract_judged $out/final

# repair rounds
set round 0
while {![routed_timing_met] && $round < $::env(ECO_ROUNDS)} {
  incr round
  utl::info FLW 98 "filled layout short of its margins, ECO round $round"
  source flow/stage_report.tcl
  remove_metal_fill
  repair_routed_round $out
  file rename -force $out/drc.rpt $out/final_route_drc.rpt
  source flow/metal_fill.tcl
  extract_judged $out/final
}
if {$::env(ECO_FILL_AWARE) == 1} {
  routed_timing_met
  file delete {*}[glob -nocomplain $out/final_filled*.spef]
}

# a repair round may route a clock net over an SRAM again
route_clocks_off_srams $out
set left [clock_nets_over_srams]
if {[llength $left] > 0} {
  utl::warn FLW 151 "[llength $left] clock nets still have wire over an SRAM, such as [[lindex $left 0] getName]"
}
extract_all $out/final
route_extraction_opens $out
set repaired [clock seconds]

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# checks and figures on the final layout
check_antennas -report_file $out/final_antennas.rpt
check_routed $out/final_drc.rpt
source flow/stage_report.tcl
foreach scene [get_scenes] {
  utl::info FLW 152 [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" [get_name $scene] \
    [worst_slack -max -scene [get_name $scene]] [worst_slack -min -scene [get_name $scene]]]
}
utl::info FLW 40 "run time: $round ECO rounds [expr {$repaired - $start}] s, views and figures\
 [expr {[clock seconds] - $repaired}] s"
