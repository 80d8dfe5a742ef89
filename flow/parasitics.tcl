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

# Nets that carry no wire but join two or more pins: the pads' nets to their bond pads and ports
proc nets_without_wire {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Extraction as sign-off's (EXTRACT_AS_SIGNOFF = 1), by the open extractor that sign-off runs, from the
# layout's DEF in a session of its own. The router's own extractor read 2.6 % more capacitance than sign-off's
# on the compact layout and left the flow up to 0.13 ns pessimistic (run r19); from the DEF the open
# extractor writes sign-off's file to the last digit. It counts no metal fill and writes no parasitics for
# the nets without wire, whose pins the timer then reads from Liberty alone.
proc extract_as_signoff {base} {
  write_def $base.extract.def
  set status [catch {exec env EXTRACT_DEF=$base.extract.def EXTRACT_SPEF=$base.spef \
    $::env(EXTRACTOR) -threads 1 -no_splash -exit flow/extract_def.tcl >& $base.extract.log} message]
  file delete $base.extract.def
  if {$status != 0 || ![file exists $base.spef]} {
    utl::error FLW 73 "extraction of $base.extract.def failed, see $base.extract.log: $message"
  }
  set bare [llength [nets_without_wire]]
  set expected 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr expected
    }
  }
  set expected [expr {$expected - $bare}]
  set written [exec grep -c {^\*D_NET} $base.spef]
  if {$written != $expected} {
    utl::error FLW 75 "$base.spef holds $written nets, where the layout has $expected nets with wire"
  }
  utl::info FLW 74 "$written nets extracted from the DEF into $base.spef, $bare nets without wire left out"
}

# One extraction, written as BASE.spef, then a copy for each corner with the capacitance scaled as sign-off
# scales it, maximum RC at the slow corner and minimum RC at the fast one. Each corner reads its own copy.
proc extract_corners {base} {
  restore_cut_resistances
  if {$::env(EXTRACT_AS_SIGNOFF) == 1} {
    extract_as_signoff $base
  } else {
    extract_routed $::env(RCX_RULES)
    write_spef $base.spef
  }
  foreach {corner scale} [list slow $::env(MAX_RC_SCALE) fast $::env(MIN_RC_SCALE)] {
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} ${base}_$corner.spef] ne "*C_UNIT $scale PF"} {
      utl::error FLW 71 "the capacitance unit of $base.spef was not scaled for the $corner corner"
    }
    read_spef -corner $corner ${base}_$corner.spef
  }
}
