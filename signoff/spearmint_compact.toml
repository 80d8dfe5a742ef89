# Sign-off configuration of release 2.0: release 1.1's function, built again in the die that the pad ring
# allows
include = "signoff/spearmint_common.toml"
name = "spearmint-compact"
design = "build/compact/design.json"

# the compact layout's folder
[vars]
layout = "build/compact/layout"

[files]
synth = "build/eco1/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The pad-limited die (Spearmint-TSA specification, Compact die): the east side's 23 I/O cells of 80 um and
# a 1 um filler at each of its five joints beside a supply pad, which the kit's Cnt.b and TV2.b rules need,
# two 180 um corners and 140 um of bond pad and seal-ring space at each end, 2,485 um square.
[[goal]]
figure = "die_area_um2"
max = 6175225
