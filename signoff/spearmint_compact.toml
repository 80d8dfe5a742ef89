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

# The die that is built (Spearmint-TSA specification, Compact die): the east side's 23 I/O cells of 80 um
# and a 1 um filler at each of its five joints beside a supply pad, two 180 um corners and 140 um of bond
# pad and seal-ring space at each end, 2,485 um square. Three fillers sit at VDD and IOVDD joints, where
# the kit's Cnt.b rule needs them; the two after VSS and IOVSS are margin, and without them the die would
# be 2,483 um.
[[goal]]
figure = "die_area_um2"
max = 6175225
