# Scan flops in place of plain ones, enable on the scan_en pad

set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_en_net [$scan_en_net getNet]
if {$scan_en_net == "NULL"} {
  utl::error FLW 10 "scan_en pad drives no net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_masters $master_name]} {
    # The scan twin has two more pins, so the flop is made anew under its own name.
    set scan_master [$db findMaster [dict get $scan_masters $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en_net
    incr swapped
  } elseif {[regexp {^sg13g2_df} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  } elseif {[regexp {^sg13g2_dl[hl]} $master_name]} {
    utl::warn FLW 14 "latch [$inst getName] stays out of the scan chains"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 12 "registers without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 13 "scan: $swapped flops swapped to scan flops"
