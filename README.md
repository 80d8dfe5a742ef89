# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs
and a seal ring, built flat as one level. Two releases are delivered: release 2.2 on the compact die of
2,485 um and release 3.0, with lane buffers of 1,024 hits, on the 2,744 um die.

## What the repository builds

`make signoff` builds the two delivered releases from the committed files and signs off each one.

| release | function | die | layout | sign-off configuration | status |
|---|---|---|---|---|---|
| 2.2 | release 2.1's, clock-gated, with the seven errata of releases 1.0 to 2.1 mended | 2,485 um square (6.175 mm2) | layout g8, the gated flow from release 2.2's RTL (`make gated-gds`) | `signoff/spearmint_gated.toml` | signed off: release run r40 ended SIGNOFF PASS with `--release`, and every project check passed |
| 3.0 | release 2.2's with lane buffers of 1,024 hits and a two-cycle lane buffer read | 2,744 um square (7.530 mm2) | layout d9, the deep flow from release 3.0's RTL (`make deep-gds`) | `signoff/spearmint_deep.toml` | signed off: release run r40 ended SIGNOFF PASS with `--release`, and every project check passed |

Release 2.2 replaces release 2.1 on the compact die. Release 3.0 has release 1.0's die, pinout, pad ring
and package and release 2.2's registers and function, apart from the lag that its lane buffers absorb and
its lock time, so it replaces release 1.2 on the 2,744 um die. Releases 1.0, 1.2, 2.0 and 2.1 keep the
faults that Known errata of releases 1.0 to 2.1 below lists, are no longer built or delivered, and build
and sign off at commit 5611fd3 (Earlier releases below). Their RTL stays in `rtl/` and `eco/rtl.patch`,
because releases 2.2 and 3.0 build on it, and release 1.2's metal-only change stays in
`eco/eco_layout.mk` and its scripts in `eco/`, outside the build and CI. Release 1.0's floorplan stage is
still built, as the base of release 3.0's floorplan.

<img src="doc/layout_gated.png" width="280" alt="routed release 2.2 die"> <img src="doc/layout_deep.png" width="280" alt="routed release 3.0 die">

The pictures are layouts g8 (release 2.2) and d9 (release 3.0) with their top two metals: the pad ring
with its bond pads, the core ring and straps of the power grid, the ten SRAMs and the logic between them
(`make gated-image`, `make deep-image`, run r39).

The design is described in `doc/spec.rst` (the specification, with floorplan, clocking and the sizes
and margins of each release), `doc/interface.rst` (ports, words, registers and where requests meet),
`doc/integration.rst` (supplies, clocks, reset, board timing, BIST and scan test for the integrator and
the board), `doc/pinout.rst` and `doc/pinout_compact.rst` (every pad with its bond pad position on each
die, generated from the layout) and `doc/design_review.rst`. Run records are in `runs/`.

## What releases 2.2 and 3.0 mend

Seven faults of releases 1.0 to 2.1, found by directed runs at the pins and by the review of release 3.0,
are mended in the RTL of both releases (Spearmint-TSA specification, Stale rule, Locked update, Time base
writes, Memories and BIST, Acquisition and Release 2.2):

- The stale count allows a lane two ticks more than `stale_limit`, and three before its first advance, so
  a lane whose chip keeps sending, hits or markers only, never goes stale. A lane whose horizon stops goes
  stale 71 to 107 us after its last advance at `stale_limit` 1 and 142 to 178 us at 3.
- A locked lane whose markers are unmatched or rejected four times in a row loses its pairing and is
  taken as stale: it leaves the merge, raises its stale alarm and acquires again. A chip counter that
  steps or is reloaded no longer leaves a lane locked to the wrong time base.
- A TIMEBASE write restarts every lane's acquisition in its cycle, empties the launch history and clears
  `last_sent`, so no lane stays on the old time base, by whole periods or otherwise, and after a write
  back in time the lanes deliver again within the lock time, as after a core reset.
- The same write sweeps the edge buffers and empties the edge queues, so no edge hit on the new time base
  is paired with one corrected on the old.
- The correction lane takes no word from the hit FIFOs while the data path reset holds it, so words that
  arrive during BIST are counted once, in DROP_RX when they find their FIFO full.
- Release 2.2 takes release 3.0's fixes of errata D4 (a lane with a full buffer makes the lane that holds
  it back stale at once) and D2 (the first mark after a reset waits one mark spacing, 8 periods here).

The modules that change stand whole in `rtl/gated/` (the merge, the lane buffer, the tracking loop, the
sync generator, the correction lane and the core), with the lane depth, history and mark spacing as
parameters whose defaults are release 2.2's; `rtl/deep/` keeps only what release 3.0 changes beyond them
(the lane buffer with its two-cycle read, the SRAM wrapper, the BIST sequencer, the core and the chip top).
The bench has a check for each fault that failed on the RTL before the mends (run r30), and the reference
model follows the new rules.

## Releases 2.2 and 3.0

Each figure below is release run r40's (`runs/r40_release.rst`), the sign-off command's whole run of
layouts g8 and d9 with `--release` from a clean clone of commit 452697d, and the project's checks beside
it, unless it names another run. Layouts g8 and d9 come from run r39 (`runs/r39_core_ring.rst`): the
RTL of run r36, with the core ring's lines 5 um apart, as TopMetal2's rule for lines wider than 5 um
asks, and a second setup and hold repair at global route.

| target | specification | release 2.2 (2,485 um die, layout g8) | release 3.0 (2,744 um die, layout d9) |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | +0.684 ns in func and BIST | +0.668 ns in func and BIST |
| hold, all modes and corners | 0 | +0.057 ns | +0.057 ns |
| timing with the fill counted (own script, the router's extraction) | setup and hold met | +0.510 ns setup in func and BIST (the correction lane's rate multiply), +0.076 ns hold | +0.504 ns setup (lane 2's sorter), +0.046 ns hold |
| lane buffer reads (own script, slow corner) | release 3.0: two cycles | one cycle, in the setup figure above | +6.917 ns into the heads and +6.796 ns into the BIST compares with the multicycle; -1.778 and -1.899 ns timed in one cycle |
| slew, load and fanout | within the kit's limits | met | met |
| clock insertion delay / skew (clk_core, own script) | 3.5 ns / 0.6 ns | 2.435 / 0.426 ns slow, 1.550 / 0.287 ns typical, 1.059 / 0.207 ns fast | 2.615 / 0.425 ns slow, 1.671 / 0.262 ns typical, 1.132 / 0.165 ns fast |
| die | outline at most 7,530,000 um2 | 2,485 x 2,485 um (6.175 mm2) | 2,744 x 2,744 um (7.530 mm2) |
| utilization (cells and macros over the core) | 53% at RTL freeze | 73.8% after routing, a departure (Spearmint-TSA specification, Die from the pad ring) | 68.3% after routing, a departure (Spearmint-TSA specification, Release 3.0) |
| cells | about 56,000 synthesized, 65,000 placed | 48,846 synthesized, 67,323 in the routed layout, 9,869 flops | 49,015 synthesized, 68,499 in the routed layout, 10,201 flops |
| static IR drop | 1.6% per rail at the peak workload's power | 0.42% (4.49 mV) on VDD, 0.40% (4.28 mV) on VSS | 0.31% (3.38 mV) on VDD, 0.29% (3.17 mV) on VSS |
| power on the peak workload | at most 50.0 mW (Releases 2.1 and 3.0) | 45.3 mW (45.274) | 47.5 mW (47.469) |
| clock gates (least enable slack, clock-gating check on the built tree) | every gate's enable slack listed | +0.917 ns at the slow corner | +1.754 ns at the slow corner |
| spare cells (own script) | 2% of cell area, every flop within 200 um | 47 groups, 2.36%, farthest flop 174 um | 53 groups, 2.59%, farthest flop 171 um |
| scan (chain file of the layout, test-mode run) | every flop on a chain | 9,869 of 9,869, chains of 3,289, 3,290 and 3,290 | 10,201 of 10,201, chains of 3,400, 3,400 and 3,401 |
| lag held at full rate with no hit lost | release 3.0: at least 768 words, no hit lost | 164 us (512 words), the specification's | 934 words, 0 lost |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.39 Mhit/s | 0 lost, 0 misordered, 12.40 Mhit/s |
| merge rate | at most 8 core cycles per hit | 8.0 | 8.0 |
| memory BIST | all ten SRAMs pass | 10 of 10 on the RTL and both netlists | 10 of 10 on the RTL and both netlists |
| mutants | the sign-off command's bar, 26 of 30 and 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC and LVS | clean, no waiver | 0 markers: the deck with its extra rules in run r39, without them in r40, and the project's TopMetal2 rule TM2.bR in both; LVS clean | 0 markers: the deck with its extra rules in run r39, without them in r40, and the project's TopMetal2 rule TM2.bR in both; LVS clean |

Port slacks are the project's timer (`flow/port_slacks.tcl`) on the final database with the run's own
parasitics, over func and BIST at the slow and fast corners. The clock skew in the table is the
specification's (Floorplan, Clock trunk), from `flow/clock_report.tcl`. Power and drop are counted over
the peak workload's span of the bench (Spearmint-TSA specification, Peak workload). The timing with the
fill counted is `make gated-fill-timing` and `make deep-fill-timing` (Spearmint-TSA specification,
Timing as sign-off reads it). Short excerpts of the sign-off runs are in `runs/r40_release/`.

### What was run and what was not

Release run r40 ran `make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit 452697d beside the
project, with an empty build folder. It synthesized both RTLs and built both layouts to GDS, ran every
project check of `make gated-checks` and `make deep-checks` (floorplan and scan rules, chain files,
pinouts, views, scan shifts, the clock-gating checks, the wrong-enable, chain-file and read probes, the
control on release 2.2's RTL, mode timing, read paths and the timing with the fill counted) and the
four-state reset simulation of both RTLs, and then every check of the sign-off command with the release
bars, both releases side by side on 7 jobs each (lock, design, bench, coverage, mutants, gate-level
bench runs on the synthesized and final netlists with BIST on all ten SRAMs and the test-mode run with
each layout's chain file, size, equivalence, RTL comparison, structure, crossings, placement, macros,
grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC,
constraints, exceptions, goals and the record of run r39). With the release bars the DRC runs the kit's
deck without its extra rules, since each release has over 10,000 cells; the deck with the extra rules
ran on the same layouts in run r39, with `--record`, and found no marker. Both runs' DRC also ran the
project's own rule for TopMetal2 beside lines wider than 5 um (`signoff/rules/topmetal2_wide.drc`, rule
TM2.bR of the SG13G2 layout rules, TopMetal2), which found no marker on layouts g8 and d9 and two on
release 2.2's previous layout g7, in KLayout (run r39). The kit's deck has the same rule among its
recommended ones, but its check is shielded by TopMetal2's own edges and found no marker on g7.

Not run: the power before the lanes join and the output skew table of either release; a DRC or LVS of
the hand-off views beyond the GDS. The SRAMs, pads and bond pads are black boxes to DRC and LVS, the RTL
comparison is made with scan held off, power and IR are at the slow corner, static and without glitches,
and the timing with the fill counted reads the router's fill in the database, not the Metal2 fill over
the pad ring that the GDS adds. Each release's equivalence check leaves the rate multiply's compare
points on random cycles, which the sign-off command notes and passes.

### Known weaknesses

- A lane takes up to four of its markers, about 142 us plus its lag, to find that its markers no longer
  pair, and its hits leave off the common time scale meanwhile (about 1 us off after a counter step of
  2,500 ticks). A chip counter step by a whole number of sync periods, within `residual_limit`, pairs
  every later marker with the wrong launch and is not found at all, and neither is a lock whole periods
  off. In the control on release 2.2's RTL, a chip that drifts to 300 us of lag, beyond the 164 us that
  release 2.2 holds, relocks 8 periods off (run r30).
- A TIMEBASE write drops what the lanes hold, counted in DROP_ORDER, and no hit leaves for the lock time
  after it, as after a core reset (Spearmint-TSA interface, Time base writes).
- The bench judges TIMEBASE writes 7.87 ms back and three periods less 213 ticks ahead, the latter with
  one lane acquiring across it, and an edge pair across a write 14.4 periods back (22.4 in release 3.0).
  It places no edge hit in the sweep that follows a write. Writes by one or two whole periods, and other lags of the acquiring
  lane, rest on the same rule in the RTL and on the reference model's tests, not on the bench.
- A markers-only lane's horizon trails its chip by up to two periods, so with another chip lagging by
  more than 93 us (257 us in release 3.0) the full-buffer rule can take it out, and a lane with few hits
  that joins then can be taken out again before its first word leaves its sorter (review case M1).
- A chip that stops loses the hits that its lane still holds when the lane goes stale, as many as a lag
  behind another chip let it gather (review case M2, up to a few hundred). The count that would keep them
  made lanes that stop together go stale one after another, and was taken out again (run r30).
- A `residual_limit` below about 64 ticks, or a `disorder_bound` above one period, can make a healthy
  lane stale; the interface states both.
- Hold is the least margin of both releases: +0.057 ns in the scan capture and shift modes at the fast
  corner in sign-off's reading, on a synchronizer's first stage, and in release 3.0 +0.046 ns there with
  the fill counted (run r39). In func mode hold keeps +0.101 and +0.102 ns.
- The kit's DRC deck finds no break of TopMetal2's rule TM2.bR where TopMetal2 lines lie side by side,
  since its check is shielded by TopMetal2's own edges; the project's own rule stands in for it in both
  sign-off configurations, and checks that rule alone (run r39).
- Of the four cases of two requests meeting in one cycle that traffic reached only by chance, the bench
  forces three from the pins: the clear and set of a stale bit, a marker update meeting an edge residual
  and a head meeting an equal horizon. An edge hit into a full edge queue cannot be brought about from the
  pins. A residual in the update's cycle and one a cycle later look alike at the pins, so the bench takes
  the update's cycle as the first spacing that the update misses, and a design that counted a same-cycle
  residual in the current update would shift that split by one and still pass. A TIMEBASE write is not
  placed in the cycle of a merge pick or of an accepted echo (Spearmint-TSA interface, Where requests
  meet).
- The crossings check accepts the reset and the SPI read register's crossing on their written reasons
  alone.
- A host that changes `spi_mosi` on the falling edge of `spi_sclk` lies outside the 45% input budget
  that the constraints time (Spearmint-TSA integration notes, Known limits).
- The compact die's output registers stand 63 to 277 um from their pads, since eight east output pads
  face a macro; `out_data` spreads up to 0.39 ns about the fall of `out_clk` (run r21, release 2.0's
  floorplan, which release 2.2 keeps).
- The sign-off command compares the locked limits only where it finds the lock beside the clone; a
  release run from a clone elsewhere marks its lock check not applicable and still ends SIGNOFF PASS
  (run r26).
- Release 3.0's read rules (no lane buffer read in the cycle after a read, read data taken on the second
  edge) are assertions in the RTL, active in every bench run on the RTL. The sign-off command's design
  check fails a bench that reaches inside the design, and synthesis drops assertions, so on the netlists
  they rest on each netlist's equivalence with the RTL, not on a simulation (run r28).
- Every release's equivalence check leaves 54 or more compare points of the correction lane's rate
  multiply, bits of `partial_high` and `partial_low`, on random cycles. Keeping the multiplier as its own
  module proved none of them, because the sign-off command flattens both designs and its compare point
  already is the multiplier's output register (run r28).
- The bench runs took 65 s together in release 2.2 and 93 s in release 3.0 in run r40, with both
  sign-off runs side by side, against the bench's budget of 40 s (a note of the sign-off command, not a
  failure), which makes the gate-level runs and mutants slow. In run r38 they took 54 s in release 3.0,
  and release 2.2's kept within the budget. The lanes lock 9 periods after a reset in
  release 2.2 and 17 in release 3.0, and the quiet run, which holds the stale cases and the four-lane tie,
  is the longest.
- The four-lane tie check needs four chips on one counter that lock at one mark, and the check of a lock
  with an invalid launch history entry relies on a readout reset with `clk_rd` stopped sending no pulse.
- Two mutants survive in each release, and the pins cannot show them: mutant 17 inverts a bit of the
  SPI write data only on clock edges after the core has copied it (run r32), and mutant 13 clears bit 0
  of the launch history's newest-entry pointer in the cycle of a TIMEBASE write, when every entry has
  just been made invalid, so that only the slot numbers of the later launches change (run r34). Both are
  argued, with the bench passing on each mutant, not proved. A third, 102 in control logic, a sorter
  flag that is not reset, the sign-off command proves equivalent in both releases. Mutant 29, a wrong
  positive limit of the acquired rate, survived runs r36 and r37 and is caught by the acquire run's chip
  beyond the rate range (run r38).
- The route stage can leave a clock wire over an SRAM that it does not reach; the ECO stage routes such a
  net again with the SRAM's outline blocked on the layers that it took, so only the final layout is
  checked clean (runs r27 and r30).

## Known errata of releases 1.0 to 2.1

Releases 1.0 to 2.1 are frozen and no longer delivered, and keep seven faults that releases 2.2 and 3.0
mend (Spearmint-TSA specification, Known errata of releases 1.0 to 2.1). Each of the bench's checks of the
first five failed on release 2.1's RTL and on release 3.0's before the mends (run r30), those of the
TIMEBASE write on the RTL of releases 2.2 and 3.0 before theirs (run r34), and that of the edge buffers at
the write on the RTL of releases 2.2 and 3.0 before the edge units' restart (run r36):

- Stale count. At `stale_limit` 1 every lane goes stale within three periods however often it advances
  (ALARM 0x0F after four periods with every chip at full rate), and at 2 a lane whose chip sends markers
  only goes stale after every lock.
- Lost pairing. After a counter step of 2,500 ticks or a reload 3.5 s ahead the lane stays locked and
  joined with no alarm, its hits off the time scale or dropped; after a TIMEBASE write no lane delivered a
  hit again within 639 us.
- BIST word count. Words that reach the hit ports during BIST are lost uncounted (312 bad words sent to a
  lane around a run, 193 counted in DROP_BAD and none in DROP_RX).
- D4, a stopped chip behind a lag. A chip that lags 105 us and stops costs the other lanes 46 hits each,
  counted in DROP_RX, and on release 2.1's RTL the 300 us case of the deep bench loses 2,384 (run r28).
- D2, a wrong lock after a reset of the time base behind a lagging chip. With chip 3 lagging 97 us and a
  core reset 49 us after a marked pulse, lane 3 locked 217,798 ticks off, and the first hit came 85.5 us
  after the reset.
- TIMEBASE write. A write by whole periods within `residual_limit` leaves every lane on the old time base,
  and after a write back in time the joining lanes drop their hits until the new time passes `last_sent`.
- Edge buffers at a TIMEBASE write. A facing hit after a write back in time pairs with a hit from before
  it when the write moved the time back by about the time between them. At `edge_shift` 0 and an edge
  window of 4,095, with a write 1,000 ticks short of that, RESIDUAL_0 and RESIDUAL_1 read about -1,000
  and +1,000 and lane 0's hits leave 252 to 278 ticks off.

## Release 3.0, deep lane buffers on release 1.0's die

Release 3.0 is release 2.2 with lane buffers of 1,024 hits (`RM_IHPSG13_1P_1024x64_c2_bm_bist`) instead
of 512, so one chip may lag the others by 328 us at full rate instead of 164 us. The larger macros do not
fit the compact die, so it goes back to release 1.0's die, pinout, pad ring, core and grid, with every
macro in its release 1.0 slot. The deep macro reads in up to 7.96 ns at the slow corner with the derate,
so a lane buffer is read in two cycles: it is never read in the cycle after a read, its read data are
taken on the second edge, and the constraints carry a multicycle of 2 (setup) and 1 (hold) from the four
lane macros' clocks to the head and BIST compare registers. The launch history keeps 16 launches, at most
one launch in 16 periods is marked, and the first mark after a reset of the time base waits 16 periods
(Spearmint-TSA specification, Release 3.0). The build puts the modules of `rtl/deep/` in place of release
2.2's in a copy of its RTL (`make deep-sources`), and the deep chip top sets the sizes.

Sign-off is `signoff/spearmint_deep.toml` (`spearmint-deep`), with the locked limits and the goals
`power_mw` at most 50.0, `bench_lag_hits_lost` at most 0 and `bench_lag_peak_words` at least 768. From
layout d4 of run r30 on, release 3.0 takes the compact die's fill, its front-end tile and its smaller Metal1 and Metal2 shapes,
with the Metal2 fill over the pad ring (`flow/deep/deep.mk`). Layout d2 of run r29 had kept release 1.0's
fill and failed the deck's least global densities of GatPoly (14.75 % against 15 %) and Metal2 (33.86 %
against 35 %), because the deeper lane buffers take 0.46 mm2 more of the die as black boxes. On layout d4
the deck reads Activ 35.36 %, GatPoly 17.47 % and Metal2 38.89 % (run r30, `runs/r30_layouts/deep_drc.txt`).
Its routed repair gives every SRAM input with more than 0.45 ns of slew a buffer beside the pin, and its
ECO stage is judged with the fill counted, as release 2.2's (layout d5, run r32), and it routes again any
net that the extraction reads open (layout d7, run r34). Layout d8 is the same flow on the RTL with the
edge units' restart at a TIMEBASE write (run r36). Layout d9 has the core ring's lines 5 um apart, as
TopMetal2 asks beside lines wider than 5 um, and the route stage repairs setup and hold once more after
its last design repair, which buffers nets over the fanout limit on late paths too (run r39).

## Release 2.2, the gated compact die mended

Release 2.2 is release 2.1, the compact die with most of its registers behind clock gates, with the
mends above. Its pinout, die, pad ring, macro places, power grid, clock gating and every target are
release 2.1's, and so is its flow (`flow/gated/gated.mk`, `make gated-gds`, `make gated-checks`), with the
changes that layouts g4 (run r30) and g5 (run r32) needed. The routed repair rounds now repair the BIST mode to the routed
setup margin of 0.35 ns and count its slack in their convergence, because the fill took 0.34 ns from the
BIST write data to the edge buffers, which had been repaired only to the placement margin and then read
-0.077 ns with the fill counted. The ECO stage is release 3.0's, which also repairs hold in the scan modes
and routes again a clock net that crosses an SRAM; on layout g4 one trunk net ran 11 to 26 um inside an
edge buffer's outline until that stage blocked the outline for its second route. The routed repair
also sizes up the drivers of nets over 100 um on late paths, and the ECO stage judges and repairs its
rounds on the router's extraction with the fill counted, to 0.1 ns of setup (Spearmint-TSA specification,
Timing as sign-off reads it; layout g5, run r32). Layout g6 is that flow, with the ECO stage's second
route of any net that the extraction reads open, on release 2.2's RTL with the restart at a TIMEBASE write
(run r34). Layout g7 is the same flow on the RTL with the edge units' restart at the write (run r36), and
layout g8 the same with the core ring's lines 5 um apart and the route stage's second setup and hold
repair of release 3.0 (run r39).
Sign-off is
`signoff/spearmint_gated.toml` (`spearmint-gated`), with the goals `power_mw` at most 50.0 and
`die_area_um2` at most 6,175,225, and its chain file is `tb/scan_chains_gated.txt`.

## Earlier releases

Releases 1.0, 1.2, 2.0 and 2.1 were signed off from commit 85d0a08 (run r26). Commit 5611fd3 is the last
that builds them with their own flows, sign-off configurations and bench, and its CI ran their bench
checks. The text below is their record as it stood, figures and all; the faults that they keep are listed
above.

### Release run r26 of releases 1.0 to 2.1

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

#### What was run and what was not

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

#### Known weaknesses of the earlier releases

- Release 1.2 has the least margin with the fill counted: +0.033 ns of setup on `reg_rdata[16]`, the
  register read path that its ECO touched, on the router's extraction (run r21).
- In release 1.2 the four late bits sit in spare flops, which are on no scan chain (Spearmint-TSA
  specification, Release 1.1), and the old next state of `alarm_core` carries a stub of about 600 um.
- One mutant of release 1.0's RTL survives the bench; it changes an output only with an SPI edge within
  four core cycles of the 40th, which the interface's timing excludes (`runs/r12_mutants.rst`).
- The release 1.0 and 1.2 flows read setup up to 0.43 ns worse than sign-off on the worst endpoints,
  which run r15 traces to an older revision of the standard-cell Liberty, the pads' wireless nets, the
  metal fill and the extractor.
- The static drop before the lanes join (0.467% on VDD, run r12) exceeds the drop at the peak workload
  that the check judges, though it is within the limit.
- Release 3.0's layout d2 and its run r29 rest on the RTL before the mends; its figures are in
  `runs/r29_deep.rst`.

### Release 1.2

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

### Release 2.1, the gated compact die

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

### Release 2.0, the compact die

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

### Release 1.1

Release 1.1 (runs r13 and r14, `runs/r13_eco1.rst`, `runs/r14_release.rst`) made the same function as
release 1.2 and was signed off by r14, but it changed Via3 to Metal5 on one net, left the displaced
fill out, and its `make signoff` did not run end to end on one commit. Release 1.2 replaces it, and
the repository builds only release 1.2's layout of this function.

### Release 1.0

Release 1.0 was signed off by run r11 (`runs/r11_release.rst`): a clean clone of commit a20a432 ran
`make signoff SIGNOFF_FLAGS=--release` and ended SIGNOFF PASS with nothing pending. The repository holds
no tag for it. Runs r14 and r17 ran its release configuration again from the same layout, byte for
byte, with the bench of run r12 (its mutant phases and the peak workload).

#### RTL freeze

The RTL is frozen at commit ad66f98, which put the test-mode reset bypasses on a kit mux (run r08). Later
commits changed the bench, the flow's closure and the documents, not the RTL. Releases 1.1 and 1.2
change it only through `eco/rtl.patch`.

## Hand-off views

`make gated-views` writes the views of release 2.2's final layout into `build/gated/views/` and
`make deep-views` those of release 3.0 into `build/deep/views/`, the latter with release 3.0's
constraints and their two-cycle lane buffer reads. Each view is read back with the tool that takes it,
comparing its ports with the floorplan's pinout and its cells with the final DEF. `make signoff` builds
them too. None of them is committed.

| view | file | read back by |
|---|---|---|
| GDS with pads, SRAMs, seal ring and fill | `spearmint_chip.gds` | KLayout: top cell, die size, pad labels on bond pads |
| netlist with supplies and every physical cell, for LVS | `spearmint_chip_lvs.v` | the router: linked, cells against the DEF |
| netlist without supplies, fill, decap, diodes or spares, for simulation and timing | `spearmint_chip.v` | the router: linked, cells against the DEF |
| SPEF at the slow (C x 1.12), typical and fast (C x 0.88) extraction corners | `spearmint_chip_{slow,typ,fast}.spef` | the timer: every driven net annotated |
| SDC of each mode as the timer writes it | `spearmint_chip_{func,bist,capture,shift}.sdc` | the timer on the netlist: no warning, same clocks |
| LEF abstract: outline, bond pads as pins by port, obstructions | `spearmint_chip.lef` | the router: size equals the die, one pin per bond pad |
| Liberty model of the ports, func mode, one session a corner | `spearmint_chip_{slow,typ,fast}.lib` | the timer: pins and directions, slow slower than fast |

The Liberty models are written from the functional constraints without the board's driving cell, and
they leave out path exceptions that end at a pin inside the chip. `doc/pinout.rst` (the 2,744 um die) and
`doc/pinout_compact.rst` (the compact die) are checked against each layout by `make deep-check-pinout`
and `make gated-check-pinout`.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design and bench checks of releases 2.2 and 3.0, with mutants and
coverage on release 3.0's RTL, the reference model's tests and the pinout document's test, then the
flows of both releases through global placement, each with its floorplan check, the constraint check and
the early check, and the equivalence check of release 3.0's placed netlist against its RTL. A trial of `.ci/run` from a clean clone of 452697d with an empty HOME and no other
environment than the system's paths passed in 1,225 s (20 minutes), at low priority beside release run
r40.

`make signoff` builds both releases to GDS with their project checks (`make gated-checks` and `make
deep-checks`: clock insertion delay and skew at three corners, spare cells, the floorplan and scan
check, the clock routes over the SRAMs, the bench's chain lengths against the final netlist, the pinout
document against the layout, the hand-off views, a scan shift through every chain, the clock-gating
check, the timing of the filled layout with the fill counted and each one's chain-file probe; for
release 2.2 also the wrong-enable probe, and for release 3.0 the timing of every mode as sign-off reads
it, the lane buffers' read paths, the read probe and the control on release 2.2's RTL), runs the
four-state reset simulation on each RTL, and then the sign-off command's whole run of both side by side,
each on half of `SIGNOFF_JOBS` (8 by default). After the runs, `make fill-timing-signoff` puts each
layout's timing with the fill counted beside the sign-off run's, mode by mode. `SIGNOFF_FLAGS=--release`
gives the release runs, `SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`. The full
reports stay in `build/signoff/spearmint_gated/` and `build/signoff/spearmint_deep/` (`report.json`, and a
folder for each check with its tools' logs and reports, such as `timing/MODE/CORNER/setup.rpt`,
`ir/VDD.voltage.csv` and `drc/`), with the console output in `build/signoff/NAME.log`. `make
deep-excerpts` and `make excerpts EXCERPTS_NAME=NAME` write short excerpts of such a run to `runs/`.

Release 2.2's steps are in `flow/gated/gated.mk`: `make gated-sources`, `make gated-floorplan` to `make
gated-gds` into `build/gated/layout`, `make gated-groute`, `make gated-gate-check` (every gate's enable
slack, flops, tap and latest leaf on the built tree), `make gated-fill-timing`, `make gated-checks`,
`make gated-enable-probe`, `make gated-chain-file-probe`, `make gated-early` and `make gated-image`. The
layout runs release 1.0's stage rules with the compact die's floorplan, settings and fill
(`flow/compact/`). `flow/gated/power_units.py` splits a sign-off power run by unit,
`flow/gated/load_rates.py` gives each gate's load rate from its activity, and `flow/gated/span_config.py`
writes a scratch configuration that reads power over another span of the workload run.

Release 3.0's steps are in `flow/deep/rtl.mk` and `flow/deep/deep.mk`: `make deep-sources` (release
2.2's RTL with the modules of `rtl/deep/` in place, and the design description `build/deep/design.json`,
whose bench runs carry `+lane_depth=1024 +history=16 +mark_spacing=16` and the long lag run in place of
the lag run), `make deep-floorplan` to `make deep-gds` into `build/deep/layout`, `make deep-groute`,
`make deep-checks`, `make deep-read-paths` (the lane buffers' reads with the deep constraints and with
release 2.2's), `make deep-read-probe` (the drain run on two lane buffers broken for the read
assertions), `make deep-control` (the long lag run on release 2.2's RTL, which must fail),
`make deep-equivalence-placed`, `make deep-early` and `make deep-image`. The floorplan reads release 1.0's
floorplan database, and builds it where it is missing.

Other targets: `make synth`, `make floorplan` to `make gds` (release 1.0's stages, whose floorplan
release 3.0 reads), `make scan-sim`, `make xprop-sim`, `make endpoints` with `flow/correlate.py` (the
flow's slack against a sign-off run's) and `make data-paths`. Everything is built under `build/`, which
may be a link to a cache folder. Nothing in it is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run
signoff/spearmint_gated.toml` and `signoff run signoff/spearmint_deep.toml`), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, the layout platform of OpenROAD-flow-scripts in `$FLOW_HOME` for its LEFs,
OpenROAD for pictures, Verilator, KLayout and Python 3 with pytest. Synthesis, place and route,
simulation and equivalence run on the team's tools, which `tools/README.rst` names with their versions
and the step each one runs. Only a SIGNOFF PASS of the sign-off command counts as signed off.
