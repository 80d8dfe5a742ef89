# Die, core, pad ring and macro slots of release 1.0's floorplan, for the deep layout to take over
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(REFERENCE_SRAM_LEFS) {
  read_lef $lef
}
read_db $::env(REFERENCE_ODB)

set block [ord::get_db_block]
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc json_text {text} {
  return [string map {\\ \\\\ \" \\\"} $text]
}
proc box_list {rect} {
  return [join [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]] ", "]
}

set pads {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set record [format {"name": "%s", "master": "%s", "x": %s, "y": %s, "orient": "%s", "width": %s, "height": %s} \
    [json_text [$inst getName]] [$master getName] [microns $x] [microns $y] [$inst getOrient] \
    [microns [$master getWidth]] [microns [$master getHeight]]]
  if {[$master isBlock]} {
    lappend macros "{$record}"
  } elseif {[$master isPad] && [string match sg13g2_IOPad* [$master getName]]} {
    lappend pads "{$record}"
  }
}

set out [open $::env(REFERENCE_JSON) w]
puts $out [format {{"source": "%s", "die": [%s], "core": [%s], "pads": [%s], "macros": [%s]}} \
  $::env(REFERENCE_ODB) [box_list [$block getDieArea]] [box_list [$block getCoreArea]] \
  [join $pads ",\n "] [join $macros ",\n "]]
close $out
utl::info FLW 70 "release floorplan: [llength $pads] pads and [llength $macros] macros from $::env(REFERENCE_ODB)"
