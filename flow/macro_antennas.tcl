# Antenna diodes at the SRAMs' signal pins. The SRAM abstracts carry no antenna values, so the router's
# own check cannot see a long wire into or out of a macro. Each input net of a macro and each gate that a
# macro drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
proc place_diode {net x y} {
  upvar block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
  # A reset tree's nets are kept from repairs, and are opened for the diode alone.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 90 "$diodes antenna diodes at SRAM pins"
