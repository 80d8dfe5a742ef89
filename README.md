# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs
and a seal ring, 2,744 um square, built flat as one level.

<img src="doc/layout.png" width="320" alt="routed chip">

The picture is the routed chip of release 1.0 with its top two metals: the pad ring with its bond pads,
the core ring and straps of the power grid, the ten SRAMs along the west and east core edges, and the
logic in the channels between them. It was drawn from the layout of run r09, which the release run r11
rebuilt byte for byte.

The design is described in `doc/spec.rst` (the specification, with floorplan, clocking and the sizes
and margins of the release), `doc/interface.rst` (ports, words, registers and where requests meet),
`doc/integration.rst` (supplies, clocks, reset, board timing, BIST and scan test for the integrator and
the board), `doc/pinout.rst` (every pad with its bond pad position, generated from the layout) and
`doc/design_review.rst`. Run records are in `runs/`.

## Release 1.0

The chip is signed off as release 1.0. A clean clone of commit a20a432 with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--release` once, end to end, which ends with
`signoff run signoff/spearmint.toml --release`: SIGNOFF PASS, 30 checks passed, nothing pending (run r11,
`runs/r11_release.rst`). The release is commit a20a432, and the repository holds no tag for it. Commits after a20a432 change only the documents and
the run records. Every figure in the table is from that run: the sign-off command's own on the extracted,
filled layout with pad ring and seal ring, or the project's scripts that `make signoff` ran in it.

| target | specification | release run r11 |
|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | setup slack +0.275 ns in func and BIST |
| hold, all modes and corners | 0 | +0.062 ns (capture and shift, fast corner), +0.121 ns in func |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | met, least slack +4.688 ns setup, +1.257 ns hold |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | met, least slack +1.027 ns setup, +5.738 ns hold |
| sync and flags | 8.0 ns to `clk_rd` | met, least slack +3.823 ns setup |
| SPI | 45% of its period in and out | met, least slack +48.8 ns setup, +0.589 ns hold |
| test modes | 40 ns, inputs from 10 ns to 16 ns after the edge | met, setup slack +15.08 ns |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.328 / 0.273 ns slow, 1.469 / 0.170 ns typical, 0.988 / 0.121 ns fast, 8,578 sinks with 20 SRAM clock pins |
| die | as small as the pad ring allows, goal 7.53 mm2 | 2,744 x 2,744 um (7.530 mm2), core 2,001 x 2,003 um |
| utilization | 53% at RTL freeze | 57.3% after routing (sign-off's count, trees, repair, spares, decap and diodes included) |
| cells | about 56,000 synthesized and 65,000 placed, corrected from the first estimate of 32,000 placed | 56,025 synthesized (sign-off's count), 74,470 in the routed layout; by unit `make synth-units` |
| static IR drop | 1.6% per rail at the workload's power | 0.40% (4.29 mV) on VSS, 0.39% (4.20 mV) on VDD |
| power on the workload |  | 55.6 mW at the slow corner |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 57 groups, 2.75% of cell area, farthest flop 169 um |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) |
| merge rate | at most 8 core cycles per hit | 8.0 |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and on the final netlist |
| coverage | 90% of lines and branches | 98.1% of lines, 97.4% of branches |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 28 of 30, 18 of 20; four survivors listed in `runs/r09_mutants.rst` |
| DRC and LVS | clean, no waiver | DRC 0 markers on 591 rules (the kit's extra rules not run, see below), LVS clean |

Port slacks are the project's timer (`flow/port_slacks.tcl`) on the final database with the run's own
parasitics, over func and BIST at the slow and fast corners. The clock skew in the table is the
specification's (Floorplan, Clock trunk): the spread of the rising edge over every clock pin of clk_core
in functional mode, SRAM clock pins included, at each corner with its own parasitics and without
derates, from `flow/clock_report.tcl`. The sign-off command's own figure `clock_skew_ns` (0.671 ns in
r11) is a different measure, which takes the lockup latches' falling edge and the test modes' sinks.
`runs/r09_clock_skew.rst` traces it to the clock pad's falling edge. Short excerpts of the run's reports
are in `runs/r11_release/`: the worst path of each mode and corner, every port's slack, clock figures,
the drop per rail with a map of each, spares and utilization, the DRC and LVS items and the verdict.

### What was run and what was not

Run in r11: every check of the sign-off command (lock, design, bench, coverage, mutants, gate-level
bench runs on the synthesized and final netlists, size, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical, SDC, constraints, exceptions, goals and record), and the project's own
checks listed under Building and testing. The sign-off command found nothing to judge for frozen,
rebuilt, levels and faults, since the configuration names none.

Not run or run in part: with `--release` on a design of this size, the sign-off command ran the kit's DRC
deck without its extra rules (591 rules). Run r10 ran all 863 on a GDS that differs from this one only in
its header dates, also with 0 markers. The 785 Pad.fR markers inside the kit's pad cells, where a bond pad
meets its I/O cell, are noted and not counted. The RTL comparison is made with scan held off, and rests on random cycles
for 55 of 32,114 compare points. The SRAMs, pads and bond pads are black boxes to DRC and LVS. The BIST run time is
not measured. No DRC or LVS was run on the hand-off views beyond the GDS that the GDS view copies, and the
Liberty models' arcs are checked only for their pins and the order of the corners.

### Known weaknesses

Four mutants survive the bench, each under conditions that no run reaches, and none was shown to be
equivalent (`runs/r09_mutants.rst`). Four cases of two requests meeting in one cycle happen only by
chance in traffic, because the pins cannot line them up (Spearmint-TSA interface, Where requests meet).
The crossings check accepts the reset and the SPI read register's crossing on their written reasons
alone. The flow reads setup 0.04 to 0.54 ns worse than sign-off on its worst endpoints, partly from its
extractor's extra capacitance and its timer, whose causes were not traced (`runs/r09_closure.rst`). A
host that changes `spi_mosi` on the falling edge of `spi_sclk` lies outside the 45% input budget that
the constraints time (Spearmint-TSA integration notes, Known limits).

### RTL freeze

The RTL is frozen at commit ad66f98, which put the test-mode reset bypasses on a kit mux (run r08). Later
commits changed the bench, the flow's closure and the documents, not the RTL.

## Hand-off views

`make views` writes the views of the final layout into `build/views/` and reads each one back with the
tool that takes it, comparing its ports with the floorplan's pinout and its cells with the final DEF.
`make signoff` builds them too. None of them is committed.

| view | file in `build/views/` | read back by |
|---|---|---|
| GDS with pads, SRAMs, seal ring and fill | `spearmint_chip.gds` | KLayout: top cell, die size, pad labels on bond pads |
| netlist with supplies and every physical cell, for LVS | `spearmint_chip_lvs.v` | the router: linked, cells against the DEF |
| netlist without supplies, fill, decap, diodes or spares, for simulation and timing | `spearmint_chip.v` | the router: linked, cells against the DEF |
| SPEF at the slow (C x 1.12), typical and fast (C x 0.88) extraction corners | `spearmint_chip_{slow,typ,fast}.spef` | the timer: every driven net annotated |
| SDC of each mode as the timer writes it | `spearmint_chip_{func,bist,capture,shift}.sdc` | the timer on the netlist: no warning, same clocks |
| LEF abstract: outline, bond pads as pins by port, obstructions | `spearmint_chip.lef` | the router: size equals the die, one pin per bond pad |
| Liberty model of the ports, func mode, one session a corner | `spearmint_chip_{slow,typ,fast}.lib` | the timer: pins and directions, slow slower than fast |

The Liberty models are written from the functional constraints without the board's driving cell, and
they leave out path exceptions that end at a pin inside the chip. `doc/pinout.rst` is written by
`make pinout` from the final layout and checked by `make check-pinout`.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the reference model's
tests and the pinout document's test, synthesis, the layout flow through global placement with its
floorplan and constraint checks, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early check of the placed layout.

`make signoff` builds the chip to GDS (about eight minutes on 8 cores), runs the project's own checks
(clock insertion delay and skew at three corners, spare cells, the floorplan and utilization check, the
bench's chain lengths against the final netlist, the pinout document against the layout, the hand-off
views, a scan shift through every chain and the four-state reset simulation) and then the sign-off
command's whole run, about an hour on 8 cores in r11 and two hours in r10, whose DRC ran the kit's extra rules. `SIGNOFF_FLAGS=--release` gives the release run,
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. The full sign-off reports stay
in `build/signoff/spearmint/` (`report.json`, and a folder for each check with its tools' logs and
reports, such as `timing/MODE/CORNER/setup.rpt`, `ir/VDD.voltage.csv` and `drc/`), with the console
output in `build/signoff/spearmint.log`. `make excerpts EXCERPTS_NAME=NAME` writes the short excerpts
of such a run to `runs/NAME/`.

Other targets: `make synth`, `make synth-units`, `make floorplan`, `make place`, `make cts`,
`make route`, `make fill`, `make eco` (the ECO stage on the filled layout, which writes the final
database), `make gds`, `make layout`, `make equivalence`, `make scan-sim`, `make xprop-sim`,
`make check-scan-chain-data`, `make endpoints` with `flow/correlate.py` (the flow's slack against a
sign-off run's) and `make image`. Everything is built under `build/`, which may be a link to a cache
folder. Nothing in it is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run signoff/spearmint.toml`),
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the layout platform of OpenROAD-flow-scripts in
`$FLOW_HOME` for its LEFs, OpenROAD for pictures, Verilator, KLayout and Python 3 with pytest. Synthesis,
place and route, simulation and equivalence run on the team's tools, which `tools/README.rst` names with
their versions and the step each one runs. Only a SIGNOFF PASS of the sign-off command counts as signed
off.
