Run r35: releases 2.2 and 3.0 signed off with the restart at a TIMEBASE write
============================================================================

A clean clone of commit dc5bbd6 beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 00:34 UTC; it took 79 minutes. The target
synthesized both RTLs, built layouts g6 and d7 to GDS, ran the project's checks on each and the
four-state reset simulation of both RTLs, and then ran both sign-off runs side by side on 7 jobs each,
with the release bars and the record of run r34. Short excerpts are in ``r35_release/``.

Rebuilt layouts
---------------

Both synthesized netlists and final DEFs are byte for byte those of run r34:

::

  release 2.2  netlist 50e49ebe  layout g6 final.def 4fba3676
  release 3.0  netlist a6be7fc5  layout d7 final.def edd8996c

Project checks
--------------

Every project check of the target passed (``make signoff`` stops at the first that fails):

- the compact and deep floorplan and scan rules, the clock reports at three corners, spare cells and
  clock routes over SRAMs (none) on both layouts;
- chain files against the final netlists, the pinout documents, views and the scan shift runs, with
  each chain-file probe failing on a wrong chain file as it must;
- the clock-gating checks on the built trees (least enable slack +1.316 ns in release 2.2 and +1.160 ns
  in release 3.0 at the slow corner) and release 2.2's wrong-enable probe, which fails the acquire run
  on ``marker_held``;
- release 3.0's mode timing, read paths (+5.949 ns into the heads and +6.959 ns into the BIST compares
  with the multicycle), the read and edge probes, which fail the drain run on their assertions, and the
  control, in which release 2.2's RTL fails the long lag run;
- the timing with the fill counted on both layouts (``gated_fill_timing.txt``, ``deep_fill_timing.txt``):
  release 2.2 +0.155 ns setup in func and BIST and +0.111 ns hold, release 3.0 +0.246 ns and +0.067 ns;
- the four-state reset simulation of both RTLs.

Sign-off
--------

Both runs ended ``SIGNOFF PASS`` with the release bars, 30 checks passed, and frozen, rebuilt, levels
and faults not applicable. The record check passed 24 of 24 figures against run r34's. Both runs used
the bench with the TIMEBASE checks, which run r34's had not.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 2.2 (g6)
     - release 3.0 (d7)
   * - setup / hold, every mode and corner
     - +0.352 / +0.111 ns
     - +0.459 / +0.072 ns
   * - power on the peak workload, IR drop VDD / VSS
     - 45.50 mW, 0.44 % / 0.39 %
     - 47.70 mW, 0.40 % / 0.31 %
   * - cells synthesized / placed, utilization
     - 48,473 / 67,701, 73.8 %
     - 48,380 / 69,000, 68.4 %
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
10,000 cells. The deck with the extra rules (863 rules) ran on the same layouts in run r34 and found no
marker. Markers where a bond pad meets its I/O cell lie inside black boxes and are not counted.

The surviving mutants are 13 and 17 in both releases, which runs r34 and r32 argue are equivalent from
the pins, and 102 in control logic, which the sign-off command proves equivalent. Release 3.0's bench
runs took 58 s together against the bench's budget of 40 s.

Not run
-------

The power before the lanes join, the output skew table of either release, and a DRC or LVS of the
hand-off views beyond the GDS.
