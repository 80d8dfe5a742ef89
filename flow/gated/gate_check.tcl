# Clock-gating check: each gate's enable slack at the slow corner, with the gate's flops, its subtree's
# insertion delay and the tree's tap on the gate. Reads a placed or built database on placement parasitics.
source flow/read_corners.tcl
read_db $::env(GATE_CHECK_ODB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins of the flops below a gate's output net, through clock buffers and inverters
proc gated_flops {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend pins {*}[gated_flops [$out getNet]]
        }
      }
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set report [open $::env(GATE_CHECK_OUT) w]
puts $report [format "%-64s %6s %9s %9s %9s" gate flops slack_ns tap_ns leaf_ns]
set worst ""
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  set enable [get_pins $name/GATE]
  set path [find_timing_paths -to $enable -path_delay max -corner slow]
  if {$path == ""} {
    utl::error FLW 90 "no timed path to $name/GATE"
  }
  set slack [get_property $path slack]

  # flops behind the gate, through the subtree's buffers
  set flops [gated_flops [[[[ord::get_db_block] findInst $name] findITerm GCLK] getNet]]
  set tap [get_property [get_pins $name/CLK] arrival_max_rise]
  set leaf 0.0
  foreach pin $flops {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $leaf} {
      set leaf $arrival
    }
  }
  puts $report [format "%-64s %6d %9.3f %9.3f %9.3f" $name [llength $flops] $slack $tap $leaf]
  if {$worst == "" || $slack < $worst} {
    set worst $slack
  }
}
close $report
utl::info FLW 91 [format "clock gates: worst enable slack %.3f ns at the slow corner" $worst]
