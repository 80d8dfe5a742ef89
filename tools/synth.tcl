# Synthesis of spearmint_chip: gatesyn tools/synth.tcl [OUT_DIR [SOURCES..]]

set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $root build synth]
if {[llength $argv] > 0} {
  set out_dir [file normalize [lindex $argv 0]]
}
file mkdir $out_dir
set_thread_count 8

# slow corner; the first file sets the units, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# SYNTH_SRAMS and SYNTH_SDC name another build's macros and functional constraints
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYNTH_SRAMS)]} {
  set srams $::env(SYNTH_SRAMS)
}
foreach macro $srams {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process rather than the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells kept out of mapping. Pads are placed by hand in the chip top. Scan flops are swapped in by the
# layout flow, one for one, so mapping uses plain flops only. Delay cells are left for hold repair.
# sg13g2_dfrbp_2 is barred by the kit's layout platform. The hold cell and the three-state drivers have
# no use in this design.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Pads connect straight to the chip's ports, so layout adds no port buffers.
set_layout_estimate -no_port_buffers

# sources: the package first
if {[llength $argv] > 1} {
  set sources [lrange $argv 1 end]
} else {
  set package [file join $root rtl spearmint_pkg.sv]
  set sources [list $package]
  foreach file [lsort [glob [file join $root rtl *.sv]]] {
    if {$file ne $package} {
      lappend sources $file
    }
  }
}
read_rtl -top spearmint_chip -ignore_assertions $sources

# Registers keep their names, polarity and count, so that the sign-off comparison with the RTL and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc [file join $root constraints func.sdc]
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir [file join $root constraints] $sdc

# The RTL as read becomes the reference of the equivalence check, so that both come from one reading.
write_reference -findings [file join $out_dir reference.findings] [file join $out_dir reference.v]

# Synthesis takes the forwarded clock as ideal, while its data leaves through the core clock tree, a flop
# and an output pad into 5 pF. The sign-off timer traces the clock through the same kind of path, so the
# clock gets it as source latency: 4.1 ns for the toggle register and its pad and 0.7 ns for the tree
# that synthesis assumes.
set_clock_latency -source 4.8 [get_clocks clk_out]

# Synthesis does not carry case values through logic, so rst_n would reach every register through the
# test-mode reset bypasses, which functional mode shuts, and its bound would set the core clock's aim.
# rst_n is left untimed here, and layout holds it to its bound.
set_false_path -from [get_ports rst_n]

# Kit cells placed in the RTL (pads, supply pads, clock gates, clock and scan muxes, SRAMs) stay as written.
set_dont_touch [get_cells -hierarchical -filter "defined(liberty_cell)"]

synthesize -effort high -stages [file join $out_dir stages]

# netlist and reports
write_netlist -flat [file join $out_dir spearmint_chip.v]
report_results > [file join $out_dir results.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 10 -format end > [file join $out_dir paths_end.txt]
report_checks -path_count 10 > [file join $out_dir paths.txt]
report_cell_usage -flat > [file join $out_dir cell_usage.txt]
report_check_types > [file join $out_dir design_rules.txt]
report_memories > [file join $out_dir memories.txt]
write_register_record -flat [file join $out_dir registers.tsv]

# cell count
set counts [dict create total 0 logic 0 flops 0 pads 0 srams 0]
set areas [dict create cells 0.0 pads 0.0 srams 0.0]
foreach cell [get_cells *] {
  set cell_type [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts total
  if {[string match sg13g2_IOPad* $cell_type]} {
    dict incr counts pads
    dict set areas pads [expr {[dict get $areas pads] + $cell_area}]
  } elseif {[string match RM_IHPSG13_* $cell_type]} {
    dict incr counts srams
    dict set areas srams [expr {[dict get $areas srams] + $cell_area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $cell_area}]
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $cell_type]} {
      dict incr counts logic
    }
  }
}
foreach cell [all_registers -cells] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    dict incr counts flops
  }
}
set report [open [file join $out_dir cell_count.txt] w]
puts $report [format "%-44s %10d" "cells, total" [dict get $counts total]]
puts $report [format "%-44s %10d" "logic cells (no buffers, ties, pads, SRAMs)" [dict get $counts logic]]
puts $report [format "%-44s %10d" "flip-flops" [dict get $counts flops]]
puts $report [format "%-44s %10d" "pads" [dict get $counts pads]]
puts $report [format "%-44s %10d" "SRAMs" [dict get $counts srams]]
puts $report [format "%-44s %10.0f" "standard-cell area, um2" [dict get $areas cells]]
puts $report [format "%-44s %10.0f" "SRAM area, um2" [dict get $areas srams]]
puts $report [format "%-44s %10.0f" "pad area, um2" [dict get $areas pads]]
close $report
