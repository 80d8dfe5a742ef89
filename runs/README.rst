Run records
===========

Each row is a run that decided something. Times are at the slow corner (1.08 V, 125 C) with 250 ps
setup uncertainty and 5% derates; placement runs use ideal clocks and placement parasitics. The record
files beside this table give the paths, the cause and the fix. Beside the closure run r09 there are two
records that built no layout: ``r09_clock_skew.rst`` (what the sign-off clock skew figure measures) and
``r09_mutants.rst`` (the bench's test-mode run and the surviving mutants). The release runs r11, r14,
r17 and r20 keep short excerpts of their reports in ``r11_release/``, ``r14_release/``, ``r17_release/``
``r20_release/compact/`` and ``r22_release/``, run r21 the excerpts of its checks in ``r21_checks/``,
runs r23 and r24 the power tables and layout excerpts of release 2.1 in ``r23_measure/`` and ``r24_gated/``,
run r26 the excerpts of release 2.1's release run and its power tables in ``r26_release/``, run r27
the read paths of release 3.0's layout in ``r27_deep/``, run r29 the excerpts of release 3.0's sign-off
run and its power tables in ``r29_deep/``, run r30 release 3.0's DRC densities in ``r30_layouts/``, run r31
the excerpts of the sign-off runs of releases 2.2 and 3.0 in ``r31_release/``, runs r33, r35, r38 and r40 those of their
release runs in ``r33_release/``, ``r35_release/``, ``r38_release/`` and ``r40_release/``,
and the ECO records r13 and r16 their region's picture in ``r13_eco1/`` and ``r16_eco12/``. Run r12 built no layout: ``r12_mutants.rst`` (the tests
for the surviving mutants) and ``r12_peak_ir.rst`` (power and drop on the peak workload).

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 9 8 10 7 16 20

   * - run
     - stage reached
     - netlist
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - synthesis
     - SORT_DEPTH 8
     - +0.01 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 63,827 cells, 1.020 mm2
     - `r01_sort_depth`_
   * - r02
     - global placement
     - SORT_DEPTH 8
     - -3.341
     - -54.14
     - not run
     - 1 edge, 1 track
     - not run
     - die 2.801 mm, 52.9%
     - `r02_first_placement`_
   * - r03
     - synthesis
     - SORT_DEPTH 4
     - +0.01 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 56,022 cells, 0.907 mm2
     - `r01_sort_depth`_
   * - r04
     - global placement
     - SORT_DEPTH 4
     - -3.549
     - -94.01
     - not run
     - 16 edges
     - not run
     - die 2.744 mm, 54.5%
     - `r04_placement_closed`_
   * - r05
     - global placement
     - SORT_DEPTH 4
     - +0.108
     - 0
     - not run
     - 16 edges
     - not run
     - die 2.744 mm, 52.9% (54.7% placed)
     - `r04_placement_closed`_
   * - r06
     - GDS, whole sign-off
     - SORT_DEPTH 4
     - +0.503
     - 0
     - -2.156 (test modes)
     - 0
     - 121,717
     - 57.2% placed, 74,430 cells
     - `r06_first_full_pass`_
   * - r07
     - GDS, whole sign-off
     - SORT_DEPTH 4
     - +0.305
     - 0
     - +0.082
     - 0
     - 0
     - 57.1% placed, 74,038 cells
     - `r07_signoff_fixes`_
   * - r08
     - GDS, whole sign-off, RTL freeze
     - SORT_DEPTH 4, reset muxes
     - -0.079
     - -0.139
     - +0.067
     - 0
     - 0
     - 57.5% placed, 75,165 cells
     - `r08_rtl_freeze`_
   * - r09
     - GDS, ECO stage, whole sign-off
     - SORT_DEPTH 4, RTL freeze
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - 57.3% placed, 74,470 cells
     - `r09_closure`_
   * - r10
     - whole sign-off, new bench
     - as r09
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - 57.3% placed, 74,470 cells
     - `r10_signoff`_
   * - r11
     - release 1.0, clean clone, ``--release``
     - as r09
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - 57.3% placed, 74,470 cells
     - `r11_release`_
   * - r12
     - bench and power only, on the r11 layout
     - as r09
     - not run
     - not run
     - not run
     - not run
     - not run
     - as r11
     - `r12_mutants`_, `r12_peak_ir`_
   * - r13
     - release 1.1 ECO on the r11 layout, whole sign-off but the bench
     - release 1.1 (patched RTL)
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - 57.3% placed, 74,470 cells, 45 spares used
     - `r13_eco1`_
   * - r14
     - releases 1.0 and 1.1, clean clone, ``--release``
     - as r11 and r13
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - as r11 and r13
     - `r14_release`_
   * - r15
     - timing correlation on the r11 and r13 layouts, no layout built
     - as r11 and r13
     - +0.275
     - 0
     - +0.062
     - not run
     - not run
     - as r11
     - `r15_correlation`_
   * - r16
     - release 1.2 ECO on the r11 layout, checks of its changes
     - release 1.1 (patched RTL)
     - +0.275
     - 0
     - +0.062
     - 0
     - 0 but the extra rules, not ended
     - 57.3% placed, 74,470 cells, 45 spares used
     - `r16_eco12`_
   * - r17
     - releases 1.0 and 1.2, clean clone, ``--release``
     - as r11 and r16
     - +0.275
     - 0
     - +0.062
     - 0
     - 0
     - as r11 and r16
     - `r17_release`_
   * - r18
     - compact die, runs c1 to c7 to GDS, whole sign-off run started
     - release 1.1 (patched RTL), full scan
     - +0.345
     - 0
     - +0.092
     - 0
     - density met, rest not ended
     - 75.5% routed, 74,255 cells
     - `r18_compact`_
   * - r19
     - compact die: c7's last checks, timing as sign-off reads it, chain ends; layout c9
     - release 1.1 (patched RTL), full scan
     - +0.414
     - 0
     - +0.091
     - 0
     - c7: 0 markers (863 rules); c9: 0 in r20
     - 76% (flow's count), c9
     - `r19_compact_timing`_
   * - r20
     - release 2.0 with releases 1.0 and 1.2, one clone of bef4fbe
     - release 1.0, release 1.2 ECO, compact die c9
     - +0.275, +0.275, +0.414
     - 0
     - +0.062, +0.062, +0.091
     - 0
     - 0, 0, 0
     - compact 75.6%, 74,671 cells
     - `r20_release`_
   * - r21
     - the three layouts rebuilt byte for byte; chain files, timing with the fill counted, the kit's full
       DRC deck on release 1.2 and c9, c9's figures
     - release 1.0, release 1.2 ECO, compact die c9
     - with fill: +0.066, +0.033, +0.245
     - 0
     - with fill: +0.046, +0.046, +0.089
     - 0
     - release 1.2 and c9: 0 markers (863 rules)
     - as r20
     - `r21_checks`_
   * - r22
     - release 2.0 signed off, with releases 1.0 and 1.2, one clone of 0ab2d52
     - release 1.0, release 1.2 ECO, compact die c9
     - +0.275, +0.275, +0.414
     - 0
     - +0.062, +0.062, +0.091
     - 0
     - 0, 0, 0
     - as r20
     - `r22_release`_
   * - r23
     - release 2.0's power measured by component and unit
     - compact die c9
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 61.6 mW at the peak, 54.9 mW before the lanes join
     - `r23_measure`_
   * - r24
     - release 2.1's layouts g1 to g3; sign-off on g2 failed crossings and record
     - release 2.1 (gated), g1, g2, g3
     - g2 +0.355 (sign-off); with fill g1 -0.152, g2 +0.108, g3 +0.182
     - 0
     - g2 +0.058 (sign-off)
     - 0
     - g2 0
     - 48,227 cells synthesized, 45.05 mW
     - `r24_gated`_
   * - r25
     - release 2.1 g3, whole sign-off with --record (SIGNOFF PASS) and DRC with the extra rules
     - release 2.1 (gated), g3
     - +0.392
     - 0
     - +0.049
     - 0
     - 0
     - 45.25 mW
     - `r25_gated`_
   * - r26
     - releases 1.0, 1.2, 2.0 and 2.1 signed off, one clone of 85d0a08, two waves
     - release 1.0, release 1.2 ECO, compact die c9, gated g3
     - +0.275, +0.275, +0.414, +0.392
     - 0
     - +0.062, +0.062, +0.091, +0.049
     - 0
     - 0, 0, 0, 0
     - as r22 and r25; 2.1 45.25 mW
     - `r26_release`_
   * - r27
     - release 3.0's layouts d1 and d2 to GDS with the project's checks; d1 failed the fill-aware hold and
       the clock-route check
     - release 3.0 (deep), d1, d2
     - d1 +0.697, d2 +0.697 (flow, sign-off's extraction)
     - 0
     - d1 -0.004 with fill, d2 +0.094 with fill
     - 0
     - 0
     - 48,703 cells synthesized, 63.2% / 68.3%, 47.4 mW before fill
     - `r27_deep`_
   * - r28
     - release 3.0's bench, its controls on release 2.1, the read probe, mutants, equivalence attempt
     - release 3.0 RTL, release 2.1 RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 934 words held at 300 us of lag, 0 lost; release 2.1 loses 2,384
     - `r28_deep_bench`_
   * - r29
     - release 3.0 d2, whole sign-off with --record (SIGNOFF FAIL on the DRC's global densities)
     - release 3.0 (deep), d2
     - +0.700
     - 0
     - +0.095
     - 0
     - 2 rules, the global GatPoly and Metal2 densities
     - 47.40 mW, 68.3%
     - `r29_deep`_
   * - r30
     - the mends of releases 2.2 and 3.0: layout d3 (the compact die's fill on d2's netlist), then g4 and d4
       to GDS with their checks; g4 misses the fill-aware timing
     - release 2.2 (gated), 3.0 (deep), d3, g4, d4
     - d3 +0.697; g4 +0.020, d4 +0.864 (flow, sign-off's extraction)
     - 0
     - g4 +0.105, d4 +0.104
     - 0
     - 0 on d4 with the extra rules (before the stale count went back)
     - 48,432 and 48,416 cells synthesized; Activ 35.36 %, GatPoly 17.47 %, Metal2 38.89 % on d4
     - `r30_layouts`_
   * - r31
     - sign-off of releases 2.2 (g4) and 3.0 (d4) with --record: 2.2 SIGNOFF PASS and a fill-aware miss,
       3.0 SIGNOFF FAIL on one SRAM input's slew
     - release 2.2, release 3.0
     - +0.020, +0.864
     - 0
     - +0.105, +0.104
     - 0
     - 0, 0 with the extra rules
     - 45.08 and 47.48 mW, 73.7% and 68.2%
     - `r31_release`_
   * - r32
     - layouts g5 and d5, ECO judged with the fill counted; sign-off of both with --record: SIGNOFF PASS
       and SIGNOFF PASS
     - release 2.2, release 3.0
     - +0.288, +0.864
     - 0
     - +0.105, +0.101
     - 0
     - 0, 0 with the extra rules
     - 45.08 and 47.47 mW
     - `r32_layouts`_
   * - r33
     - release runs of releases 2.2 (g5) and 3.0 (d5) from a clean clone: SIGNOFF PASS and SIGNOFF PASS
       with --release
     - release 2.2, release 3.0
     - +0.288, +0.864
     - 0
     - +0.105, +0.101
     - 0
     - 0, 0
     - 45.08 and 47.47 mW, 73.7% and 68.2%
     - `r33_release`_
   * - r34
     - layouts g6, d6 and d7 from the RTL with the restart at a TIMEBASE write; sign-off of g6 and d7 with
       --record: SIGNOFF PASS and SIGNOFF PASS (d6 failed parasitics on one tie net)
     - release 2.2, release 3.0
     - +0.352, +0.459
     - 0
     - +0.111, +0.072
     - 0
     - 0, 0 with the extra rules
     - 45.50 and 47.70 mW
     - `r34_timebase`_
   * - r35
     - release runs of releases 2.2 (g6) and 3.0 (d7) from a clean clone: SIGNOFF PASS and SIGNOFF PASS
       with --release
     - release 2.2, release 3.0
     - +0.352, +0.459
     - 0
     - +0.111, +0.072
     - 0
     - 0, 0
     - 45.50 and 47.70 mW, 73.8% and 68.4%
     - `r35_release`_
   * - r36
     - layouts g7 and d8 from the RTL with the edge units' restart at a TIMEBASE write; sign-off with
       --record: SIGNOFF PASS and SIGNOFF PASS
     - release 2.2, release 3.0
     - +0.365, +0.448
     - 0
     - +0.071, +0.046
     - 0
     - 0, 0 with the extra rules
     - 45.28 and 47.48 mW
     - `r36_edge_sweep`_
   * - r37
     - release runs of releases 2.2 (g7) and 3.0 (d8) from a clean clone: SIGNOFF PASS and SIGNOFF PASS
       with --release; mutant 29 survived the first check of the saturated acquisition
     - release 2.2, release 3.0
     - +0.365, +0.448
     - 0
     - +0.071, +0.046
     - 0
     - 0, 0
     - 45.28 and 47.48 mW
     - `r37_release`_
   * - r38
     - release runs of releases 2.2 (g7) and 3.0 (d8) from a clean clone with the bench that catches
       mutant 29: SIGNOFF PASS and SIGNOFF PASS with --release
     - release 2.2, release 3.0
     - +0.365, +0.448
     - 0
     - +0.071, +0.046
     - 0
     - 0, 0
     - 45.28 and 47.48 mW, 73.8% and 68.3%
     - `r38_release`_
   * - r39
     - layouts g8 and d9 with the core ring's lines 5 um apart (TopMetal2, TM2.bR) and a second setup
       and hold repair at global route; sign-off with --record: SIGNOFF PASS and SIGNOFF PASS
     - release 2.2, release 3.0
     - +0.684, +0.668
     - 0
     - +0.057, +0.057
     - 0
     - 0, 0 with the extra rules and the TopMetal2 rule
     - 45.27 and 47.47 mW, 73.8% and 68.3%
     - `r39_core_ring`_
   * - r40
     - release runs of releases 2.2 (g8) and 3.0 (d9) from a clean clone: SIGNOFF PASS and SIGNOFF PASS
       with --release
     - release 2.2, release 3.0
     - +0.684, +0.668
     - 0
     - +0.057, +0.057
     - 0
     - 0, 0
     - 45.27 and 47.47 mW, 73.8% and 68.3%
     - `r40_release`_

.. _r01_sort_depth: r01_sort_depth.rst
.. _r02_first_placement: r02_first_placement.rst
.. _r04_placement_closed: r04_placement_closed.rst
.. _r06_first_full_pass: r06_first_full_pass.rst
.. _r07_signoff_fixes: r07_signoff_fixes.rst
.. _r08_rtl_freeze: r08_rtl_freeze.rst
.. _r09_closure: r09_closure.rst
.. _r10_signoff: r10_signoff.rst
.. _r11_release: r11_release.rst
.. _r12_mutants: r12_mutants.rst
.. _r12_peak_ir: r12_peak_ir.rst
.. _r13_eco1: r13_eco1.rst
.. _r14_release: r14_release.rst
.. _r15_correlation: r15_correlation.rst
.. _r16_eco12: r16_eco12.rst
.. _r17_release: r17_release.rst
.. _r18_compact: r18_compact.rst
.. _r19_compact_timing: r19_compact_timing.rst
.. _r20_release: r20_release.rst
.. _r21_checks: r21_checks.rst
.. _r22_release: r22_release.rst
.. _r23_measure: r23_measure.rst
.. _r24_gated: r24_gated.rst
.. _r25_gated: r25_gated.rst
.. _r26_release: r26_release.rst
.. _r27_deep: r27_deep.rst
.. _r28_deep_bench: r28_deep_bench.rst
.. _r29_deep: r29_deep.rst
.. _r30_layouts: r30_layouts.rst
.. _r31_release: r31_release.rst
.. _r32_layouts: r32_layouts.rst
.. _r33_release: r33_release.rst
.. _r34_timebase: r34_timebase.rst
.. _r35_release: r35_release.rst
.. _r36_edge_sweep: r36_edge_sweep.rst
.. _r37_release: r37_release.rst
.. _r38_release: r38_release.rst
.. _r39_core_ring: r39_core_ring.rst
.. _r40_release: r40_release.rst

Overflow is the placement stage's global-route estimate for r02 to r05: the count of gcell edges over
capacity, each by one to five tracks, with every layer still showing free tracks overall. From r06 on it
is the global router's, which stops on any edge without a free track, and the slack, hold, DRC and area
columns are the sign-off command's on the extracted, filled layout (hold is the worst of all modes and
corners, DRC the deck's markers, area its utilization and placed cells, fill and decap
aside). The sign-off figures of the last recorded run are in ``signoff.csv``, which the sign-off command
writes.
