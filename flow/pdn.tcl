# Core ring fed from the core supply pads, Metal1 rails, top-metal straps and Metal5 over the SRAMs

# supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
# The ring's lines are 10 um wide, and TopMetal2 asks 5 um beside a line wider than 5 um over a run of more
# than 50 um (SG13G2 layout rules, TopMetal2, rule TM2.bR), so the two lines of each side stand 5 um apart.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Horizontal Metal5 straps cross the SRAMs' upright Metal4 supply pins and reach up to TopMetal1
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The grid builder's own pad connection makes no straps to these pads, so the ring is joined to the ten
# core supply pads by straps of our own.
source flow/pad_straps.tcl

# The supply ports sit on the supply pads' bond pads, where the package feeds the chip.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  $port setSpecial
}
set supply_pads {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_pads $master]} {
    set net_name [dict get $supply_pads $master]
    set bond [$block findInst IO_BOND_[$inst getName]]
    set bond_pin [$bond findITerm pad]
    $bond_pin connect [$block findNet $net_name]
    $bond_pin setSpecial
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    set box [$bond getBBox]
    odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}

# The grid builder's own check runs before the pad straps and reports the pad ring as cut off, so the grid
# is checked again here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
