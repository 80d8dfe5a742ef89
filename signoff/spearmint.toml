# Sign-off configuration of the chip, one flat level
include = "signoff/spearmint_common.toml"
design = "design.json"

# the layout folder, for a run on another build of the same sources
[vars]
layout = "build/layout"

[files]
synth = "build/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
