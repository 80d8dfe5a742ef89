# Reads one hand-off view back in a fresh session and lists what it holds for flow/check_views.py
set design $::env(DESIGN)
set view $::env(VIEW_FILE)
set report [open $::env(VIEW_REPORT) w]

switch $::env(VIEW_CHECK) {
  netlist {
    # netlist linked against the cells' LEF, with its cells by master and its ports
    source flow/views_read.tcl
    read_liberty views/bondpad_70x70.lib
    read_verilog $view
    link_design $design
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
      dict incr cells [[$inst getMaster] getName]
    }
    dict for {master count} $cells {
      puts $report "cell $master $count"
    }
    foreach bterm [$block getBTerms] {
      puts $report "port [$bterm getName] [$bterm getIoType]"
    }
  }
  sdc {
    # constraints on the netlist for timing, which must read without a warning and give the same clocks
    source flow/views_read.tcl
    read_liberty views/bondpad_70x70.lib
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
    puts "reading back $view"
    read_sdc $view
    puts "read back $view"
    set clocks [open $::env(VIEW_CLOCKS)]
    set expected [lsort [split [string trim [read $clocks]] "\n"]]
    close $clocks
    set found {}
    foreach clock [all_clocks] {
      lappend found "[get_name $clock] [get_property $clock period]"
    }
    if {[lsort $found] ne $expected} {
      utl::error FLW 140 "clocks of $view: [lsort $found], not $expected"
    }
    foreach clock $found {
      puts $report "clock $clock"
    }
  }
  lef {
    # abstract alone on the technology
    read_lef $::env(TECH_LEF)
    read_lef $view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      utl::error FLW 141 "$view holds no $design"
    }
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $report "size [expr {[$master getWidth] / double($um)}] [expr {[$master getHeight] / double($um)}]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $report [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
            [$mterm getSigType] [[$box getTechLayer] getName] [expr {[$box xMin] / double($um)}] \
            [expr {[$box yMin] / double($um)}] [expr {[$box xMax] / double($um)}] [expr {[$box yMax] / double($um)}]]
        }
      }
    }
  }
  liberty {
    # timing model, with its ports and their directions
    read_liberty $view
    set library [get_name [get_libs *]]
    if {[get_lib_cells -quiet $library/$design] eq ""} {
      utl::error FLW 142 "$view holds no cell $design"
    }
    foreach pin [get_lib_pins $library/$design/*] {
      puts $report "pin $library [get_name $pin] [get_property $pin direction]"
    }
  }
}
close $report
