Run r40: releases 2.2 and 3.0 signed off with the core ring's lines 5 um apart
===============================================================================

A clean clone of commit 452697d beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 02:27 UTC; it took 2 hours 12 minutes, with a CI
trial at low priority beside it for its first 20 minutes. The target synthesized both RTLs, built layouts
g8 and d9 to GDS, ran the project's checks on each and the four-state reset simulation of both RTLs, and
then ran both sign-off runs side by side on 7 jobs each, with the release bars and the record of run
r39. Short excerpts are in ``r40_release/``.

Rebuilt layouts
---------------

Both synthesized netlists and final DEFs are byte for byte those of run r39:

::

  release 2.2  netlist 0165747d  layout g8 final.def db82a4db
  release 3.0  netlist 7959bf7d  layout d9 final.def 6a11530b

Project checks
--------------

Every project check of the target passed (``make signoff`` stops at the first that fails):

- the compact and deep floorplan and scan rules, the clock reports at three corners, spare cells and
  clock routes over SRAMs (none) on both layouts;
- chain files against the final netlists, the pinout documents, views and the scan shift runs, with
  each chain-file probe failing on a wrong chain file as it must;
- the clock-gating checks on the built trees (least enable slack +0.917 ns in release 2.2 and +1.754 ns
  in release 3.0 at the slow corner) and release 2.2's wrong-enable probe, which fails the acquire run
  on ``marker_held``;
- release 3.0's mode timing, read paths (+6.917 ns into the heads and +6.796 ns into the BIST compares
  with the multicycle), the read and edge probes, which fail the drain run on their assertions, and the
  control, in which release 2.2's RTL fails the long lag run;
- the timing with the fill counted on both layouts (``gated_fill_timing.txt``, ``deep_fill_timing.txt``):
  release 2.2 +0.510 ns setup and +0.076 ns hold, release 3.0 +0.504 ns and +0.046 ns;
- the four-state reset simulation of both RTLs.

Sign-off
--------

Both runs ended ``SIGNOFF PASS`` with the release bars, 30 checks passed, and frozen, rebuilt, levels
and faults not applicable. The record check passed 24 of 24 figures in release 2.2 and 26 of 26 in
release 3.0 against run r39's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 2.2 (g8)
     - release 3.0 (d9)
   * - setup / hold, every mode and corner
     - +0.684 / +0.057 ns
     - +0.668 / +0.057 ns
   * - power on the peak workload, IR drop VDD / VSS
     - 45.27 mW, 0.42 % / 0.40 %
     - 47.47 mW, 0.31 % / 0.29 %
   * - cells synthesized / placed, utilization
     - 48,846 / 67,323, 73.8 %
     - 49,015 / 68,499, 68.3 %
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench, gate-level runs
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24, lag 934 words with 0 lost
   * - electrical, LVS
     - 37 of 37, 26 of 26
     - 37 of 37, 26 of 26
   * - DRC: the kit's deck, the project's TopMetal2 rule (TM2.bR)
     - 0 markers, 0 markers
     - 0 markers, 0 markers

With the release bars the DRC ran the kit's deck without its extra rules, since each release has over
10,000 cells. The deck with the extra rules (863 rules) ran on the same layouts in run r39 and found no
marker. Markers where a bond pad meets its I/O cell lie inside black boxes and are not counted. The
project's own rule for TopMetal2 beside lines wider than 5 um ran in both runs as item
``own/topmetal2_wide`` and passed.

The surviving mutants are 13 and 17, which runs r34 and r32 argue are equivalent from the pins, and 102
in control logic, which the sign-off command proves equivalent. The bench runs took 65 s together in release 2.2 and 93 s in release 3.0,
against the bench's budget of 40 s, a note of the sign-off command and not a failure.

Not run
-------

The power before the lanes join, the output skew table of either release, and a DRC or LVS of the
hand-off views beyond the GDS.
