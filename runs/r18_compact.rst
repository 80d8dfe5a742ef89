r18: the compact die, runs c1 to c7 and the sign-off run compact_full
======================================================================

Release 2.0 puts release 1.1's function into the smallest die that the pad ring allows. These runs
derived the die, tried three floorplans at global route, took the third to GDS, made its fill meet the
kit's density rules, and started its whole sign-off run. The congestion maps of c1, c2 and c3 are in
``r18_compact/`` (gcells over their adjusted capacity in yellow to red, macros in blue, their pin edges in
green), and ``doc/layout_compact.png`` is the final layout of c7, drawn by ``make compact-image``.

Netlist: release 1.1's (build/eco1/synth/spearmint_chip.v, 56,024 cells, 906,454 um2 before scan).
Die 2,485 um square from the pad ring (derivation in Spearmint-TSA specification, Compact die).
Every run: ``make compact-groute`` (floorplan, place, cts, then global route with congestion map), later
``make compact-gds``. Pictures of each run are under build/compact/cN/.

Pad rule (pad pairs through the kit's DRC deck)
-----------------------------------------------

Abutting pad pairs and pad-corner pairs in a scratch GDS (build/compact/padtest, padtest2), the kit's
run_drc.py. VDD and IOVDD pads break Cnt.b (0.18 um contact space, 41 to 111 markers a joint) and, next
to another VDD or IOVDD, TV2.b (1.06 um TopVia2 space) at the joint. VSS, IOVSS and signal pads on the
left of a joint and every corner joint were clean. One pair (VDD left of In) gave 41 Cnt.b markers in
the first run and none in the second, so the rule taken is release 1.0's: a supply pad never abuts a
pad, a 1 um filler (sg13g2_Filler200) stands between. Corners need no filler.

c1: east column under a north strip, edge buffers facing channels
-----------------------------------------------------------------

East column (lanes, banks) 130 um below the north core edge, west column edge buffer pairs facing
160 um channels, TopMetal1 straps at 151.2 um. Die 2,486 um (a corner filler was still counted).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - floorplan
     - core 1,745 x 1,743 um, 69.7 % utilization with the netlist's 55,946 cells
   * - place
     - 64,853 cells, 71.8 %, free area 1.587 mm2 for 1.101 mm2 of cells (gpl), worst setup -1.30 ns (corr_lane multiplier, ideal clock)
   * - cts
     - setup +0.442 ns, hold +0.049 ns (fast); clock 2.30 / 0.28 ns slow, 1.56 / 0.21 typ, 1.15 / 0.19 fast
   * - global route
     - no overflow: 1,196 gcell edges over the adjusted capacity by 2,283 tracks, all with free tracks; tightest 112 %; setup -0.392 ns (7 ends), hold -0.213 ns (13 ends)


Cause. The failing ends are the merge's ``out_word_q``. The worst path starts at lane 0's ``head_valid_q``,
which the placer put in the strip above LB0 (y 2037), while the merge sits in the channel below it: one
inverter there drives a wire that has to go round the SRAM (0.71 ns). The congestion map shows the same
detours: red along LB0's east end, where wires between the strip and the channel run through the pad
ring's clearance, and orange at the west end of the south-west edge buffer pair, round which the edge
units of its channel reach the middle of the core.

Fix for c2: the east column starts at the north core edge (no strip above the lane buffers, the north
signal pads packed west of the column), and the edge buffers stand back to back in pairs, each facing an
open stretch of logic (two the middle of the core, one the north strip, one the south strip). South strip
160 um.

c2: east column at the north core edge, edge buffers back to back
-----------------------------------------------------------------

Die 2,485 um (corner fillers dropped), core 1,744.80 x 1,742.58 um, east channels 187/187/184 um.
The pin-side keep-out was a placement blockage 40 um deep, rows cut 10 um round every macro.

.. list-table::
   :header-rows: 1

   * - stage
     - c1
     - c2
   * - place: free area, cells
     - 1.587 mm2
     - 1.612 mm2, 63,584 cells, 71.4 %
   * - place: worst setup (ideal clock)
     - -1.30 ns
     - met
   * - cts: setup / hold
     - +0.442 / +0.049 ns
     - +0.570 / +0.053 ns
   * - cts: clock slow / typ / fast (insertion / skew)
     - 2.30/0.28, 1.56/0.21, 1.15/0.19
     - 2.17/0.34, 1.48/0.25, 1.10/0.24
   * - global route: edges over adjusted capacity
     - 1,196 by 2,283 tracks
     - 141 by 173 tracks
   * - global route: tightest area
     - 112 %, 0.3 % of the die over 100 %
     - 101 %, 0.0 %
   * - global route: setup / hold
     - -0.392 / -0.213 ns
     - +0.584 / -0.281 ns (11 hold ends)


No overflow in either. The congestion map of c2 shows only single gcells over capacity at the edge
buffers' ends and the mouth of the second lane channel. The route stage went through its global route
and repair (setup +0.498 ns, hold +0.060 ns after repair) and then stopped in the decap step: the decap
script fills every row gap and knows nothing of placement blockages, so 17,168 decap cells landed in the
pin keep-outs and check_placement failed (DPL-0033).

Fix for c3: no blockages; the rows are cut 40 um from both long edges of every macro and 10 um from the
ends. The long edges without pins face the core edge or a back-to-back gap, except OB1's back, where
the south strip loses 30 um of rows.

The compact check (flow/compact/check_compact.py) passed on c2's placement and failed, as it must, on a
copy of that DEF with LB0 turned to FS and one flop moved into LB2's pin keep-out:
orientation FS where the plan gives N, "its pins face the core edge", "1 cells in a macro keep-out".

c3: keep-outs as cut rows
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - c3
   * - place: free area
     - 1.588 mm2, minimum feasible density 0.687, worst setup -0.362 ns (ideal clock, 44 ends)
   * - cts: setup / hold
     - +0.374 / +0.057 ns, design area 74 %
   * - cts: clock slow / typ / fast
     - 2.21/0.27, 1.50/0.20, 1.09/0.17 ns
   * - global route
     - 77 gcell edges over the adjusted capacity by 103 tracks, all with free tracks; tightest 106 %
   * - global route: setup / hold
     - +0.416 / -0.234 ns (14 hold ends, repaired in the route stage)


c3 to the end: route, fill, final stage, GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-gds`` from c3's clock tree: route 133 s, fill 15 s, final stage 49 s, GDS 34 s.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global route, before repair
     - 72 gcell edges over the adjusted capacity by 103 tracks, no overflow; setup +0.391 ns, hold -0.337 ns (14 ends)
   * - global route, after repair
     - setup +0.434 ns, hold +0.076 ns; 6 antenna violations repaired; 3,962 SRAM pin diodes
   * - detailed route
     - 0 violations, 0 antenna violations; 27,830 decap cells
   * - routed, extracted
     - setup -0.168 ns (8 ends), hold -0.002 ns; one repair round (238 hold buffers): setup +0.069 ns, hold +0.077 ns
   * - filled
     - setup -0.047 ns (4 ends)
   * - final (2 ECO rounds)
     - setup +0.040 ns slow, hold +0.102 ns fast, no slew or load miss; DRC and antenna reports empty
   * - clock, final
     - 2.232 / 0.273 ns slow, 1.422 / 0.177 ns typ, 0.970 / 0.128 ns fast (limits 3.5 / 0.6)
   * - spares
     - 46 groups, 2.66 % of 1,192,719 um2 of standard cells, farthest flop 174 um
   * - clock routes
     - 1,643 clock nets, none over an SRAM beyond its pins
   * - compact check, final DEF
     - met; 74,254 cells (fill and decap aside), 75.5 % utilization; chains 3,281 / 3,281 / 3,282 = 9,844 flops


Sign-off on this layout with release 1.1's configuration and ``-D layout=build/compact/layout``:

- ``--only slack,electrical`` (build/signoff/compact_slack): PASS, setup +0.393 ns (func, slow: lane 2
  ``hold_word_q[10]`` to ``horizon_adv_q``), hold +0.092 ns (capture and shift, fast), output setup
  +0.566 ns (``out_data[15]``), 78 of 78 slack items and 37 of 37 electrical items. The flow read
  +0.040 ns on the same layout.
- Read paths (``make data-paths`` on sign-off's slow parasitics, build/compact/data_paths/table.rst):
  lane heads routed 231 to 414 um (release 1.x up to 1,454 um), slack +0.662 to +0.810 ns; bank reads
  729 and 785 um, +0.745 and +0.940 ns.
- ``--only power,ir`` (build/signoff/compact_ir): PASS. 61.55 mW on the peak workload (pads 15.5 mW),
  static drop 0.615 % (6.64 mV) on VDD at (1318, 1085) and 0.578 % (6.25 mV) on VSS at (1064, 1021),
  against 1.6 %. Release 1.1 read 0.383 % / 0.365 % with TopMetal1 at 75.6 um; the estimate for
  151.2 um was at most 0.77 %.
- ``--only placement,macros,grid,routing,antenna,clocks,drc,lvs`` (build/signoff/compact_layout):
  placement 3/3, grid 11/11, antenna 1/1, macros 19/19, clocks 32/32, routing 6/6 passed; DRC and LVS
  see below.

Files
-----

- flow/compact/plan.py: die from the pad ring, core, pad positions, macro columns (imports
  flow/floorplan.py for the pinout, pad assignment and grid)
- flow/compact/floorplan.tcl: floorplan stage (scan flops, plan, pad ring, macros, cut rows, grid)
- flow/compact/pdn.tcl: grid (TopMetal1 at 151.2 um), reuses flow/pad_straps.tcl
- flow/compact/groute.tcl, image.tcl, congestion_map.py: judging a floorplan at global route
- flow/compact/check_compact.py: the compact die's floorplan check (reuses flow/check_floorplan.py's
  DEF reader, pad, scan and wiring checks)
- flow/compact/compact.mk: compact-floorplan, -place, -cts, -route, -fill, -eco, -gds, -groute,
  -check-floorplan, -check-final
- Makefile: FLOORPLAN_SCRIPT variable (default flow/floorplan.tcl), include of compact.mk.
  ``make -n -B gds check-floorplan views signoff`` prints the same 327 lines as before the change.
- the specification: its section "Compact die".

DRC and LVS of c3 (same run): LVS PASS (26 of 26). DRC FAIL on three density rules, nothing else
(4,533 s): GFil.g global GatPoly 13.33 % (min 15), M2.j global Metal2 33.51 % (min 35), M4Fil.h one
800 um window of Metal4 under 25 % (near (800, 1200), the logic west of the middle column). Release 1.0
passed the same rules with 15.92 % and 35.45 %, so it was already near the edge.

Cause. The I/O cells hold about 69 % Activ and almost no GatPoly (read from the kit's GDS), and the pad
ring takes 45 % of the compact die against 41 % before; the core also has less free room, so fewer fill
tiles (22,742 against 32,979) and fewer decap cells (27,680 against 79,888) carry GatPoly. Metal4 fill
(5 x 2 um shapes only, 1.2 / 1.0 um apart) found no room between the vertical wires of the middle-west
logic, whose own Metal4 is sparse.

A density script of our own (build/compact/density/density.py, KLayout's tiling processor, 40 s) reads
Activ 37.29 %, Metal2 33.51 % as the deck does, GatPoly 0.49 points under the deck (12.84 %), and the
least Metal4 window 20.19 % at (500..1300, 800..1600).

c4, c5: fill for the compact die
--------------------------------

stream_gds.py takes an optional front-end fill tile (-rd frontend_fill, make FRONTEND_FILL, empty by
default). With the default it writes release 1.0's GDS again with only the BGNLIB/BGNSTR dates
different (2,368 bytes, all in date fields, checked on build/layout/final.def into
build/compact/r10check; two runs of the unchanged script differ the same way). The compact settings
give a tile of Activ 2.8 x 3.4 um and GatPoly 4.8 x 3.7 um, and fill rules of their own
(flow/compact/fill.json, fill_ring.json).

c4 (Metal4 shapes 5 x 2 and 2 x 1 um, 0.5 um apart): Activ 35.78 %, GatPoly 14.87 % (deck about
15.4 %), Metal2 33.50 % (unchanged: a third width without a third height adds no shape), Metal4 50.64 %
global, least window 35.68 %. The flow's final setup fell to -0.091 ns with the denser Metal4 fill.
c5: Metal2 with 1 x 1 um shapes and 0.45 um spacing (MFil.c asks 0.42), Metal4 fill kept 1.0 um from
wires as in release 1.0.

c5 (Metal2 1 x 1 um shapes, 0.45 um): Metal2 34.11 %, least Metal4 window 26.78 %, flow setup -0.021 ns.
c6 (Metal2 also 0.5 x 2 um shapes): Activ 35.78 %, GatPoly 14.87 % (deck about 15.36 %), Metal2 34.75 %
(still 0.25 points short of M2.j), Metal4 47.84 % global and 26.80 % in the least window; flow final
setup -0.038 ns, hold +0.101 ns; clock 2.240/0.276, 1.427/0.179, 0.972/0.128 ns; spares unchanged.
Sign-off ``--only slack,electrical`` on c6 (build/signoff/compact_slack_c6): PASS, setup +0.326 ns
(lane 2 ``hold_word_q[13]`` to ``horizon_adv_q``), hold +0.091 ns (capture, fast), output setup +0.566 ns.
The kit's DRC deck was not run again on c6 (it took 75 minutes on c3), nor IR, LVS and the layout
checks, which c3 passed with the same cells and wires.

Left open
---------

- Metal2 global density 34.75 % against 35 % (M2.j). Next steps: 0.42 um fill spacing, or Metal2 fill
  under the I/O fillers' free metal layers in the pad ring.
- The full DRC deck on the layout with the compact fill (GatPoly is inferred from our count plus the
  deck's offset of 0.49 points on c3).
- A sign-off configuration of its own for release 2.0 (here release 1.1's was used with
  -D layout=build/compact/layout, so its frozen and goal checks do not apply), and the whole run
  (bench, gate-level, equivalence, crossings and the rest) on the compact layout.
- The flow reads the final setup 0.35 to 0.36 ns worse than sign-off (-0.038 against +0.326 ns).

c7: Metal2 over the I/O fillers and corners, compact targets
------------------------------------------------------------

The kit's DRC deck (the sign-off's extra rules) checks M2Fil.a1, the least Metal2 fill width of 1.00 um,
so c6's 0.5 x 2 um Metal2 shapes would have broken it; the deck was not run on c6. They are gone again
(flow/compact/fill.json and fill_ring.json: 5 x 2, 2 x 1 and 1 x 1 um at 0.45 um, as c5).

The I/O fillers (sg13g2_Filler200 to 10000) and the corners hold no Metal2 in the kit's GDS (0.0 %, read
with KLayout), while their LEF blocks Metal2 over the whole cell, so the router's fill never enters them.
They cover 1,940 um x 180 um of the ring plus four 180 um corners, 0.479 mm2 or 7.8 % of the die.
flow/compact/ring_fill.py puts 5 x 2 um Metal2 fill (10/22) on a 6 x 3.5 um pitch over them in the final
GDS, 1 um inside each cell, 0.5 um from any Metal2 shape or no-fill mark, 1 um from TRANS and 8 um from
the bond pads. It writes a cell of its own (spearmint_ring_metal2_fill), which a second run replaces
(checked: two runs give the same 20,481 shapes). compact-gds runs it after the GDS stage, 13 s.

``make compact-gds`` from c6's route (fill 23 s, final stage 2 ECO rounds 81 s, GDS 51 s), then the ring
fill: 20,481 shapes, 204,810 um2, 3.32 % of the die.

.. list-table::
   :header-rows: 1

   * - figure
     - c6
     - c7
   * - Activ global
     - 35.78 %
     - 35.78 %
   * - GatPoly global (own count)
     - 14.87 %
     - 14.87 %
   * - Metal2 global
     - 34.75 %
     - 37.42 %
   * - Metal2 least 800 um window
     - 28.47 %
     - 27.96 %
   * - Metal4 global, least window
     - 47.84 %, 26.80 %
     - 47.83 %, 26.78 %
   * - flow final setup / hold
     - -0.038 / +0.101 ns
     - -0.021 / +0.101 ns
   * - clock slow / typ / fast
     - 2.240/0.276, 1.427/0.179, 0.972/0.128
     - 2.240/0.273, 1.427/0.176, 0.972/0.127
   * - spares
     - 46 groups, 2.66 %, 174 um
     - same


Final DRC and antenna reports of the flow empty; compact check on the final DEF met, 74,255 cells, 75.5 %.

New targets in flow/compact/compact.mk, each run once on c7:

- compact-scan-chain-data, compact-check-scan-chain-data: flow/compact/scan_chains.txt, 3,281 / 3,281 /
  3,282, no inverted chain. The check failed on a copy with chain 2 at 3,280 ("lists ... has ...").
- compact-scan-sim: SCAN PASS, 3,346 random bits through chains of 3,281, 3,281 and 3,282 flops, 10,038
  bits checked over 6,628 cycles (build/compact/scan).
- compact-pinout, compact-check-pinout: doc/pinout_compact.rst through flow/compact/pinout_doc.py, which
  uses flow/pinout.py's reader and writer with a title and source paragraph of its own, and fails on a
  missing input (flow/pinout.py check falls back to the floorplan's pinout alone without a DEF). The check
  failed on a copy with one north pad moved 10 um, and on a layout folder without final.def.
- compact-views: build/compact/views, "every view agrees with the pinout and the DEF".
- compact-image: build/compact/layout.png by flow/image.tcl.
- compact-data-paths: the read-path table on a sign-off run's slow parasitics (compact_full by default).
- compact-checks: compact-gds, compact-check-final, chain data, pinout, views, scan shift.

compact_full (sign-off, whole run, -j 6, started 16:25 after the release run ended)
-----------------------------------------------------------------------------------

``signoff run signoff/spearmint_compact.toml -j 6 --out build/signoff/compact_full`` on c7.
At 17:30 passed: lock, design, size, structure, antenna, grid, equiv, placement, bench 17/17,
crossings 18/18, coverage, parasitics, electrical 37/37, corners, slack 78/78, rtl 7/7, macros 19/19,
power 5/5, lvs 26/26, routing 6/6. Still running: drc (density deck at M3Fil.h), ir (VDD 0.62 %,
6.64 mV; VSS running), gatesim, mutants, clocks and the SDC items, and the goal.
Slack (timing/*/sta.tsv): setup +0.345 ns func/bist slow (lane 2 hold_word_q[10] to horizon_adv_q),
typ +0.703, fast +0.752; hold +0.092 ns capture/shift fast (u_reset_ctrl.xing_run to
u_rd_level_sync.meta[0]), +0.122 ns func fast. Test modes' setup +15.6 ns.
compact-data-paths on its slow parasitics: lane heads 231 to 414 um, +0.670 to +0.810 ns; bank reads
729 and 785 um, +0.745 and +0.941 ns.
17:36: the density deck of compact_full finished (2,933 s) with no marker: Activ 35.78 %, GatPoly
15.61 %, Metal1 39.94 %, Metal2 37.42 %, Metal3 46.57 %, Metal4 47.83 %, Metal5 45.62 %, TopMetal1
50.34 %, TopMetal2 42.17 % (density.lyrdb empty, windows included). Front-end and back-end DRC still
running.


State at this record
--------------------

The compact die is not signed off. When this record was written, run compact_full had passed every
check that had ended (the list above) and was still running its front-end and back-end DRC, the IR
check's VSS rail, the gate-level bench runs, the mutants and the goals. The gate-level test-mode run on
the compact final netlist is expected to fail: the locked bench reads the chain lengths of
``tb/scan_chains.txt`` (release 1.0's, 3,280 flops each) from the project's root, and the compact chains
hold 3,281, 3,281 and 3,282 flops (``flow/compact/scan_chains.txt``, written by the same script). The
scan shift simulation of the compact final netlist (``make compact-scan-sim``) passed through all three
chains and stands in for it. The flow still reads setup about 0.35 ns worse than sign-off, since the
settings that run r15 measured were not yet taken into the compact flow.
