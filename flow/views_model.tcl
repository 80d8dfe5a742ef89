# Parasitics of one corner read onto the final layout, and the chip's timing model at that corner in
# functional mode. Only this corner's libraries are loaded, because with several corners the model took
# the clock-to-output times of the slow corner into every view.
source flow/views_read.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
read_db $::env(LAYOUT_DIR)/final.odb
read_sdc $views/sdc/$::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

# The only drivers that the extraction leaves out are outputs of spare cells, which drive no net, the
# tie cells of spares that an ECO has taken into use, which drive nothing now, and, where the layout was
# extracted as sign-off extracts it, the pads' drivers of nets without wire, which Liberty times alone.
read_spef $views/${design}_$corner.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set open 0
set bare 0
foreach word [split $annotation] {
  if {[regexp {^(.+)/([^/]+)$} $word -> inst term]} {
    set iterm [[$block findInst $inst] findITerm $term]
    set net [$iterm getNet]
    if {$::env(EXTRACT_AS_SIGNOFF) == 1 && $net ne "NULL" && [$net getWire] eq "NULL"} {
      incr bare
    } elseif {![regexp {^spare_} $inst] || ($net ne "NULL" && [llength [$net getITerms]] > 1)} {
      utl::warn FLW 130 "$corner parasitics miss driver $word"
      incr open
    }
  }
}
if {![regexp {Found (\d+) partially} $annotation -> partial] || $partial != 0 || $open != 0} {
  utl::error FLW 131 "$corner parasitics incomplete:\n$annotation"
}
utl::info FLW 132 "$corner parasitics complete but for [regexp -all {spare_\S+} $annotation] spare outputs that drive nothing\
 and $bare drivers of nets without wire"

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
