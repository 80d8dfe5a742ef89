# Setup slack, routed length and cells of every bit read from the lane buffer and output bank SRAMs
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

proc microns {value} {
  return [format "%.1f" [expr {double($value) / $::micron}]]
}

set report [open $::env(DATA_PATHS_OUT).part w]
puts $report "# database $::env(DATA_PATHS_ODB)"
puts $report "# constraints $::env(DATA_PATHS_SDC)"
puts $report "# parasitics $::env(DATA_PATHS_SPEF)"
puts $report [join {macro instance orient macro_x macro_y start pin_x pin_y end register_x register_y
  length_um cells slack_ns delay_ns nets} "\t"]

set failures 0
foreach {macro instance registers} $read_paths {
  set sram [$block findInst $instance]
  if {$sram eq "NULL"} {
    puts "data paths: no SRAM $instance"
    exit 1
  }
  set sram_box [$sram getBBox]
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
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]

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
      if {[get_full_name $pin] in $unannotated} {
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
      set length [expr {$length + [$wire getLength]}]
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
  }
}
close $report

if {$failures > 0} {
  puts "data paths: $failures path nets lack routing or parasitics"
  exit 1
}
file rename -force $::env(DATA_PATHS_OUT).part $::env(DATA_PATHS_OUT)
