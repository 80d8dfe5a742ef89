# Setup slack, routed length and cells of every bit read from the lane buffer, output bank and edge buffer SRAMs
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATA_PATHS_ODB)
read_sdc $::env(DATA_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DATA_PATHS_SPEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# driver pins without parasitics, so that a path over such a net fails the run
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}]

# macro, its SRAM instance and the 64 registers its read data reaches
set read_paths {
  LB0 {u_core.g_lane_order[0].u_lane_buf.u_sram.g_512x64.u_macro}
      {u_core\.g_lane_order\[0\]\.u_lane_buf\.head_word_q\[\d+\].*}
  LB1 {u_core.g_lane_order[1].u_lane_buf.u_sram.g_512x64.u_macro}
      {u_core\.g_lane_order\[1\]\.u_lane_buf\.head_word_q\[\d+\].*}
  LB2 {u_core.g_lane_order[2].u_lane_buf.u_sram.g_512x64.u_macro}
      {u_core\.g_lane_order\[2\]\.u_lane_buf\.head_word_q\[\d+\].*}
  LB3 {u_core.g_lane_order[3].u_lane_buf.u_sram.g_512x64.u_macro}
      {u_core\.g_lane_order\[3\]\.u_lane_buf\.head_word_q\[\d+\].*}
  OB0 {u_core.u_out_fifo.g_bank[0].u_sram.g_256x64.u_macro}
      {u_core\.u_out_fifo\.out_word_q\[\d+\].*}
  OB1 {u_core.u_out_fifo.g_bank[1].u_sram.g_256x64.u_macro}
      {u_core\.u_out_fifo\.out_word_q\[\d+\].*}
}

# Edge buffer reads pass through the edge unit's logic, so each bit takes its worst path to any endpoint.
set edge_buffers {
  EB0 {u_core.g_edge[0].u_edge_unit.u_buffer.g_256x48.u_macro}
  EB1 {u_core.g_edge[1].u_edge_unit.u_buffer.g_256x48.u_macro}
  EB2 {u_core.g_edge[2].u_edge_unit.u_buffer.g_256x48.u_macro}
  EB3 {u_core.g_edge[3].u_edge_unit.u_buffer.g_256x48.u_macro}
}

proc microns {value} {
  return [format "%.1f" [expr {double($value) / $::micron}]]
}

# Routed distance along a net's wire between two of its pins, in database units. The router writes no pin
# references into the wire, so a pin takes the wire points inside its box, or the nearest one.
proc wire_distance {wire from_pin to_pin} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set current ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    lassign [$decoder getPoint] x y
    set node [list $x $y [[$decoder getLayer] getName]]
    if {$current ne "" && $opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set length [expr {abs($x - [lindex $current 0]) + abs($y - [lindex $current 1])}]
      dict lappend edges $current $node $length
      dict lappend edges $node $current $length
    }
    set current $node
  }
  $decoder -delete

  set distance [dict create]
  foreach node [wire_pin_nodes [dict keys $edges] $from_pin] {
    dict set distance $node 0
  }
  set targets [wire_pin_nodes [dict keys $edges] $to_pin]

  # shortest path over the wire's points
  set open [dict keys $distance]
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    if {$best in $targets} {
      return [dict get $distance $best]
    }
    foreach {next length} [dict get $edges $best] {
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        if {$next ni $open} {
          lappend open $next
        }
      }
    }
  }
  return ""
}

proc wire_pin_nodes {nodes pin} {
  set box [$pin getBBox]
  set inside {}
  set nearest {}
  set gap ""
  foreach node $nodes {
    lassign $node x y
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy == 0} {
      lappend inside $node
    } elseif {$gap eq "" || $dx + $dy < $gap} {
      set gap [expr {$dx + $dy}]
      set nearest [list $node]
    }
  }
  if {[llength $inside] > 0} {
    return $inside
  }
  return $nearest
}

# One row of the report. The length is that of every net on the path, or with first_net of the SRAM pin's
# net alone, from the pin to the first cell.
proc path_row {report macro instance path first_net} {
  set block $::block
  set sram [$block findInst $instance]
  set sram_box [$sram getBBox]
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set failures 0

  # nets and cells between the SRAM pin and the register
  set nets {}
  set cells {}
  set length 0
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
      continue
    }
    if {[get_full_name $pin] in $::unannotated} {
      puts "data paths: [get_full_name $pin] of $macro has no parasitics"
      incr failures
    }
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      puts "data paths: net [get_full_name $net] of $macro has no routed wire"
      incr failures
      continue
    }
    if {!$first_net} {
      set length [expr {$length + [$wire getLength]}]
    } elseif {[llength $nets] == 1} {
      set first_cell_pin [get_property [lindex $points 1] pin]
      set length [wire_distance $wire [sta::sta_to_db_pin $pin] [sta::sta_to_db_pin $first_cell_pin]]
      if {$length eq ""} {
        puts "data paths: the wire of net [get_full_name $net] of $macro does not join its pins"
        incr failures
        set length 0
      }
    }
  }

  if {[get_cells -quiet -of_objects $end_pin] eq ""} {
    puts "data paths: [get_full_name $start_pin] ends on port [get_full_name $end_pin]"
    return [incr failures]
  }
  set pin_box [[sta::sta_to_db_pin $start_pin] getBBox]
  set register [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  set register_box [$register getBBox]
  puts $report [join [list $macro $instance [$sram getOrient] \
    [microns [$sram_box xMin]] [microns [$sram_box yMin]] \
    [get_full_name $start_pin] [microns [$pin_box xCenter]] [microns [$pin_box yCenter]] \
    [get_full_name $end_pin] [microns [$register_box xMin]] [microns [$register_box yMin]] \
    [microns $length] [llength $cells] [format "%.3f" [get_property $path slack]] \
    [format "%.3f" [expr {$end_arrival - $start_arrival}]] [join $nets " "]] "\t"]
  return $failures
}

set report [open $::env(DATA_PATHS_OUT).part w]
puts $report "# database $::env(DATA_PATHS_ODB)"
puts $report "# constraints $::env(DATA_PATHS_SDC)"
puts $report "# parasitics $::env(DATA_PATHS_SPEF)"
puts $report [join {macro instance orient macro_x macro_y start pin_x pin_y end register_x register_y
  length_um cells slack_ns delay_ns nets} "\t"]

set failures 0
foreach {macro instance registers} $read_paths {
  if {[$block findInst $instance] eq "NULL"} {
    puts "data paths: no SRAM $instance"
    exit 1
  }
  set ends [get_cells -regexp $registers]
  if {[llength $ends] != 64} {
    puts "data paths: $macro has [llength $ends] registers matching $registers, not 64"
    exit 1
  }

  set paths [find_timing_paths -from [get_pins "$instance/A_DOUT\[*\]"] -to $ends -path_delay max \
    -group_path_count 64 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] != 64} {
    puts "data paths: $macro has [llength $paths] timed read paths, not 64"
    exit 1
  }

  foreach path $paths {
    incr failures [path_row $report $macro $instance $path 0]
  }
}

foreach {macro instance} $edge_buffers {
  if {[$block findInst $instance] eq "NULL"} {
    puts "data paths: no SRAM $instance"
    exit 1
  }
  for {set bit 0} {$bit < 48} {incr bit} {
    set paths [find_timing_paths -from [get_pins "$instance/A_DOUT\[$bit\]"] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "data paths: $macro has no timed path from A_DOUT\[$bit\]"
      exit 1
    }
    incr failures [path_row $report $macro $instance [lindex $paths 0] 1]
  }
}
close $report

if {$failures > 0} {
  puts "data paths: $failures path nets lack routing or parasitics"
  exit 1
}
file rename -force $::env(DATA_PATHS_OUT).part $::env(DATA_PATHS_OUT)
