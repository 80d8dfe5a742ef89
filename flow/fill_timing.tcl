# Timing of the filled final layout with the fill counted: the router's extraction, which reads the fill
# shapes of the database as neighbouring metal, then one mode at one corner in a session of its own
set out $::env(FILL_TIMING_DIR)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# extraction, with a copy for each corner scaled as sign-off scales its parasitic corners
if {$::env(FILL_TIMING_STEP) eq "extract"} {
  read_db $::env(FILL_TIMING_ODB)
  set fills [llength [[ord::get_db_block] getFills]]
  if {$fills == 0} {
    utl::error FLW 80 "$::env(FILL_TIMING_ODB) holds no metal fill"
  }
  source flow/parasitics.tcl
  restore_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/filled.spef
  foreach {corner scale} [list slow $::env(MAX_RC_SCALE) fast $::env(MIN_RC_SCALE)] {
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $out/filled.spef > $out/filled_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} $out/filled_$corner.spef] ne "*C_UNIT $scale PF"} {
      utl::error FLW 81 "the capacitance unit of $out/filled.spef was not scaled for the $corner corner"
    }
  }
  utl::info FLW 82 "$fills fill shapes, [exec grep -c {^\*D_NET} $out/filled.spef] nets extracted"
  exit
}

# worst setup and hold path of one mode at one corner
set corner $::env(FILL_TIMING_CORNER)
set mode $::env(FILL_TIMING_MODE)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_TIMING_ODB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FILL_TIMING_SPEF)

set result [open $out/${mode}_$corner.txt w]
foreach {check type} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 83 "no $check path in $mode at the $corner corner"
  }
  puts $result [format "%s %s %s %.4f %s" $mode $corner $check {*}$worst]
}
close $result
