# Sign-off configuration of release 1.1, the late-drop alarm made in metal on the release 1.0 layout
include = "signoff/spearmint_common.toml"
name = "spearmint-eco1"
design = "build/eco1/design.json"

# the ECO's layout folder, and the release 1.0 layout that it starts from
[vars]
layout = "build/eco1/layout"
release = "build/layout"

[files]
synth = "build/eco1/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO changes connections and wires only, and its new wires lie on Metal1 to Metal3. The old next state
# of alarm_core keeps its wire on Via3 and above as a stub, cut from the register's D pin on Via1 and Via2.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only change on the release 1.0 layout with its spare cells, on Metal1 to Metal3, Via1 and Via2"

# No cell is added, removed, moved or resized. Sign-off counts 95 rerouted nets: the 94 that the ECO connects
# (45 new nets, 18 that gain loads, 30 that lose a pin and are routed again, and the one that is cut from
# its lost pin and gains a branch) and the metal fill, which the ECO clears and lays again where its new
# wires lie. With release 1.0's fill put back into the ECO layout, sign-off counts 94.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 95
