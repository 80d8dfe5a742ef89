# Netlists and LEF abstract of the final layout
source flow/views_read.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]

# netlist for LVS, every cell with its supplies
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# Abstract of the chip. The signal ports of the database sit on Metal5 under the bond pads, and the router's own
# abstract blocks the pads' top metal over them, so the pins are written here as the bond pads' openings
# on the top metal, each named by its port, and every layer is blocked elsewhere.
proc microns {value} {
  return [format %.3f [expr {$value / double($::um)}]]
}

set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [expr {[$die xMax] - $die_x}]
set height [expr {[$die yMax] - $die_y}]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set pad_layer [lindex $layers end]
set bond_master [file rootname [file tail $::env(BONDPAD_LEF)]]

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;\n  SYMMETRY X Y ;"
set pads {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set bterm [dict get $ports $name]
  set use [$bterm getSigType]
  set boxes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $bond_master} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  if {[llength $boxes] == 0 || ($use ni {POWER GROUND} && [llength $boxes] != 1)} {
    utl::error FLW 120 "port $name reaches [llength $boxes] bond pads"
  }
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    puts $lef "    PORT\n      LAYER $pad_layer ;"
    puts $lef "        RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;\n    END"
    lappend pads $box
  }
  puts $lef "  END $name"
}

# The top metal is blocked in vertical strips between the pads' edges, each strip to its free spans.
puts $lef "  OBS"
foreach layer [lrange $layers 0 end-1] {
  puts $lef "    LAYER $layer ;\n      RECT [microns 0] [microns 0] [microns $width] [microns $height] ;"
}
puts $lef "    LAYER $pad_layer ;"
set edges [list 0 $width]
foreach box $pads {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach box $pads {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $left && $x2 >= $right} {
      lappend covered [list $y1 $y2]
    }
  }
  set bottom 0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y1 y2
    if {$y1 > $bottom} {
      puts $lef "      RECT [microns $left] [microns $bottom] [microns $right] [microns $y1] ;"
    }
    set bottom [expr {max($bottom, $y2)}]
  }
  if {$bottom < $height} {
    puts $lef "      RECT [microns $left] [microns $bottom] [microns $right] [microns $height] ;"
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef

# Netlist for simulation and timing, without fill, decap, pad fillers, antenna diodes and the spare cells
# with their tie cells. The database is changed only in this session and never written, so nets and spare
# cells lose their dont-touch marks here.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER} || [regexp {^spare_\d+_(tie_)?\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
write_verilog $views/$design.v
utl::info FLW 121 "$removed physical and spare cells left out of $design.v"
