Run r33: releases 2.2 and 3.0 signed off
========================================

A clean clone of commit 9c70af2 beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 18:46:29 UTC. The target synthesized both
RTLs, built layouts g5 and d5 to GDS, ran the project's checks on each and the four-state reset
simulation of both RTLs, and then ran both sign-off runs side by side on 7 jobs each, with the release
bars and the record of run r32. Short excerpts are in ``r33_release/``.

Rebuilt layouts
---------------

Both synthesized netlists and final DEFs are byte for byte those of run r32:

::

  release 2.2  netlist 235efbf8  layout g5 final.def 297c9ea1
  release 3.0  netlist 1840565e  layout d5 final.def 9e48b4ad

The GDS files differ from run r32's as files, and KLayout's ``strmcmp`` finds no difference between
their layouts, in either release.

Project checks
--------------

Every project check of the target passed (``make signoff`` stops at the first that fails):

- the compact and deep floorplan and scan rules, the clock reports at three corners, spare cells and
  clock routes over SRAMs (none) on both layouts;
- chain files against the final netlists, the pinout documents, views and the scan shift runs, with
  each chain-file probe failing on a wrong chain file as it must;
- release 2.2's clock-gating check (least enable slack +2.212 ns at the slow corner) and its wrong-enable
  probe, which fails the acquire run on ``marker_held``;
- release 3.0's mode timing, read paths (+6.893 ns into the heads and +7.190 ns into the BIST compares
  with the multicycle), the read and edge probes, which fail the drain run on their assertions, and the
  control, in which release 2.2's RTL fails the long lag run;
- the timing with the fill counted on both layouts (``gated_fill_timing.txt``, ``deep_fill_timing.txt``):
  release 2.2 +0.105 ns setup in func, +0.133 ns in BIST and +0.109 ns hold, release 3.0 +0.653 ns and
  +0.094 ns;
- the four-state reset simulation of both RTLs.

Sign-off
--------

Both runs ended ``SIGNOFF PASS`` with the release bars, 30 checks passed, and frozen, rebuilt, levels
and faults not applicable. The record check found every figure equal to run r32's. Release 2.2's run
took 65 minutes and release 3.0's 79, side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 2.2 (g5)
     - release 3.0 (d5)
   * - setup / hold, every mode and corner
     - +0.288 / +0.105 ns
     - +0.864 / +0.101 ns
   * - power on the peak workload, IR drop VDD / VSS
     - 45.08 mW, 0.46 % / 0.39 %
     - 47.47 mW, 0.32 % / 0.29 %
   * - cells synthesized / placed, utilization
     - 48,408 / 67,604, 73.7 %
     - 48,243 / 67,572, 68.2 %
   * - mutants, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - bench, gate-level runs
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24, lag 934 words with 0 lost
   * - electrical, LVS
     - 37 of 37, 26 of 26
     - 37 of 37, 26 of 26

With the release bars the DRC ran the kit's deck without its extra rules (591 rules, 0 markers), since
each release has over 10,000 cells. The deck with the extra rules (863 rules) ran on the same layouts in
run r32 and found no marker. Markers where a bond pad meets its I/O cell lie inside black boxes and are
not counted, as in run r31.

The surviving mutants are 17 in both releases and 103 in release 3.0, which run r32 argues are
equivalent from the pins.

Not run
-------

The power before the lanes join, the output skew table of either release, and a DRC or LVS of the
hand-off views beyond the GDS.
