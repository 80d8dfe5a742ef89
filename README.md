# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs
and a seal ring, built flat as one level, in two dies: 2,744 um square and the compact 2,485 um square.
Release 3.0 is a derivative with lane buffers of 1,024 hits on the 2,744 um die.

## What the repository builds

`make signoff` builds five releases from the committed files and signs off each one.

| release | function | die | layout | sign-off configuration | status |
|---|---|---|---|---|---|
| 1.0 | the first function | 2,744 um square (7.530 mm2) | the flow from the RTL (`make gds`) | `signoff/spearmint.toml` | signed off (r11, again in r17, r20, r22 and r26); built as the base of release 1.2 |
| 1.2 | release 1.1's: a late drop sets an alarm bit | 2,744 um square | metal-only change on release 1.0's layout (`make eco1-gds`) | `signoff/spearmint_eco1.toml` | current for the 2,744 um die (signed off in r17, again in r20, r22 and r26) |
| 2.0 | release 1.1's | 2,485 um square (6.175 mm2) | the compact flow from release 1.1's RTL (`make compact-gds`) | `signoff/spearmint_compact.toml` | signed off (r22, again in r26); the 2,485 um die without clock gating, 61.6 mW |
| 2.1 | release 1.1's, with clock gating | 2,485 um square | the compact flow from release 2.1's RTL (`make gated-gds`) | `signoff/spearmint_gated.toml` | signed off (r26); current for the 2,485 um die, 45.2 mW |
| 3.0 | release 2.1's with lane buffers of 1,024 hits, a two-cycle lane buffer read and the fixes of errata D2 and D4 | 2,744 um square | the deep flow from release 3.0's RTL (`make deep-gds`) | `signoff/spearmint_deep.toml` | not signed off: its whole sign-off run r29 failed only two global density rules of the DRC, which stand in `signoff/pending`, and no release run has been made |

Release 1.1 is replaced by release 1.2 and is not built any more (Release 1.1 below). Releases 1.2,
2.0 and 2.1 have the same function and pinout. Release 3.0 has release 1.0's pinout and pad ring and
release 2.1's function and registers, apart from its deeper lane buffers, its lock time and one more cause
of a stale lane (Release 3.0 below). Release 1.2 differs from the other two in die, bond pad
positions and scan chains, and release 2.1 from release 2.0 in its clock gates, scan chains and power
(Spearmint-TSA integration notes).

<img src="doc/layout.png" width="320" alt="routed chip">

The picture is the routed chip with its top two metals: the pad ring with its bond pads, the core ring
and straps of the power grid, the ten SRAMs along the west and east core edges, and the logic in the
channels between them. It was drawn from the layout of run r09, which releases 1.0 to 1.2 share on
these layers.

The design is described in `doc/spec.rst` (the specification, with floorplan, clocking and the sizes
and margins of the release), `doc/interface.rst` (ports, words, registers and where requests meet),
`doc/integration.rst` (supplies, clocks, reset, board timing, BIST and scan test for the integrator and
the board), `doc/pinout.rst` (every pad with its bond pad position, generated from the layout) and
`doc/design_review.rst`. Run records are in `runs/`.

## Release 3.0, deep lane buffers on release 1.0's die

<img src="doc/layout_deep.png" width="280" alt="routed release 3.0 die">

Release 3.0 is release 2.1 with lane buffers of 1,024 hits (`RM_IHPSG13_1P_1024x64_c2_bm_bist`) instead
of 512, so one chip may lag the others by 328 us at full rate instead of 164 us. The larger macros do not
fit the compact die, so it goes back to release 1.0's die, pinout, pad ring, core and grid, with every
macro in its release 1.0 slot. The deep macro reads in up to 7.96 ns at the slow corner with the derate,
so a lane buffer is read in two cycles: it is never read in the cycle after a read, its read data are
taken on the second edge, and the constraints carry a multicycle of 2 (setup) and 1 (hold) from the four
lane macros' clocks to the head and BIST compare registers. The launch history keeps 16 launches, at most
one launch in 16 periods is marked, the first mark after a reset of the time base waits 16 periods, and a
lane whose buffer is full while the merge waits on another lane makes that lane stale at once. The last
two are the fixes of errata D2 and D4 (Known errata of releases 1.0 to 2.1 below, Spearmint-TSA
specification, Release 3.0). The modules that change stand whole in `rtl/deep/`, with the depth, history
and mark spacing as parameters whose defaults are release 2.1's, set by the deep chip top; the build puts
them in place of release 2.1's in a copy of its RTL (`make deep-sources`). They are kept apart because the
review's fixes change the logic of the same modules, and release 2.1's files must go on building its
frozen layout.

Sign-off is `signoff/spearmint_deep.toml` (`spearmint-deep`), with the locked limits and the goals
`power_mw` at most 50.0, `bench_lag_hits_lost` at most 0 and `bench_lag_peak_words` at least 768. The
layout is d2 of run r27 (`make deep-gds`, `make deep-checks`), and the picture is that layout, drawn as
release 2.0's (`make deep-image`). Run r29, the sign-off command's whole run on d2 with `--record`,
passed 28 checks and failed the DRC on two global density rules of the kit's deck with its extra rules:
GatPoly covers 14.75 % of the die against 15 % and Metal2 33.86 % against 35 %. The deeper lane buffers
take 0.46 mm2 more of the die as black boxes, which hold neither layer in their views, and the deep flow
kept release 1.0's fill, with no front-end fill tile. Both stand in `signoff/pending`. The next layout is
to take the compact die's front-end fill tile, which trades Activ (37.1 % here, against a least 35 %) for
GatPoly, and its smaller Metal2 fill shapes. Each figure below is run r29's unless it names another run.

| target | specification | release 2.1 (2,485 um die, run r26) | release 3.0 (2,744 um die) |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | +0.392 ns in func and BIST (the correction lane's `partial_high`) | +0.700 ns in func and BIST (the tracking loop's `edge_sum[51]`) |
| lane buffer reads, slow corner (own script, the layout's extraction) | two cycles (Spearmint-TSA specification, Release 3.0) | one cycle, in the setup figure above | +6.828 ns into the heads and +6.721 ns into the BIST compares with the multicycle; timed in one cycle they would read -1.867 and -1.974 ns (run r27) |
| hold, all modes and corners | 0 | +0.049 ns (capture and shift, fast corner), +0.097 ns in func | +0.095 ns (every mode, fast corner) |
| timing with the fill counted (own script, the router's extraction) | setup and hold met | +0.182 ns setup (`partial_high[30]`), +0.038 ns hold | +0.463 ns setup (BIST, an edge buffer's `A_BIST_DIN[37]`), +0.498 ns in func, +0.094 ns hold (run r27) |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.380 / 0.425 ns slow, 1.496 / 0.253 ns typical, 1.017 / 0.188 ns fast | 2.603 / 0.542 ns slow, 1.641 / 0.344 ns typical, 1.091 / 0.225 ns fast (run r27) |
| die | as small as the pad ring allows; outline at most 7,530,000 um2 | 2,485 x 2,485 um (6.175 mm2) | 2,744 x 2,744 um (7.530 mm2), release 1.0's, core 2,000.64 x 2,003.40 um |
| utilization (cells and macros over the core) | 53% at RTL freeze | 67.5% at synthesis, 73.7% after routing | 63.2% at synthesis, 68.3% after routing, a departure (Spearmint-TSA specification, Release 3.0) |
| cells | about 56,000 synthesized, 65,000 placed | 48,203 synthesized, 67,135 in the routed layout | 48,703 synthesized, 68,952 in the routed layout |
| static IR drop | 1.6% per rail at the peak workload's power | 0.41% (4.44 mV) on VDD, 0.41% (4.42 mV) on VSS | 0.31% (3.37 mV) on VDD, 0.28% (3.06 mV) on VSS |
| power on the peak workload | at most 50.0 mW (Spearmint-TSA specification, Releases 2.1 and 3.0) | 45.2 mW (45.248) | 47.4 mW (47.395), goal at most 50.0 mW; 47.4 mW on the first routed database before fill (run r27) |
| clock gates (least enable slack, clock-gating check on the built tree) | every gate's enable slack listed | 109; +2.122 ns | +1.389 ns at the slow corner (run r27) |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 46 groups, 2.32%, farthest flop 173 um | 52 groups, 2.54%, farthest flop 173 um |
| scan (chain file of the layout, test-mode run) | every flop on a chain | 9,848 of 9,848 | 10,180 of 10,180, chains of 3,393, 3,393 and 3,394 |
| lag held at full rate with no hit lost (`lag_peak_words`, `lag_hits_lost`) | release 3.0: at least 768 words, no hit lost | the same case loses 2,384 hits (run r28) | 934 words, 0 lost |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered | 0 lost, 0 misordered, 12.5 Mwords/s (12.40 Mhit/s) |
| merge rate | at most 8 core cycles per hit | 8.0 | 8.0 |
| memory BIST | all ten SRAMs pass | 10 of 10 | 10 of 10 on the RTL and on the synthesized and final netlists |
| coverage | 90% of lines and branches | 99.1% of lines, 98.1% of branches | 99.2% of lines, 98.3% of branches |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 28 of 30, 19 of 20 | 29 of 30, 17 of 20 with the bist run that kills mutant 108 (CI trial of 17513fb); 16 of 20 before it (run r28) |
| DRC and LVS | clean, no waiver | 0 markers on 591 rules, LVS clean | LVS clean; DRC with the extra rules: GatPoly 14.75% and Metal2 33.86% against their least global densities of 15% and 35%, pending; no other marker |

Release 3.0 has not been signed off with the release flag: the release run of all five configurations
from one clean clone (`make signoff SIGNOFF_FLAGS=--release`) has not been made.

## Releases 1.2, 2.0 and 2.1

A clean clone of commit 85d0a08 beside the project, with an empty build folder, ran `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14` (run r26, `runs/r26_release.rst`). It built all four layouts,
ran the project's checks on each, the timing with the fill counted among them, and ended with the four
release runs at SIGNOFF PASS, release true, nothing pending: release 1.0 with 30 checks passed, release
1.2 with 31, releases 2.0 and 2.1 with 30 each. Release 1.0's layout, netlist and DEF rebuilt byte for
byte, the final DEFs of releases 1.2 and 2.0 are those of r22, and release 2.1's is layout g3 of run
r24. The target took 2 hours 3 minutes and the machine's memory peaked at 40.9 of 48 GB. The release
is commit 85d0a08 with the documents, records, picture target and the power script's unit labels
after it, and the repository holds no
tag. Run r22 had signed off releases 1.0, 1.2 and 2.0 from commit 0ab2d52.

Releases 1.2 and 2.0 rebuilt to r22's DEFs and read the same setup, hold and power in r26 as in r22,
to the last digit that the sign-off command prints, so their columns stay run r22's; release 2.1's
column is run r26's. Each figure is the sign-off
command's own on the extracted, filled layout with pad ring and seal ring, or the project's scripts that
`make signoff` ran in the same clone, unless it names another run.

| target | specification | release 1.2 (2,744 um die) | release 2.0 (2,485 um die) | release 2.1 (2,485 um die, gated) |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | setup slack +0.275 ns in func and BIST (the lane 3 head, as in 1.0); +0.358 ns on the tightest path the ECO touched (`reg_rdata[16]`), +5.642 ns into `alarm_core` (run r16) | +0.414 ns in func and BIST (lane 2's horizon) | +0.392 ns in func and BIST (the correction lane's `partial_high`) |
| hold, all modes and corners | 0 | +0.062 ns (capture and shift, fast corner), +0.121 ns in func | +0.091 ns (capture and shift, fast corner), +0.103 ns in func | +0.049 ns (capture and shift, fast corner), +0.097 ns in func |
| timing with the fill counted (own script, the router's extraction) | setup and hold met | +0.033 ns setup (`reg_rdata[16]`), +0.046 ns hold | +0.245 ns setup, +0.089 ns hold | +0.182 ns setup (`partial_high[30]`), +0.038 ns hold |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints | in every mode's constraints | in every mode's constraints |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | met, least slack +4.688 ns setup, +1.257 ns hold | met, +6.553 ns setup, +0.972 ns hold | met, +6.681 ns setup, +0.956 ns hold |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | met, least slack +1.027 ns setup, +5.738 ns hold | met, +0.644 ns setup, +6.629 ns hold | met, +1.026 ns setup, +5.678 ns hold |
| sync and flags | 8.0 ns to `clk_rd` | met, least slack +3.823 ns setup | met, +4.887 ns setup | met, +4.415 ns setup |
| SPI | 45% of its period in and out | met, least slack +48.8 ns setup, +0.589 ns hold | met, +47.8 ns setup, +0.354 ns hold | met, +48.3 ns setup, +0.283 ns hold |
| test modes | 40 ns, inputs from 10 ns to 16 ns after the edge | met, port setup slack +15.06 ns | met, +16.02 ns | met, +15.98 ns |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.328 / 0.273 ns slow, 1.469 / 0.170 ns typical, 0.988 / 0.121 ns fast | 2.090 / 0.318 ns slow, 1.320 / 0.204 ns typical, 0.901 / 0.151 ns fast | 2.380 / 0.425 ns slow, 1.496 / 0.253 ns typical, 1.017 / 0.188 ns fast |
| die | as small as the pad ring allows | 2,744 x 2,744 um (7.530 mm2), core 2,001 x 2,003 um | 2,485 x 2,485 um (6.175 mm2), core 1,744.80 x 1,742.58 um; 2,483 um without the two margin fillers | as release 2.0 |
| utilization (cells and macros over the core) | 53% at RTL freeze | 53% at synthesis, 57.3% after routing | 69.7% at synthesis, 75.6% after routing, a departure (Spearmint-TSA specification, Die from the pad ring) | 67.5% at synthesis, 73.7% after routing |
| cells | about 56,000 synthesized, 65,000 placed | 56,000 synthesized from the patched RTL, 74,470 in the routed layout | 56,000 synthesized, 74,671 in the routed layout | 48,203 synthesized, 67,135 in the routed layout |
| metal-only change (goals) | no cell added, removed, moved or resized; rerouted nets bounded by the ECO | 0 added, 0 removed, 0 moved, 0 resized; 95 rerouted (at most 95): the 94 nets of the ECO and the metal fill | not a metal-only change | not a metal-only change |
| frozen against release 1.0 | ports, pins, pin order, outline, placement, base layers, clock tree, Via3 to TopMetal2 | 15 of 15 items unchanged; the masks that change are Metal1 to Metal3, Via1 and Via2 | a new layout | a new layout on release 2.0's floorplan |
| static IR drop | 1.6% per rail at the peak workload's power | 0.383% (4.14 mV) on VSS, 0.365% (3.94 mV) on VDD | 0.68% (7.33 mV) on VDD, 0.59% (6.37 mV) on VSS | 0.41% (4.44 mV) on VDD, 0.41% (4.42 mV) on VSS |
| power on the peak workload | release 2.1: at most 50.0 mW (Spearmint-TSA specification, Release 2.1) | 61.8 mW at the slow corner | 61.6 mW | 45.2 mW (45.248), goal at most 50.0 mW |
| power before the lanes join (10 to 374 us) | not budgeted | 55.3 mW on release 1.0 (run r12) | 54.9 mW (run r23) | 30.0 mW (run r26, a power check alone on the released layout) |
| clock tree power at the peak workload | not budgeted | not measured | 11.7 mW (run r23) | 7.8 mW |
| clock gates (count in the final netlist; enable slack from the clock-gating check on the built tree) | every gate's enable slack listed (Spearmint-TSA specification, Release 2.1) | 4, in the sorters; no check run | 4, in the sorters; no check run | 109; least enable slack +2.122 ns at the slow corner |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 57 groups, 2.69% of cell area after 45 were used, farthest flop 169 um | 44 groups, 2.54%, farthest flop 174 um | 46 groups, 2.32%, farthest flop 173 um |
| scan (chain file of each layout, test-mode run) | every flop on a chain | 9,840 of 9,844, three chains of 3,280 | 9,844 of 9,844, chains of 3,281, 3,281 and 3,282 | 9,848 of 9,848, chains of 3,282, 3,283 and 3,283 |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) | the same | the same |
| merge rate | at most 8 core cycles per hit | 8.0 | 8.0 | 8.0 |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and on the final netlist | 10 of 10 | 10 of 10 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches (patched RTL) | the same RTL and bench | 99.1% of lines, 98.1% of branches (gated RTL) |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 29 of 30, 20 of 20 (patched RTL); the survivor is argued in `runs/r12_mutants.rst` | the same | 28 of 30, 19 of 20 (gated RTL); survivors in `runs/r24_gated.rst` |
| DRC and LVS | clean, no waiver | 0 markers on 591 rules with the release flag, LVS clean; all 863 rules with the extra ones 0 markers (run r21) | 0 markers on 591 rules, LVS clean; all 863 rules with the extra ones 0 markers (run r21) | 0 markers on 591 rules, LVS clean; all 863 rules with the extra ones 0 markers (run r25) |

Port slacks are the project's timer (`flow/port_slacks.tcl`) on the final database with the run's own
parasitics, over func and BIST at the slow and fast corners. The clock skew in the table is the
specification's (Floorplan, Clock trunk), from `flow/clock_report.tcl`; the sign-off command's own
`clock_skew_ns` (0.671 ns on release 1.2, 0.596 ns on release 2.1) is a different measure, traced in `runs/r09_clock_skew.rst`. Power and
drop are counted over the peak workload's span of the bench (Spearmint-TSA specification, Peak workload).
The timing with the fill counted is `make fill-timing` (Spearmint-TSA specification, Timing as sign-off
reads it), with both readings side by side for every mode and corner in `runs/r22_release/` and, for all
four releases, `runs/r26_release/`. Short excerpts of the release runs are in `runs/r26_release/gated/`,
`runs/r22_release/` and `runs/r17_release/`: the worst path of each
mode and corner, every port's slack, clock figures, the drop per rail with a map of each, spares and
utilization, the DRC and LVS items and the verdict. The ECO's layers, fill densities, the traced count of
rerouted nets and the timing before and after are in `runs/r16_eco12.rst`, and its spares, nets and the
picture of its region in `runs/r13_eco1.rst` and `runs/r16_eco12/`. Release 2.1's power beside release
2.0's, by component and by unit, at the peak and before the lanes join, is in `runs/r26_release.rst`
(the released layout g3) and `runs/r24_gated.rst` (g2).

### What was run and what was not

Run in r26 for each of the four releases, and in r22 for releases 1.0, 1.2 and 2.0: every check of the sign-off command with the release bars (lock, design,
bench, coverage, mutants, gate-level bench runs on the synthesized and final netlists with BIST on all
ten SRAMs and the test-mode run with each layout's chain file, size, equivalence, RTL comparison,
structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, SDC, constraints, exceptions, goals and record), for release 1.2
also frozen, and the project's own checks listed under Building and testing, the timing with the fill
counted and the chain-file probes among them, for release 2.1 also its clock-gating check and the
wrong-enable probe. For releases 1.2 and 2.0 the bench, coverage and mutants ran on the patched RTL and
bench, and equivalence compared each layout with the patched RTL's netlist; for release 2.1 they ran on
the gated RTL with the same bench. Run r25 ran the kit's DRC deck with its extra rules on release 2.1's
final GDS (50 minutes, 0 markers), and run r21 ran the kit's DRC deck with its extra rules (863 rules) on the final GDS of release 1.2 (54
minutes, 0 markers) and of release 2.0 (43 minutes, 0 markers), one at a time and not beside the release
runs; r10 ran it on release 1.0. CI runs what Building and testing below lists. A trial of `.ci/run` from a clean clone of 17513fb
with an empty HOME and no other environment than the system's and the tools' paths passed in 2,289 s (38
minutes), nearly twice the 20 minutes that CI aims at, and its first 20 minutes ran beside the DRC of run
r29.

Not run or run in part: with `--release` at this size the sign-off command runs the kit's DRC deck
without its extra rules (591 rules); run r21 ran them separately (above). The 785 Pad.fR markers inside the kit's pad cells,
where a bond pad meets its I/O cell, are noted and not counted. The SRAMs, pads and bond pads are black
boxes to DRC and LVS. The RTL comparison is made with scan held off. Power and IR are at the slow corner,
static, without glitches, and the IR check leaves out the pads' own current. The BIST run time is not
measured. No DRC or LVS was run on the hand-off views beyond the GDS that the GDS view copies, and the
Liberty models' arcs are checked only for their pins and the order of the corners. The timing with the
fill counted reads the router's fill in the database, not the Metal2 fill that the compact GDS adds over
the pad ring's fillers and corners. Every release's equivalence check leaves 54 or 55 compare points,
bits of the correction lane's rate multiply (`partial_high` and `partial_low`, run r28), on 20,000 random
cycles rather than a proof, which the sign-off command notes and passes (run r26).

For release 3.0, run r29 ran every check of the sign-off command without the release flag on layout d2,
the DRC with the kit's extra rules among them, and failed only the two global density rules; its bench,
mutants and coverage ran without the bist run's change that kills mutant 108, which `make ci` and run r28
cover. `make deep-checks` ran every project check of release 3.0 on d2 (run r27), and `make
deep-read-probe` and `make deep-control` ran on their own (run r28). The port slacks of release 3.0 in
`runs/r29_deep/ports.txt` are timed with release 2.1's constraints, whose port budgets are the same. Not
run for release 3.0: the release run, the power before the lanes join, the output skew table and a DRC of
a layout with a fill that meets the global densities.

### Known weaknesses

- Release 1.2 has the least margin with the fill counted: +0.033 ns of setup on `reg_rdata[16]`, the
  register read path that its ECO touched, on the router's extraction, which reads 2.6 % more
  capacitance than sign-off's (run r21). Its layout is frozen, so more margin would take a further
  metal-only change.
- In release 1.2 the four late bits sit in spare flops, which are on no scan chain, so scan reaches them
  only through the chain flops around them (Spearmint-TSA specification, Release 1.1). The old next state
  of `alarm_core` carries a stub of about 600 um on Metal3 to Metal5, which costs its path 0.37 ns against
  release 1.1 with 5.6 ns left, and which the router's own check lists as 16 dead ends. Sign-off counts
  the changed metal fill as one rerouted net.
- One mutant survives the bench; it changes an output only with an SPI edge within four core cycles of
  the 40th, which the interface's timing excludes (`runs/r12_mutants.rst`).
- Of the four cases of two requests meeting in one cycle that traffic reached only by chance, the bench
  now forces three from the pins: the clear and set of a stale bit, a marker update meeting an edge
  residual and a head meeting an equal horizon. An edge hit into a full edge queue cannot be brought
  about from the pins. A residual in the update's cycle and one a cycle later look alike at the pins, so
  the bench takes the update's cycle as the first spacing that the update misses, and a design that
  counted a same-cycle residual in the current update would shift that split by one and still pass
  (Spearmint-TSA interface, Where requests meet).
- The crossings check accepts the reset and the SPI read register's crossing on their written reasons
  alone.
- The release 1.0 and 1.2 flows read setup up to 0.43 ns worse than sign-off on the worst endpoints (2.7 ns
  in the test modes), which run r15 traces to an older revision of the standard-cell Liberty that sign-off
  reads, the pads' wireless nets, the metal fill and the extractor, and those flows keep that reading.
  The compact flow reads as sign-off does, within 0.014 ns (run r19).
- The static drop before the lanes join (0.467% on VDD, run r12) exceeds the drop at the peak workload
  that the check judges, though it is within the limit.
- A host that changes `spi_mosi` on the falling edge of `spi_sclk` lies outside the 45% input budget
  that the constraints time (Spearmint-TSA integration notes, Known limits).
- The compact die's output registers stand 63 to 277 um from their pads, since eight east output pads
  face a macro; `out_data` spreads up to 0.39 ns about the fall of `out_clk` (run r21).
- On release 2.1's RTL a second mutant survived the bench while it was locked: an inverted next state of a
  sorter's `newest_valid_q`, which delays releases by age by one cycle and would pass a word that must be
  dropped as late (`runs/r24_gated.rst`). The errors run now sends a word more than `disorder_bound`
  behind its lane's newest, which must be dropped as late, and that run fails on the mutant (run r28).
- `make signoff` runs four sign-off runs in two waves of two, because three side by side peaked at 43.0 GB
  of the machine's 48 GB (run r22). In run r26 the first wave (releases 1.0 and 1.2) still peaked at
  40.9 GB, so a machine with less memory needs fewer jobs or one run at a time, and the release run took
  2 hours 3 minutes against r22's 1 hour 28.
- The sign-off command compares the locked limits only where it finds the lock beside the clone; a
  release run from a clone elsewhere marks its lock check not applicable and still ends SIGNOFF PASS
  (run r26, whose first attempt was stopped for this).
- Release 3.0's read rules (no lane buffer read in the cycle after a read, read data taken on the second
  edge) are assertions in the RTL, active in every bench run on the RTL. The sign-off command's design
  check fails a bench that reaches inside the design, and synthesis drops assertions, so on the netlists
  they rest on each netlist's equivalence with the RTL, not on a simulation (run r28).
- CI takes about 38 minutes, against the 20 that it aims at (Building and testing).
- Release 3.0's bench runs take 125 s together against the bench's budget of 40 s, and release 2.1's took
  70 to 83 s, which makes the gate-level runs and mutants slow; releases 1.0 to 2.0 take 30 to 37 s. The
  deep lanes lock 17 periods after a reset instead of 10, and the deep BIST takes twice as long.
- Release 3.0's mutants left three survivors of their own, within the bars (29 of 30 and 16 of 20, run
  r28). The bist run now kills 108 (29 of 30 and 17 of 20 in a CI trial). No input within the specification shows 99, which rewrites the marked
  bit of the oldest history slot. 101, which takes invalid history slots as valid, shows only when a
  readout reset swallows two or more sync pulses in the first 16 periods after a reset of the time base,
  and the bench has no such case.
- Every release's equivalence check leaves 54 or more compare points of the correction lane's rate
  multiply, bits of `partial_high` and `partial_low`, on random cycles. Keeping the multiplier as its own
  module proved none of them, because the sign-off command flattens both designs and its compare point
  already is the multiplier's output register; the kept module also cost 0.75 ns on release 2.1's
  tightest path (run r28). The project's own equivalence check proves these netlists in full.
- In release 3.0 a lane that acquires just after a TIMEBASE write can still pair its marker with a marked
  launch recorded in the old time base, as in releases 1.0 to 2.1. A write of TIMEBASE is not a reset of
  the time base, and the mark wait of errata D2's fix does not follow it.
- In release 3.0 a lane that rejoins has no horizon until its first word arrives. If another lane's buffer
  is still full at that moment, the full-buffer rule takes the rejoining lane out again at once.
- Release 3.0's route stage still leaves a clock wire over edge buffer 3 in its routed database; the deep
  ECO stage routes it again, so only the final layout is clean (run r27).

## Known errata of releases 1.0 to 2.1

The review of release 3.0 found two faults that releases 1.0 to 2.1 share. Their RTL and layouts are
frozen, so the faults stay in them, and release 3.0 fixes both (Spearmint-TSA specification, Known errata
of releases 1.0 to 2.1).

- D2, a wrong lock after a reset of the time base behind a lagging chip. The first launch after the reset
  is marked while a lagging chip still delivers markers of launches from before it. With a launch marked
  100 us before the reset and a chip lagging 300 us, the lane locks 136 us off and rejects every later
  marker, with no alarm. It needs a lag above two periods (71 us). On release 2.1's RTL the bench's case
  locks 348,556 ticks off (run r28).
- D4, a stopped chip behind a lag. With `stale_limit` 3 the merge waits up to 142 us on a stopped chip, so
  a chip that lags and then stops fills the other buffers unless its lag is at most 164 - 142 = 22 us,
  not 164 us. Beyond that the healthy lanes lose hits until the stopped lane goes stale. On release 2.1's
  RTL the bench's 300 us case loses 2,384 hits and every lane goes stale (run r28).

## Release 1.2

Release 1.2 has the function of release 1.1 and replaces it for manufacture. A hit that a sorter drops
as late sets a sticky late bit of its lane in ALARM (bits 7:4), and STATUS.alarm and the `flag_alarm` pin
follow those bits as they follow the stale bits. The RTL of release 1.0 stays in `rtl/`, and the change
is the patch `eco/rtl.patch`, with the bench's checks in `eco/bench.patch`, which the build applies to
copies under `build/eco1/`. The layout change is a script on the release 1.0 final database that make
rebuilds: 45 spare cells are connected, 94 nets are changed, and no cell is added, removed, moved or
resized. Against release 1.0 it changes the masks of Metal1, Via1, Metal2, Via2 and Metal3 and no other.
The old next state of `alarm_core` keeps its wire on Via3 and above as a stub and is cut from the
register's D pin at Via1 and Via2, and the fill that the new wires displaced is laid again on Metal1 to
Metal3 (run r16, `runs/r16_eco12.rst`). Release 1.1 (run r13) had also changed Via3 to Metal5 on that net
and left the fill out.

Release 1.2 was first signed off by run r17 (`runs/r17_release.rst`), from a clean clone of commit
985671c, and again by r20 and r22 from the same layout.

## Release 2.1, the gated compact die

<img src="doc/layout_gated.png" width="280" alt="routed gated compact die">

Release 2.1 is release 2.0 with most of its registers behind clock gates, which takes the peak
workload's power from 61.6 to 45.2 mW against its own target of 50.0 mW (runs r23 and r26), and the
power before the lanes join from 54.9 to 30.0 mW. The function,
pinout, die, pad ring, macro places, power grid and every other target are release 2.0's. The modules
that change stand whole in `rtl/gated/`, and the build puts them in place of release 2.0's in a copy of
its RTL under `build/gated/rtl` (`make gated-sources`). The bench is release 1.1's, unchanged. 105 new
gates cover the tracking loop's per-lane state and marker slots, the edge units' queue entries, lookup
and pending registers, the hit FIFO slots, the register file's settings and counters, the sync
generator's launch times and the BIST registers, and the sorters now close their gates once a lane
out of the merge has been flushed. The lane buffers and the correction lane stay on the free clock
(Spearmint-TSA specification, Release 2.1). Every gated register is held in every bench run by two
assertions to release 2.0's next state, with its gate closed and open, and `make gated-enable-probe`
shows the review's failing enable caught.

The layout is release 2.0's flow and floorplan on the gated netlist (`flow/gated/gated.mk`, `make
gated-gds`, `make gated-checks`), with routed repair to 0.35 ns of setup, which the metal fill takes back
on this layout (run r24). Sign-off is `signoff/spearmint_gated.toml` (`spearmint-gated`), with the goals
`power_mw` at most 50.0 and `die_area_um2` at most 6,175,225. Its chain file is
`tb/scan_chains_gated.txt`. Run r25 passed its whole sign-off with `--record` and the DRC with the
extra rules, and run r26 signed it off with the release flag. The picture is layout g3, drawn as
release 2.0's (`make gated-image`): the top two metals, the pads, macros and cells.

## Release 2.0, the compact die

<img src="doc/layout_compact.png" width="280" alt="routed compact die">

Release 2.0 is release 1.1's function, synthesized again from the patched RTL with the four late flops
on the scan chains, in a die that its pad ring sets: 2,485 um square (6.175 mm2, 82 % of 7.530 mm2). The
east side's 23 pads set it, with a 1 um filler at each of its five joints beside a supply pad. The kit's
Cnt.b rule needs three of them, at the VDD and IOVDD pads; the two after VSS and IOVSS are margin, and
without them the die would be 2,483 um (Spearmint-TSA specification, Compact die). Every pad keeps its
side and order. The macros stand in two columns, the lane buffers and output banks along the east core
edge and the edge buffers along the west, and the flow is release 1.0's stage scripts with the settings
and scripts of `flow/compact/` (`make compact-gds`, `make compact-checks`). The compact flow reads the
standard-cell Liberty that sign-off reads and extracts with sign-off's extractor, and reads timing within
0.014 ns of sign-off on the 20 worst endpoints of every mode (`make compact-correlate`, run r19). The
picture is the final layout c9 (`runs/r19_compact_timing.rst`, `make compact-image`).

Sign-off is `signoff/spearmint_compact.toml`, with the goal `die_area_um2` at most 6,175,225. Run r20
failed it on the bench's test-mode run, which then read release 1.0's chain file for every netlist; the
bench now reads each layout's own (`tb/scan_chains_compact.txt` here), and r22 signed it off. Its design
description is written to `build/compact/design.json`.

## Release 1.1

Release 1.1 (runs r13 and r14, `runs/r13_eco1.rst`, `runs/r14_release.rst`) made the same function as
release 1.2 and was signed off by r14, but it changed Via3 to Metal5 on one net, left the displaced
fill out, and its `make signoff` did not run end to end on one commit. Release 1.2 replaces it, and
the repository builds only release 1.2's layout of this function.

## Release 1.0

Release 1.0 was signed off by run r11 (`runs/r11_release.rst`): a clean clone of commit a20a432 ran
`make signoff SIGNOFF_FLAGS=--release` and ended SIGNOFF PASS with nothing pending. The repository holds
no tag for it. Runs r14 and r17 ran its release configuration again from the same layout, byte for
byte, with the bench of run r12 (its mutant phases and the peak workload).

### RTL freeze

The RTL is frozen at commit ad66f98, which put the test-mode reset bypasses on a kit mux (run r08). Later
commits changed the bench, the flow's closure and the documents, not the RTL. Releases 1.1 and 1.2
change it only through `eco/rtl.patch`.

## Hand-off views

`make views` writes the views of the final layout into `build/views/` and reads each one back with the
tool that takes it, comparing its ports with the floorplan's pinout and its cells with the final DEF.
`make signoff` builds them too, and writes the same views of the release 1.2 layout into
`build/eco1/views/`, of release 2.1's into `build/gated/views/` and of release 3.0's into
`build/deep/views/`, the last with release 3.0's constraints and their two-cycle lane buffer reads. None
of them is committed.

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

It runs the sign-off command's lock, design and bench checks of all five releases' configurations, with
mutants and coverage on release 3.0's RTL, the reference model's tests and the pinout document's test,
synthesis, release 1.0's layout flow through global placement with its floorplan and constraint checks,
the equivalence check of the placed netlist against the RTL and the sign-off command's early check of the
placed layout, then for the compact die, release 2.1 and release 3.0 each flow through global placement
with its own floorplan check, the constraint check and the early check, and for release 3.0 the
equivalence check of its placed netlist. Release 1.0's mutants and coverage, which CI ran until release
3.0, run in `make signoff`. In the trial of 17513fb (38 minutes, part of it beside a sign-off run) the
deep build's bench, coverage and mutants took 19 minutes at 14 jobs, the other four releases' bench checks
10 minutes and the flows and proofs the rest. CI stays near 20 minutes only without release 3.0's
mutants or the older releases' checks, and it keeps both.

`make signoff` builds the chip to GDS, runs the project's own checks (clock insertion delay and skew at
three corners, spare cells, the floorplan and utilization check, the bench's chain lengths against the
final netlist, the pinout document against the layout, the hand-off views, a scan shift through every
chain, the four-state reset simulation and the timing of the filled layout with the fill counted, `make
fill-timing`), builds the release 1.2 ECO on that layout and runs the same checks on it, builds the
compact die to GDS with its own checks (`make compact-checks`), builds release 2.1 to GDS with its own
checks (`make gated-checks`: the same checks, the clock-gating check, the wrong-enable probe and its
chain-file probe), builds release 3.0 to GDS with its own checks (`make deep-checks`: the same checks
with the deep constraints, the lane buffers' read paths, its chain-file probe, the read probe and the
control on release 2.1's RTL), runs the bench's test-mode run on the final netlists of releases 1.0 and 2.0 with both
chain files (`make chain-file-probe`: each passes with its own and fails with the other), and then the
sign-off command's whole run of each configuration, in three waves: releases 1.0 and 1.2 side by side,
then releases 2.0 and 2.1, each run on half of `SIGNOFF_JOBS` (8 by default), then release 3.0 alone on
all of them. In r22 three runs side by side peaked at 43.0 of the machine's 48 GB, which is why the runs
go in waves; in r26 the two waves of four releases peaked at 40.9 and 29.8 GB and the target took 2 hours
3 minutes on 14 jobs. No release run of all five has been made yet. On a smaller machine give fewer
jobs. After the runs, `make fill-timing-signoff` puts each layout's timing with the fill
counted beside the sign-off run's, mode by mode. `SIGNOFF_FLAGS=--release` gives the release runs,
`SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`. The full reports stay in
`build/signoff/spearmint/`, `build/signoff/spearmint_eco1/`, `build/signoff/spearmint_compact/` and
`build/signoff/spearmint_gated/` (`report.json`, and a folder for each check with its tools' logs and
reports, such as `timing/MODE/CORNER/setup.rpt`, `ir/VDD.voltage.csv` and `drc/`), with the console
output in `build/signoff/NAME.log`.
`make excerpts EXCERPTS_NAME=NAME` writes the short excerpts of such a run to `runs/NAME/`.

The ECO of release 1.2 has targets of its own: `make eco1-sources` (the patched RTL and bench and their
design description), `make eco1-layout` (the ECO's edit, cut, routing in a scratch copy, splice and
finishing steps with the new fill on the release 1.0 final database), `make eco1-gds`, `make eco1-checks`
(with `make eco1-fill-density`, the density table of the refilled windows, and `make eco1-rerouted`, the
changed nets against the ECO's list), `make eco1-layers` (the shapes changed on each layer),
`make eco1-slacks` (slack through every changed net before and after, on two sign-off runs' parasitics)
and `make eco1-image`.
`signoff run signoff/spearmint_eco1.toml` signs it off; the settings that every configuration shares are
in `signoff/spearmint_common.toml`.

The compact die's steps are in `flow/compact/compact.mk`: `make compact-floorplan` to `make compact-gds`
run release 1.0's stage rules with the compact die's settings into `build/compact/layout`,
`make compact-groute` judges a floorplan at global route with a congestion map, and
`make compact-checks` runs its floorplan check on the final layout, its chain file
(`tb/scan_chains_compact.txt`, which its design description `build/compact/design.json` names for the
bench's test-mode run), its pinout document (`doc/pinout_compact.rst`), its hand-off views into
`build/compact/views`, a scan shift through its chains and the timing with the fill counted.
`make compact-output-skew` writes the output registers' places and the skew of `out_data` against
`out_clk` at each corner, and `make compact-density` the layers' density over the die. `signoff run signoff/spearmint_compact.toml`
signs it off, and `make compact-correlate COMPACT_SIGNOFF_RUN=build/signoff/NAME` then holds the flow's
timing of the compact layout to that run's within 0.05 ns on its 20 worst endpoints of every mode.

Release 2.1's steps are in `flow/gated/gated.mk`: `make gated-sources`, `make gated-floorplan` to `make
gated-gds` into `build/gated/layout`, `make gated-gate-check` (every gate's enable slack, flops, tap and
latest leaf on the built tree), `make gated-fill-timing`, `make gated-checks`, `make gated-enable-probe`,
`make gated-chain-file-probe` and `make gated-image`. `flow/gated/power_units.py` splits a sign-off power run by unit and
`flow/gated/load_rates.py` gives each gate's load rate from its activity, and `flow/gated/span_config.py`
writes a scratch configuration that reads power over another span of the workload run.

Release 3.0's steps are in `flow/deep/rtl.mk` and `flow/deep/deep.mk`: `make deep-sources` (release
2.1's RTL with the modules of `rtl/deep/` in place, and the design description `build/deep/design.json`,
whose bench runs carry `+lane_depth=1024 +history=16 +mark_spacing=16` and the long lag run in place of
the lag run), `make deep-floorplan` to `make deep-gds` into `build/deep/layout`, `make deep-groute`,
`make deep-checks`, `make deep-read-paths` (the lane buffers' reads with the deep constraints and with
release 2.1's), `make deep-read-probe` (the drain run on two lane buffers broken for the read
assertions), `make deep-control` (the long lag run on release 2.1's RTL, which must fail),
`make deep-equivalence-placed`, `make deep-early` and `make deep-image`. The floorplan reads release 1.0's
floorplan database, and builds it where it is missing.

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
