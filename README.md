# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs,
built flat as one level.

<img src="doc/layout.png" width="320" alt="routed chip, run r09">

The picture is the routed chip of runs r09 and r10 with its top two metals: the pad ring with its bond pads, the
core ring and straps of the power grid, the ten SRAMs along the west and east core edges, and the logic
in the channels between them.

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, words, registers), `doc/integration.rst` and `doc/design_review.rst`.
Run records are in `runs/`.

## Status

The chip is signed off: the sign-off command's whole run on the routed, filled GDS with pad ring and seal
ring ended with SIGNOFF PASS (run r10), with nothing open in `signoff/pending`. The RTL is frozen (see
below). The layout flow reads its routed timing with sign-off's parasitic corners and closes it in an
ECO stage on the filled layout (run r09).

The chip is one flat level, so there is no flat timing across a hierarchy to check. Every figure below is
from the extracted, filled layout unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | +0.275 ns in func and BIST | run r10 |
| hold, all modes and corners | 0 | +0.062 ns (shift and capture, fast corner) | run r10 |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints | `constraints/` |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | met | run r10 |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | met | run r10 |
| sync and flags | 8.0 ns to `clk_rd` | met | run r10 |
| SPI | 45% of its period in and out | met | run r10 |
| test modes | 40 ns, inputs from 10 ns to 16 ns after the edge | met | run r10 |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.328 / 0.273 ns slow, 1.469 / 0.170 ns typical, 0.988 / 0.121 ns fast, 8,578 sinks with 20 SRAM clock pins | run r09 |
| utilization at RTL freeze | 53% | 52.9% (own script, netlist cells and macros over the core) | run r08 |
| die | as small as the pad ring allows | 2,744 x 2,744 um, core 2,001 x 2,003 um | run r08 |
| cells | about 56,000 synthesized and 65,000 placed, corrected from the first estimate of 32,000 placed to the size that run r08 measured | 56,049 synthesized (55,971 standard cells), 64,776 after placement (r08), 74,470 in the routed layout (r10) | runs r08, r10; by unit `make synth-units` |
| static IR drop | 1.6% per rail at the workload's power | 0.40% (4.29 mV) on VSS, 0.39% (4.20 mV) on VDD | run r10 |
| power on the workload | | 55.6 mW at the slow corner | run r10 |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 57 groups, 2.75% of cell area, farthest flop 169 um | run r09 |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) | bench `test=workload` |
| merge rate | at most 8 core cycles per hit | 8.0 | bench `test=drain` |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and on the final netlist | run r10 |
| coverage | 90% of lines and branches | 98.1% of lines, 97.4% of branches | run r10 |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 28 of 30, 18 of 20; four survivors listed in `runs/r09_mutants.rst` | run r10 |
| DRC and LVS | clean, no waiver | DRC 0 markers (785 Pad.fR markers inside the kit's pads noted, not counted), LVS clean | run r10 |

The clock skew in the table is the specification's (Floorplan, Clock trunk): the spread of the rising
edge over every clock pin of clk_core in functional mode, SRAM clock pins included, at each corner with
its own parasitics and without derates, from `flow/clock_report.tcl`. The sign-off command's own figure
`clock_skew_ns` (0.663 ns on the r08 layout, 0.671 ns on r10's) is a different measure, which takes the lockup latches'
falling edge and the test modes' sinks; `runs/r09_clock_skew.rst` traces it to the clock pad's falling
edge.

Known weaknesses: four mutants survive the bench, each under conditions that no run reaches and none
shown to be equivalent (`runs/r09_mutants.rst`). The crossings check accepts the reset and the SPI read
register's crossing on their written reasons alone. The flow reads setup 0.04 to 0.54 ns worse than
sign-off on its worst endpoints, partly from its extractor's extra capacitance and its timer, whose
causes were not traced (`runs/r09_closure.rst`).

### RTL freeze

The RTL is frozen at commit ad66f98, which put the test-mode reset bypasses on a kit mux (run r08). At
freeze the placed design has 52.9% utilization by `flow/check_floorplan.py` (55,971 netlist cells and the
ten SRAMs over the core), 54.5% with the 64,776 cells after placement repair, on a die of
2,744 x 2,744 um with a core of 2,001 x 2,003 um. Coverage has been part of CI since the freeze.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the reference model's
tests, synthesis, the layout flow through global placement with its floorplan and constraint checks, the
equivalence check of the placed netlist against the RTL, and the sign-off command's early check of the
placed layout.

Other targets: `make synth`, `make synth-units`, `make floorplan`, `make place`, `make cts`,
`make route`, `make fill`, `make eco` (the ECO stage on the filled layout, which writes the final views),
`make gds`, `make layout`, `make equivalence`, `make scan-sim`, `make xprop-sim`,
`make check-scan-chain-data`, `make endpoints` with `flow/correlate.py` (the flow's slack against a
sign-off run's) and `make image`.
`make signoff` builds the chip to GDS, runs the project's own checks (clock insertion delay and skew,
spare cells, the floorplan and utilization check, the bench's chain lengths against the final netlist,
a scan shift through every chain of it and the four-state reset simulation) and then the sign-off
command's whole run. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`. Everything is built
under `build/`, which may be a link to a cache folder; nothing in it is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run signoff/spearmint.toml`),
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, OpenROAD for pictures, Verilator, KLayout and Python 3
with pytest. Synthesis, place and route, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and the step each one runs.
