# Technology, cells, pads and SRAMs at the one corner of VIEW_CORNER
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIBS) {
  read_liberty $lib
}
