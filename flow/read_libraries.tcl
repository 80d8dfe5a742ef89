# Technology, cells, pads and SRAMs at the slow corner
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
