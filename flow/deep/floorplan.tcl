# Floorplan stage of the deep build: scan flops, then release 1.0's die, core, pad ring and macro slots,
# with the rows of the taller lane buffers, and release 1.0's grid
source flow/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set out $::env(LAYOUT_DIR)

source flow/scan_replace.tcl

# macros, pads and cell area of this netlist
proc json_text {text} {
  return [string map {\\ \\\\ \" \\\"} $text]
}

set cell_area 0.0
set macros {}
set pad_records {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
      [json_text [$inst getName]] [$master getName] $width $height]
  } elseif {[$master isPad]} {
    set port ""
    set pad_pin [$inst findITerm pad]
    if {$pad_pin != "NULL" && [$pad_pin getNet] != "NULL"} {
      foreach bterm [[$pad_pin getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
    lappend pad_records [format {{"name": "%s", "master": "%s", "port": "%s"}} \
      [json_text [$inst getName]] [$master getName] [json_text $port]]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set needs [open $out/floorplan_needs.json w]
puts $needs [format {{"cell_area": %.1f, "macros": [%s], "pads": [%s]}} \
  $cell_area [join $macros ", "] [join $pad_records ", "]]
close $needs
puts [exec $::env(PYTHON) flow/deep/plan.py $::env(DEEP_REFERENCE) $out/floorplan_needs.json \
  $out/floorplan_plan.json $out/floorplan_plan.tcl]
source $out/floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pad ring, each pad at release 1.0's place
make_fake_io_site -name PadSite -width 1 -height 180
make_fake_io_site -name PadCornerSite -width 180 -height 180
make_io_sites -horizontal_site PadSite -vertical_site PadSite -corner_site PadCornerSite \
  -offset $ring_offset
foreach {side row} {south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST} {
  foreach pad $pads($side) {
    lassign $pad name position
    place_pad -row $row -location $position $name
  }
}
place_corners sg13g2_Corner
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# Each signal port is one pin over its bond pad on the top signal layer, in place of the bond pad's
# own pin on TopMetal2, which lies above the routing layers.
set port_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set bond [$iterm getInst]
    if {[[$bond getMaster] getName] == "bondpad_70x70"} {
      set box [$bond getBBox]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# macros, fixed where the plan puts them
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
report_design_area
