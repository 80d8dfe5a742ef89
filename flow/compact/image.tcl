# Picture of a placed floorplan: pads, macros and standard cells
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 900 -display_option {Layers/* false} -display_option {Misc/Instances/names false} \
  $::env(IMAGE_PNG)
