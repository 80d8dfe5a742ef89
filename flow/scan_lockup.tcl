# Lockup latches where a scan chain passes from one clock tree to another
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc lockup_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root of a clock pin, the pad or clock mux behind buffers and gates
proc lockup_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return none
    }
    set driver [lockup_driver $net]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {gcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# The next scan flop on a net, through buffers and inverter pairs that repair may have put in
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SCD"} {
      return $iterm
    }
    if {$pin == "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output == "NULL"} {
        set output [$inst findITerm Y]
      }
      set found [next_scan_flop [$output getNet]]
      if {$found != "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set latches 0
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set net [[[$block findInst u_pad_scan_in_$k] findITerm p2c] getNet]
  set previous NULL
  set length 0
  while {[set scan_pin [next_scan_flop $net]] != "NULL"} {
    set flop [$scan_pin getInst]
    incr length
    if {$previous != "NULL"} {
      set launch_clock [$previous findITerm CLK]
      if {[lockup_root $launch_clock] != [lockup_root [$flop findITerm CLK]]} {
        # The latch is open while the launching clock is low, so the next tree may capture up to half a
        # period late without a hold miss.
        set name "scan_lockup_${k}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_b"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set data_net [$scan_pin getNet]
        $scan_pin disconnect
        [$latch findITerm D] connect $data_net
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $latch_net
        $scan_pin connect $latch_net
        [$latch findITerm GATE_N] connect [$launch_clock getNet]
        lassign [$flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        utl::info FLW 50 "$name between [$previous getName] ([lockup_root $launch_clock]) and [$flop getName]"
        incr latches
      }
    }
    set previous $flop
    set net [[$flop findITerm Q] getNet]
  }
  utl::info FLW 51 "scan chain $k: $length flops traced"
}
utl::info FLW 52 "$latches lockup latches"
