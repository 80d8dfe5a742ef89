# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs,
built flat as one level.

<img src="doc/layout.png" width="320" alt="routed chip, run r08">

The picture is the routed chip of run r08 with its top two metals: the pad ring with its bond pads, the
core ring and straps of the power grid, the ten SRAMs along the west and east core edges, and the logic
in the channels between them.

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, words, registers), `doc/integration.rst` and `doc/design_review.rst`.
Run records are in `runs/`.

## Status

The design is not signed off. The RTL is frozen (see below), and the chip has been taken to a routed,
filled GDS with seal ring, on which the whole sign-off command has run in all four modes at the slow,
typical and fast corners (run r08). The misses that remain are listed, with their figures and causes, in
`signoff/pending`.

The chip is one flat level, so there is no flat timing across a hierarchy to check. Every figure below is
from the extracted, filled layout unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | -0.079 ns on 2 endpoints in func and BIST (listed); +0.305 ns in run r07 | run r08 |
| hold, all modes and corners | 0 | +0.067 ns (shift and capture, fast corner) | run r08 |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints | `constraints/` |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | met | run r08 |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | met | run r08 |
| sync and flags | 8.0 ns to `clk_rd` | met | run r08 |
| SPI | 45% of its period in and out | met | run r08 |
| test modes | 40 ns, inputs from 10 ns to 16 ns after the edge | met | run r08 |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.185 / 0.249 ns slow, 0.948 / 0.110 ns fast, 8,578 sinks with 20 SRAM clock pins | run r08 |
| utilization at RTL freeze | 53% | 52.9% (own script, netlist cells and macros over the core) | run r08 |
| die | as small as the pad ring allows | 2,744 x 2,744 um, core 2,001 x 2,003 um | run r08 |
| cells | about 56,000 synthesized and 65,000 placed, corrected from the first estimate of 32,000 placed to the size that run r08 measured | 56,049 synthesized (55,971 standard cells), 64,776 after placement, 75,165 in the routed layout | run r08; by unit `make synth-units` |
| static IR drop | 1.6% per rail at the workload's power | 0.41% (4.41 mV) on VSS, 0.39% (4.22 mV) on VDD; worst VDD point at (1198, 923) um on Metal1 | run r08 |
| power on the workload | | 55.7 mW at the slow corner | run r08 |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 57 groups, 2.74% of cell area, farthest flop 169 um | run r08 |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) | bench `test=workload` |
| merge rate | at most 8 core cycles per hit | 8.0 | bench `test=drain` |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and on the final netlist | run r08 |
| coverage | 90% of lines and branches | 98.1% of lines, 97.4% of branches | run r08 |
| DRC and LVS | clean, no waiver | DRC 0 markers (785 Pad.fR markers inside the kit's pads noted, not counted), LVS clean | run r08 |

The clock skew in the table is the project's own measure over every clk_core sink, SRAM clock pins
included, from `flow/clock_report.tcl`. The sign-off command's own figure for clock skew (`clock_skew_ns`
in `runs/signoff.csv`) reads 0.663 ns on the same layout. It is not one of its judged items, and the
difference between the two measures has not been explained yet.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds`, `make layout`, `make equivalence`, `make scan-sim`, `make xprop-sim` and `make image`.
`make signoff` builds the chip to GDS, runs the project's own checks (clock insertion delay and skew,
spare cells, the floorplan and utilization check, a scan shift through every chain of the final netlist
and the four-state reset simulation) and then the sign-off command's whole run. Everything is built
under `build/`, which may be a link to a cache folder; nothing in it is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run signoff/spearmint.toml`),
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, OpenROAD for pictures, Verilator, KLayout and Python 3
with pytest. Synthesis, place and route, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and the step each one runs.
