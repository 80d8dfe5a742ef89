# Output registers of the word port, their arrivals at the pads and the skew against out_clk, at one corner
set corner $::env(OUTPUT_SKEW_CORNER)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(OUTPUT_SKEW_ODB)
read_sdc $::env(OUTPUT_SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUTPUT_SKEW_SPEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc pad_cell {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# out_clk toggles on every core edge, and its fall leaves on the same core edge as the data it frames.
# Arrivals are the latest ones, counted from the launching core edge. The clock's are read on its pad's
# output pin, because at the port the timer shifts them by the edges of the generated clock.
set clock_pad [pad_cell out_clk]
if {$clock_pad eq ""} {
  puts "output skew: out_clk has no pad cell"
  exit 1
}
set clock_pin [get_pins "[$clock_pad getName]/pad"]
set clock_rise [get_property $clock_pin arrival_max_rise]
set clock_fall [get_property $clock_pin arrival_max_fall]
if {$clock_rise eq "" || $clock_fall eq ""} {
  puts "output skew: out_clk has no arrival at its pad"
  exit 1
}

set ports {out_valid}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "out_data\[$bit\]"
}

set rows {}
set skews {}
foreach port $ports {
  if {$port eq "out_valid"} {
    set pattern {u_core\.u_out_port\.out_valid_q(\$.*)?}
  } else {
    set pattern "u_core\\.u_out_port\\.out_data_q\\\[[string range $port 9 end-1]\\\](\\$.*)?"
  }
  set registers [get_cells -quiet -regexp $pattern]
  if {[llength $registers] != 1} {
    puts "output skew: $port has [llength $registers] registers matching $pattern"
    exit 1
  }
  set register [get_full_name $registers]
  set pad [pad_cell $port]
  if {$pad eq ""} {
    puts "output skew: $port has no pad cell"
    exit 1
  }

  set arrivals {}
  foreach transition {-rise_to -fall_to} {
    set paths [find_timing_paths -to [get_ports $port] $transition [get_ports $port] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "output skew: no path to $port ($transition)"
      exit 1
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {$start ne $register} {
      puts "output skew: $port is driven from $start, not from $register"
      exit 1
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend arrivals $arrival
    lappend skews [expr {$arrival - $clock_fall}]
  }

  # register centre to the nearest point of its pad cell
  set box [[sta::sta_to_db_inst $registers] getBBox]
  set pad_box [$pad getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set gap [expr {max([$pad_box xMin] - $x, 0, $x - [$pad_box xMax]) + max([$pad_box yMin] - $y, 0, $y - [$pad_box yMax])}]
  lappend rows [list $port $register [microns [$box xMin]] [microns [$box yMin]] [$pad getName] [microns $gap] {*}$arrivals]
}

set low [tcl::mathfunc::min {*}$skews]
set high [tcl::mathfunc::max {*}$skews]

set report [open $::env(OUTPUT_SKEW_OUT).part w]
puts $report "# written by flow/output_skew.tcl at the $corner corner"
puts $report "# database $::env(OUTPUT_SKEW_ODB)"
puts $report "# constraints $::env(OUTPUT_SKEW_SDC), parasitics $::env(OUTPUT_SKEW_SPEF)"
puts $report "# latest arrivals (ns) from the launching core edge, rise-clk and fall-clk less the out_clk fall,"
puts $report "# distance (um) from the register centre to its pad cell"
puts $report [format "%-12s %-44s %8s %8s %-20s %9s %7s %7s %7s %7s" \
  port register x_um y_um pad distance rise fall "rise-clk" "fall-clk"]
foreach row $rows {
  lassign $row port register x y pad gap rise fall
  puts $report [format "%-12s %-44s %8.1f %8.1f %-20s %9.1f %7.3f %7.3f %+7.3f %+7.3f" \
    $port $register $x $y $pad $gap $rise $fall [expr {$rise - $clock_fall}] [expr {$fall - $clock_fall}]]
}
puts $report [format "%-12s %-44s %8s %8s %-20s %9s %7.3f %7.3f" out_clk "" "" "" [$clock_pad getName] "" \
  $clock_rise $clock_fall]
puts $report [format "skew against the out_clk fall: %+.3f to %+.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
close $report
file rename -force $::env(OUTPUT_SKEW_OUT).part $::env(OUTPUT_SKEW_OUT)
