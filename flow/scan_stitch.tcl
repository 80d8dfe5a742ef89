# Scan chains stitched by location after the first placement
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set um [$block getDbUnitsPerMicron]
set row_step [expr {20 * $um}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a flop, which is the pad or clock mux at the root of its clock behind buffers and gates
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return none
    }
    set driver [driver_of $net]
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through rows of flops, north or south bound, each row east and west in turn.
proc serpentine {flops row_step northward} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $row_step}]
    if {!$northward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage samples another domain's flop, or bears the wrapper's name.
proc first_stage {flop domains} {
  if {[regexp {\.meta(\\\[[0-9]+\\\])?(\$|_reg|$)} [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[dict exists $domains $source] && [dict get $domains $source] != [dict get $domains $flop]} {
    return 1
  }
  return 0
}

# scan flops and their domains
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    lappend flops $inst
    dict set domains $inst [clock_root $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 30 "only $flop_count scan flops for $chain_count chains"
}

# The register behind each scan-out mux's functional input, through buffers only, where it is a scan flop
# and no synchronizer's first stage (SCAN_TAIL_FUNCTION = 1). It leaves its band and ends its chain.
set function_tails {}
if {$::env(SCAN_TAIL_FUNCTION) == 1} {
  for {set k 0} {$k < $chain_count} {incr k} {
    set net [[[$block findInst u_scan_out_mux_$k] findITerm A0] getNet]
    set tail NULL
    for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        if {[dict exists $domains $inst] && ![first_stage $inst $domains]} {
          set tail $inst
        }
        break
      }
    }
    if {$tail == "NULL"} {
      utl::warn FLW 35 "scan chain $k: its output's functional driver is no scan flop, so the chain ends by placement"
    } else {
      dict set function_tails $k $tail
    }
  }
  set kept {}
  foreach flop $flops {
    if {$flop ni [dict values $function_tails]} {
      lappend kept $flop
    }
  }
  set flops $kept
  set flop_count [llength $flops]
}

# Chains take equal shares of the flops in bands from west to east.
set by_x {}
foreach flop $flops {
  lappend by_x [list [lindex [center $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  set band {}
  foreach item [lrange $by_x $first $last] {
    lappend band [lindex $item 1]
  }

  # One domain after the other, largest first, to keep clock changes along the chain few. Each domain
  # goes north in the west half of the band and comes back south in the east half.
  set groups {}
  foreach flop $band {
    dict lappend groups [dict get $domains $flop] $flop
  }
  set sizes {}
  dict for {domain members} $groups {
    lappend sizes [list [llength $members] $domain]
  }
  set chain {}
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set members [dict get $groups [lindex $size 1]]
    set xs {}
    foreach flop $members {
      lappend xs [lindex [center $flop] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $members {
      if {[lindex [center $flop] 0] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    set chain [concat $chain [serpentine $west $row_step 1] [serpentine $east $row_step 0]]
  }

  # A synchronizer's first stage must feed no lockup latch, so none stands last before a change of domain.
  # It trades places with the latest flop of its own domain before it that is no first stage.
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set flop [lindex $chain $i]
    set domain [dict get $domains $flop]
    if {$domain eq [dict get $domains [lindex $chain [expr {$i + 1}]]] || ![first_stage $flop $domains]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $chain $j]
      if {[dict get $domains $other] ne $domain} {
        set j -1
        break
      }
      if {![first_stage $other $domains]} {
        break
      }
    }
    if {$j < 0} {
      utl::error FLW 36 "chain $k: [$flop getName] ends its domain and has no flop of its own to trade places with"
    }
    set chain [lreplace $chain $j $j $flop]
    set chain [lreplace $chain $i $i $other]
  }

  # never end on a synchronizer's first stage
  if {[dict exists $function_tails $k]} {
    lappend chain [dict get $function_tails $k]
  }
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i] $domains]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 31 "chain $k holds only synchronizer first stages"
  }
  set tail [lindex $chain $i]
  set chain [concat [lreplace $chain $i $i] [list $tail]]

  # Head on scan_in[k]. The loads that scan_in[k] had in the netlist are the scan-out mux's input, which
  # moves to the tail.
  set scan_in [[[$block findInst u_pad_scan_in_$k] findITerm p2c] getNet]
  set mux_inputs {}
  foreach iterm [$scan_in getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend mux_inputs $iterm
    }
  }
  if {[llength $mux_inputs] == 0} {
    utl::error FLW 32 "scan_in\[$k\] reaches no scan-out mux"
  }

  set previous $scan_in
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $q connect $previous
    }
  }
  foreach iterm $mux_inputs {
    $iterm disconnect
    $iterm connect $previous
  }

  set changes 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[dict get $domains [lindex $chain $i]] != [dict get $domains [lindex $chain [expr {$i - 1}]]]} {
      incr changes
    }
  }
  utl::info FLW 33 "scan chain $k: [llength $chain] flops, $changes clock-domain changes, tail [$tail getName]"
}
