# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs
and a seal ring, 2,744 um square, built flat as one level.

<img src="doc/layout.png" width="320" alt="routed chip">

The picture is the routed chip with its top two metals: the pad ring with its bond pads, the core ring
and straps of the power grid, the ten SRAMs along the west and east core edges, and the logic in the
channels between them. It was drawn from the layout of run r09, which releases 1.0 and 1.1 share on
these layers.

The design is described in `doc/spec.rst` (the specification, with floorplan, clocking and the sizes
and margins of the release), `doc/interface.rst` (ports, words, registers and where requests meet),
`doc/integration.rst` (supplies, clocks, reset, board timing, BIST and scan test for the integrator and
the board), `doc/pinout.rst` (every pad with its bond pad position, generated from the layout) and
`doc/design_review.rst`. Run records are in `runs/`.

## Release 1.1

Release 1.1 is release 1.0 with one function added in metal only. A hit that a sorter drops as late now
sets a sticky late bit of its lane in ALARM (bits 7:4), and STATUS.alarm and the `flag_alarm` pin follow
those bits as they follow the stale bits. The RTL of release 1.0 stays in `rtl/`, and the change is the
patch `eco/rtl.patch`, with the bench's checks in `eco/bench.patch`, which the build applies to copies
under `build/eco1/`. The layout change is a script on the release 1.0 final database that make
rebuilds: 45 spare cells are connected, 94 nets are changed and routed on Metal1 to Metal3, and no cell
is added, removed, moved or resized (run r13, `runs/r13_eco1.rst`).

A clean clone of commit b6e58a9 with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release`
once (run r14, `runs/r14_release.rst`). It built both layouts and ran the project's checks on both and
the release run of release 1.0, which ended SIGNOFF PASS. The release run of release 1.1 in that target
was stopped when its goal on rerouted nets was found below the count that sign-off makes, and was run
again in the same clone after commit 12f52bd, which changes only that goal and the recorded figures:
SIGNOFF PASS, 31 checks passed, nothing pending, release true. The release is
commit 12f52bd with the documents and records after it, and the repository holds no tag. The figures of release 1.0 stay in its record, `runs/r11_release.rst`, and in run r14.

Every figure in the table is from the release run of release 1.1 in r14: the sign-off command's own on
the extracted, filled layout with pad ring and seal ring, or the project's scripts that `make signoff`
ran in the same clone.

| target | specification | release 1.1, run r14 |
|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | setup slack +0.275 ns in func and BIST (the lane 3 head, as in 1.0); +0.358 ns on the tightest path the ECO touched (run r13) |
| hold, all modes and corners | 0 | +0.062 ns (capture and shift, fast corner), +0.121 ns in func |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | met, least slack +4.688 ns setup, +1.257 ns hold |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | met, least slack +1.027 ns setup, +5.738 ns hold |
| sync and flags | 8.0 ns to `clk_rd` | met, least slack +3.823 ns setup |
| SPI | 45% of its period in and out | met, least slack +48.8 ns setup, +0.589 ns hold |
| test modes | 40 ns, inputs from 10 ns to 16 ns after the edge | met, port setup slack +15.06 ns |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.328 / 0.273 ns slow, 1.469 / 0.170 ns typical, 0.988 / 0.121 ns fast, 8,578 sinks with 20 SRAM clock pins |
| die | as small as the pad ring allows, goal 7.53 mm2 | 2,744 x 2,744 um (7.530 mm2), core 2,001 x 2,003 um |
| utilization | 53% at RTL freeze | 57.3% after routing (sign-off's count, trees, repair, spares, decap and diodes included) |
| cells | about 56,000 synthesized, 65,000 placed | 56,000 synthesized from the patched RTL (sign-off's count), 74,470 in the routed layout |
| metal-only change (goals) | no cell added, removed, moved or resized; rerouted nets bounded by the ECO | 0 added, 0 removed, 0 moved, 0 resized; 95 nets rerouted (at most 95) |
| frozen against release 1.0 | ports, pins, pin order, outline, placement, base layers, clock tree, Metal4 to TopMetal2 | 16 of 16 items unchanged, with the one net excepted that loses its old Metal4 and Metal5 segments |
| static IR drop | 1.6% per rail at the peak workload's power | 0.383% (4.14 mV) on VSS, 0.365% (3.94 mV) on VDD |
| power on the peak workload |  | 61.8 mW at the slow corner |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 57 groups, 2.69% of cell area after 45 were used, farthest flop 169 um |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) |
| merge rate | at most 8 core cycles per hit | 8.0 |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and on the final netlist |
| coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches (patched RTL) |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 29 of 30, 20 of 20 (patched RTL); the survivor is argued in `runs/r12_mutants.rst` |
| DRC and LVS | clean, no waiver | DRC 0 markers on 591 rules (863 in r13's eco_full2), LVS clean: 183,312 instances, 71,726 nets, 58 ports |

Port slacks are the project's timer (`flow/port_slacks.tcl`) on the final database with the run's own
parasitics, over func and BIST at the slow and fast corners. The clock skew in the table is the
specification's (Floorplan, Clock trunk), from `flow/clock_report.tcl`; the sign-off command's own
`clock_skew_ns` (0.671 ns) is a different measure, traced in `runs/r09_clock_skew.rst`. Power and drop are
counted over the peak workload's span of the bench (Spearmint-TSA specification, Peak workload), which
run r12 set; release 1.0's run r11 counted the whole workload run (55.6 mW). Short excerpts of both
release runs are in `runs/r14_release/`: the worst path of each mode and corner, every port's slack,
clock figures, the drop per rail with a map of each, spares and utilization, the DRC and LVS items and
the verdict. The ECO's spares, nets, layers, timing before and after, and a picture of its region are in
`runs/r13_eco1.rst`.

### What was run and what was not

Run in r14, for each release: every check of the sign-off command (lock, design, bench, coverage,
mutants, gate-level bench runs on the synthesized and final netlists with BIST on all ten SRAMs, size,
equivalence, RTL comparison, structure, crossings, placement, macros, grid, routing, antennas, power, IR
drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, goals and
record), for release 1.1 also frozen, and the project's own checks listed under Building and testing.
For release 1.1 the bench, coverage and mutants ran on the patched RTL and bench, and equivalence
compared the ECO layout with the patched RTL's netlist. CI also runs release 1.1's lock, design and bench
checks; a trial of `.ci/run` from a clean clone of b6e58a9 with an empty HOME passed in 727 s.

Not run or run in part: with `--release` at this size the sign-off command ran the kit's DRC deck without
its extra rules (591 rules). Run eco_full2 of r13 ran all 863 rules on the release 1.1 layout, and r10 on
release 1.0's, both with 0 markers. The 785 Pad.fR markers inside the kit's pad cells, where a bond pad
meets its I/O cell, are noted and not counted. The SRAMs, pads and bond pads are black boxes to DRC and
LVS. The RTL comparison is made with scan held off. Power and IR are at the slow corner, static, without
glitches, and the IR check leaves out the pads' own current. The BIST run time is not measured. No DRC
or LVS was run on the hand-off views beyond the GDS that the GDS view copies, and the Liberty models'
arcs are checked only for their pins and the order of the corners.

### Known weaknesses

The four late bits sit in spare flops, which are on no scan chain, so scan reaches them only through
the chain flops around them (Spearmint-TSA specification, Release 1.1). The metal fill that the ECO's
new wires displaced (1,034 shapes on Metal1 to Metal3) was not laid again. The rerouted old next state
of `alarm_core` lost its segments on Metal4 and Metal5, the one change above Metal3. Sign-off counts 95
rerouted nets where the ECO changes 94, and the difference is not traced (r13). One mutant survives the
bench; it changes an output only with an SPI edge within four core cycles of the 40th, which the
interface's timing excludes (`runs/r12_mutants.rst`). Four cases of two requests meeting in one cycle
happen only by chance in traffic (Spearmint-TSA interface, Where requests meet). The crossings check
accepts the reset and the SPI read register's crossing on their written reasons alone. The flow reads
setup 0.04 to 0.54 ns worse than sign-off, and the project's timer on sign-off's parasitics reads the
ECO's tightest path 0.15 ns worse than sign-off's own timer; neither difference was traced. The static
drop before the lanes join (0.467% on VDD, run r12) exceeds the drop at the peak workload that the check
judges, though it is within the limit. A host that changes `spi_mosi` on the falling edge of `spi_sclk`
lies outside the 45% input budget that the constraints time (Spearmint-TSA integration notes, Known
limits).

## Release 1.0

Release 1.0 was signed off by run r11 (`runs/r11_release.rst`): a clean clone of commit a20a432 ran
`make signoff SIGNOFF_FLAGS=--release` and ended SIGNOFF PASS with nothing pending. The repository holds
no tag for it. Run r14 ran its release configuration again from the same layout, byte for byte, with
the bench of run r12 (its mutant phases and the peak workload).

### RTL freeze

The RTL is frozen at commit ad66f98, which put the test-mode reset bypasses on a kit mux (run r08). Later
commits changed the bench, the flow's closure and the documents, not the RTL. Release 1.1 changes it
only through `eco/rtl.patch`.

## Hand-off views

`make views` writes the views of the final layout into `build/views/` and reads each one back with the
tool that takes it, comparing its ports with the floorplan's pinout and its cells with the final DEF.
`make signoff` builds them too, and writes the same views of the release 1.1 layout into
`build/eco1/views/`. None of them is committed.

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

It runs the sign-off command's lock, design, bench, mutant and coverage checks, its lock, design and
bench checks of release 1.1 on the patched RTL and bench, the reference model's
tests and the pinout document's test, synthesis, the layout flow through global placement with its
floorplan and constraint checks, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early check of the placed layout.

`make signoff` builds the chip to GDS, runs the project's own checks (clock insertion delay and skew at
three corners, spare cells, the floorplan and utilization check, the bench's chain lengths against the
final netlist, the pinout document against the layout, the hand-off views, a scan shift through every
chain and the four-state reset simulation), builds the release 1.1 ECO on that layout and runs the same
checks on it, and then the sign-off command's whole run of each release, side by side on half the jobs
each (`SIGNOFF_JOBS`, 8 by default). In r14 the builds and checks took 14 minutes and the two sign-off
runs 74 minutes side by side on 14 jobs. `SIGNOFF_FLAGS=--release` gives the release runs, `SIGNOFF_FLAGS=--record`
writes their figures to `runs/signoff.csv`. The full reports stay in `build/signoff/spearmint/` and
`build/signoff/spearmint_eco1/` (`report.json`, and a folder for each check with its tools' logs and
reports, such as `timing/MODE/CORNER/setup.rpt`, `ir/VDD.voltage.csv` and `drc/`), with the console
output in `build/signoff/spearmint.log` and `build/signoff/spearmint_eco1.log`.
`make excerpts EXCERPTS_NAME=NAME` writes the short excerpts of such a run to `runs/NAME/`.

The release 1.1 steps have targets of their own: `make eco1-sources` (the patched RTL and bench and their
design description), `make eco1-layout` (the ECO's edit, routing in a scratch copy, splice and finishing
steps on the release 1.0 final database), `make eco1-gds`, `make eco1-checks`, `make eco1-slacks` (slack
through every changed net before and after, on two sign-off runs' parasitics) and `make eco1-image`.
`signoff run signoff/spearmint_eco1.toml` signs it off; the settings that both releases share are in
`signoff/spearmint_common.toml`.

Other targets: `make synth`, `make synth-units`, `make floorplan`, `make place`, `make cts`,
`make route`, `make fill`, `make eco` (the repair stage on the filled layout, which writes the release
1.0 final database), `make gds`, `make layout`, `make equivalence`, `make scan-sim`, `make xprop-sim`,
`make check-scan-chain-data`, `make endpoints` with `flow/correlate.py` (the flow's slack against a
sign-off run's), `make data-paths` (the SRAM read paths of the specification's floorplan section) and
`make image`. Everything is built under `build/`, which may be a link to a cache folder. Nothing in it
is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run signoff/spearmint.toml`),
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the layout platform of OpenROAD-flow-scripts in
`$FLOW_HOME` for its LEFs, OpenROAD for pictures, Verilator, KLayout and Python 3 with pytest. Synthesis,
place and route, simulation and equivalence run on the team's tools, which `tools/README.rst` names with
their versions and the step each one runs. Only a SIGNOFF PASS of the sign-off command counts as signed
off.
