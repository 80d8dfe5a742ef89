# Parasitics of the routed layout at both corners, as sign-off extracts them

# The platform's wire values overwrite the cut resistances of the technology LEF in the database (2 ohms a
# via for 20), which left the extracted nets with a quarter of their resistance. Extraction takes them from
# the LEF again, and so do the estimates on global routes.
proc lef_cut_resistances {} {
  set resistances {}
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {[dict size $resistances] == 0} {
    utl::error FLW 70 "no cut resistance in $::env(TECH_LEF)"
  }
  return $resistances
}

proc restore_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# One extraction, written as BASE.spef, then a copy for each corner with the capacitance scaled as sign-off
# scales it, maximum RC at the slow corner and minimum RC at the fast one. Each corner reads its own copy.
proc extract_corners {base} {
  restore_cut_resistances
  extract_routed $::env(RCX_RULES)
  write_spef $base.spef
  foreach {corner scale} [list slow $::env(MAX_RC_SCALE) fast $::env(MIN_RC_SCALE)] {
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} ${base}_$corner.spef] ne "*C_UNIT $scale PF"} {
      utl::error FLW 71 "the capacitance unit of $base.spef was not scaled for the $corner corner"
    }
    read_spef -corner $corner ${base}_$corner.spef
  }
}
