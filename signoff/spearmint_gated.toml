# Sign-off configuration of release 2.2: release 2.0 with its registers clock-gated and the errata of
# releases 1.0 to 2.1 mended
include = "signoff/spearmint_common.toml"
name = "spearmint-gated"
design = "build/gated/design.json"

[vars]
layout = "build/gated/layout"

[files]
synth = "build/gated/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# TopMetal2 beside its wide lines (SG13G2 layout rules, TopMetal2, rule TM2.bR), which the kit's deck misses
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# release 2.0's die (Spearmint-TSA specification, Compact die)
[[goal]]
figure = "die_area_um2"
max = 6175225

# Spearmint-TSA specification, Release 2.1 (kept by release 2.2)
[[goal]]
figure = "power_mw"
max = 50.0
