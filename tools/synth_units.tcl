# Cells and flops by unit: gatesyn tools/synth_units.tcl [OUT_DIR [FLAT_CELL_COUNT]]

set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $root build synth_units]
if {[llength $argv] > 0} {
  set out_dir [file normalize [lindex $argv 0]]
}
set flat_count_file [file join $root build synth cell_count.txt]
if {[llength $argv] > 1} {
  set flat_count_file [file normalize [lindex $argv 1]]
}
file mkdir $out_dir
set_thread_count 8

# Libraries, cell choice and constraints follow tools/synth.tcl, so that the counts differ from the
# flat netlist only by what the kept borders cost.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -no_port_buffers

# Every module keeps its borders and nothing is optimised across them, so each cell belongs to the
# instance whose logic it builds. Buffers on nets between units land in the instance above them.
set_keep_hierarchy -all

set package [file join $root rtl spearmint_pkg.sv]
set sources [list $package]
foreach file [lsort [glob [file join $root rtl *.sv]]] {
  if {$file ne $package} {
    lappend sources $file
  }
}
read_rtl -top spearmint_chip -ignore_assertions $sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file join $root constraints] [file join $root constraints func.sdc]
set_clock_latency -source 4.8 [get_clocks clk_out]
set_false_path -from [get_ports rst_n]
set_dont_touch [get_cells -hierarchical -filter "defined(liberty_cell)"]

synthesize -effort high

report_cell_usage > [file join $out_dir cell_usage.txt]

# Units of the specification's size table, by cell name. The first pattern that matches wins. Units
# that hold an SRAM wrapper leave its cells to the memory row.
set units {
  "receivers and hit FIFOs"           {g_lane_in\[|u_drop_sync/}
  "correction lane and loops"         {u_corr_lane/|u_track_loop/}
  "edge units"                        {u_edge_unit/(?!u_buffer/)}
  "sorters"                           {u_hit_sorter/|u_sorter_gate/|\.sorter_trail}
  "lane buffer control and merge"     {u_lane_buf/(?!u_sram/)|u_hit_merge/}
  "output FIFO and port"              {u_out_fifo/(?!g_bank\[\d\]\.u_sram/)|u_out_port/}
  "SPI target, registers, sync"       {u_spi_target/|u_reg_file/|u_sync_gen/}
  "memory BIST and wrappers"          {u_mbist/|u_sram/|u_buffer/}
  "reset controller and clock muxes"  {u_reset_ctrl/|_clock_mux/}
  "pads and chip top"                 {.}
}

set flops [dict create]
foreach cell [all_registers -cells] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    dict set flops [get_full_name $cell] 1
  }
}

# counts by unit and by instance
proc add_one {counts_name key field} {
  upvar $counts_name counts
  dict set counts $key $field [expr {[dict get $counts $key $field] + 1}]
}

set unit_counts [dict create]
foreach {unit pattern} $units {
  dict set unit_counts $unit [dict create cells 0 flops 0 buffers 0 blocks 0]
}
set instance_counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cell_type [get_property $cell ref_name]
  set cut [string last / $name]
  set instance [expr {$cut < 0 ? "(chip top)" : [string range $name 0 [expr {$cut - 1}]]}]
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      break
    }
  }
  if {![dict exists $instance_counts $instance]} {
    dict set instance_counts $instance [dict create unit $unit cells 0 flops 0 blocks 0]
  } elseif {[dict get $instance_counts $instance unit] ne $unit} {
    dict set instance_counts $instance unit "(several)"
  }

  # Pads and SRAMs are counted apart from the standard cells.
  if {[string match sg13g2_IOPad* $cell_type] || [string match RM_IHPSG13_* $cell_type]} {
    add_one unit_counts $unit blocks
    add_one instance_counts $instance blocks
    continue
  }
  add_one unit_counts $unit cells
  add_one instance_counts $instance cells
  if {[dict exists $flops $name]} {
    add_one unit_counts $unit flops
    add_one instance_counts $instance flops
  }
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $cell_type]} {
    add_one unit_counts $unit buffers
  }
}

# flat netlist for comparison
set flat [dict create]
set flat_in [open $flat_count_file r]
foreach line [split [read $flat_in] \n] {
  if {[regexp {^(.*\S)\s+(\d+)$} $line -> label value]} {
    dict set flat $label $value
  }
}
close $flat_in
set flat_cells [expr {[dict get $flat "cells, total"] - [dict get $flat pads] - [dict get $flat SRAMs]}]
set flat_flops [dict get $flat flip-flops]

# report
set report [open [file join $out_dir units.txt] w]
set line [string repeat - 84]
puts $report "Standard cells by unit, synthesized with every module kept (pads and SRAMs apart)"
puts $report ""
puts $report [format "%-36s %10s %10s %14s %10s" unit cells flops "buffers, ties" "pads, SRAMs"]
puts $report $line
set total [dict create cells 0 flops 0 buffers 0 blocks 0]
foreach {unit pattern} $units {
  set counts [dict get $unit_counts $unit]
  puts $report [format "%-36s %10d %10d %14d %10d" $unit [dict get $counts cells] [dict get $counts flops] \
    [dict get $counts buffers] [dict get $counts blocks]]
  foreach key {cells flops buffers blocks} {
    dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
  }
}
puts $report $line
puts $report [format "%-36s %10d %10d %14d %10d" total [dict get $total cells] [dict get $total flops] \
  [dict get $total buffers] [dict get $total blocks]]
puts $report [format "%-36s %10d %10d" "flat netlist" $flat_cells $flat_flops]
puts $report [format "%-36s %+9.1f%% %+9.1f%%" "kept borders against flat" \
  [expr {100.0 * ([dict get $total cells] - $flat_cells) / $flat_cells}] \
  [expr {100.0 * ([dict get $total flops] - $flat_flops) / $flat_flops}]]
puts $report ""
puts $report "Standard cells by instance, each without the kept instances below it"
puts $report ""
puts $report [format "%-60s %-34s %8s %8s %12s" instance unit cells flops "pads, SRAMs"]
puts $report [string repeat - 126]
foreach instance [lsort [dict keys $instance_counts]] {
  set counts [dict get $instance_counts $instance]
  puts $report [format "%-60s %-34s %8d %8d %12d" $instance [dict get $counts unit] [dict get $counts cells] \
    [dict get $counts flops] [dict get $counts blocks]]
}
close $report
