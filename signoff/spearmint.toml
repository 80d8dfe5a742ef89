# Sign-off configuration of the chip, one flat level
include = "signoff/spearmint.limits.toml"
design = "design.json"

# the layout folder, for a run on another build of the same sources
[vars]
layout = "build/layout"

[files]
synth = "build/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# pads' timing views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# test modes: every port against the 40 ns scan clock, with the budgets of the specification's clocking section
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# bond pads in front of each I/O cell, from the flow's platform
[[macro]]
name = "bondpad_70x70"

# the layout's views: the flow's platform LEFs, with the I/O cells that the pad ring uses
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
