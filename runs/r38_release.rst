Run r38: releases 2.2 and 3.0 signed off with the edge units' restart at a TIMEBASE write
=========================================================================================

A clean clone of commit e46117d beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 06:32 UTC; it took 82 minutes, with a CI
trial at low priority beside it for its first ten. The target synthesized both RTLs, built layouts g7
and d8 to GDS, ran the project's checks on each and the four-state reset simulation of both RTLs, and
then ran both sign-off runs side by side on 7 jobs each, with the release bars and the record of run
r36. Short excerpts are in ``r38_release/``.

Rebuilt layouts
---------------

Both synthesized netlists and final DEFs are byte for byte those of runs r36 and r37:

::

  release 2.2  netlist 0165747d  layout g7 final.def b4e32403
  release 3.0  netlist 7959bf7d  layout d8 final.def e696031b

Project checks
--------------

Every project check of the target passed (``make signoff`` stops at the first that fails):

- the compact and deep floorplan and scan rules, the clock reports at three corners, spare cells and
  clock routes over SRAMs (none) on both layouts;
- chain files against the final netlists, the pinout documents, views and the scan shift runs, with
  each chain-file probe failing on a wrong chain file as it must;
- the clock-gating checks on the built trees (least enable slack +0.661 ns in release 2.2 and +1.754 ns
  in release 3.0 at the slow corner) and release 2.2's wrong-enable probe, which fails the acquire run
  on ``marker_held``;
- release 3.0's mode timing, read paths (+6.737 ns into the heads and +6.718 ns into the BIST compares
  with the multicycle), the read and edge probes, which fail the drain run on their assertions, and the
  control, in which release 2.2's RTL fails the long lag run;
- the timing with the fill counted on both layouts (``gated_fill_timing.txt``, ``deep_fill_timing.txt``):
  release 2.2 +0.146 ns setup and +0.089 ns hold, release 3.0 +0.309 ns and +0.035 ns;
- the four-state reset simulation of both RTLs.

Sign-off
--------

Both runs ended ``SIGNOFF PASS`` with the release bars, 30 checks passed, and frozen, rebuilt, levels
and faults not applicable. The record check passed 24 of 24 figures in release 2.2 and 26 of 26 in release 3.0 against run r36's. Both runs used the
bench with the edge pair across a TIMEBASE write and the saturated acquisition at -2,300 ppm, which run
r36's had not.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 2.2 (g7)
     - release 3.0 (d8)
   * - setup / hold, every mode and corner
     - +0.365 / +0.071 ns
     - +0.448 / +0.046 ns
   * - power on the peak workload, IR drop VDD / VSS
     - 45.28 mW, 0.50 % / 0.39 %
     - 47.48 mW, 0.31 % / 0.29 %
   * - cells synthesized / placed, utilization
     - 48,846 / 67,452, 73.8 %
     - 49,015 / 68,462, 68.3 %
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench, gate-level runs
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24, lag 934 words with 0 lost
   * - electrical, LVS
     - 37 of 37, 26 of 26
     - 37 of 37, 26 of 26

With the release bars the DRC ran the kit's deck without its extra rules, since each release has over
10,000 cells. The deck with the extra rules (863 rules) ran on the same layouts in run r36 and found no
marker. Markers where a bond pad meets its I/O cell lie inside black boxes and are not counted.

Mutant 29 is now caught by the acquire run in both releases. The surviving mutants are 13 and 17, which
runs r34 and r32 argue are equivalent from the pins, and 102 in control logic, which the sign-off command
proves equivalent. Release 3.0's bench runs took 54 s together against the bench's budget of 40 s.

Not run
-------

The power before the lanes join, the output skew table of either release, and a DRC or LVS of the
hand-off views beyond the GDS.
