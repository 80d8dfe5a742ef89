# Picture of the routed chip: cells, macros, pads, and the top two metals of the power grid
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer leaves standard cells out of narrower pictures, so this is about the smallest that shows them.
save_image -width 800 -display_option {Layers/* false} -display_option {Layers/TopMetal1 true} \
  -display_option {Layers/TopMetal2 true} -display_option {Misc/Instances/names false} $::env(IMAGE_PNG)
