# Extraction of a layout's DEF, read with the chip's LEFs, as sign-off extracts it: the technology LEF's cut
# resistances and the platform's extraction rules. Called by extract_as_signoff in flow/parasitics.tcl.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(SRAM_LEFS) $::env(BONDPAD_LEF)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source flow/parasitics.tcl
restore_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
