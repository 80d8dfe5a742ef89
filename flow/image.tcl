# Picture of the placed chip with cells, macros and pads and none of the wiring
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer leaves standard cells out of narrower pictures, so this is about the smallest that shows them.
save_image -width 800 -display_option {Layers/* false} -display_option {Misc/Instances/names false} \
  $::env(IMAGE_PNG)
