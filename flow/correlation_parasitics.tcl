# Parasitics of a routed layout as sign-off extracts them, at the slow and fast corners
source flow/read_corners.tcl
read_db $::env(CORRELATION_DB)
source $::env(LAYOUT_HOOKS)
source flow/parasitics.tcl
set block [ord::get_db_block]
set base $::env(CORRELATION_OUT)

# Sign-off's extractor does not see metal fill, so this copy of the layout drops it. Nothing is written back.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}

restore_cut_resistances
define_process_corner -ext_model_index 0 X
extract_routed $::env(RCX_RULES)

# The nets from the pads to their bond pads and ports carry no wire. Sign-off leaves them without parasitics
# and times them by the pads' Liberty, which holds the pad's own metal, where the router gives each about
# 1.6 pF of pin shapes. They are left out of the file, so the timer reads their pins alone.
set kept {}
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  } else {
    lappend kept [$net getName]
  }
}
write_spef -nets $kept $base.spef
utl::info FLW 72 "$bare nets without wire left out of $base.spef, $fills fill shapes left out of the extraction"

foreach {corner scale} [list slow $::env(MAX_RC_SCALE) fast $::env(MIN_RC_SCALE)] {
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
  if {[exec grep -m1 {^\*C_UNIT} ${base}_$corner.spef] ne "*C_UNIT $scale PF"} {
    utl::error FLW 71 "the capacitance unit of $base.spef was not scaled for the $corner corner"
  }
}
