r26: release 2.1 signed off, with releases 1.0, 1.2 and 2.0 again
==================================================================

A clean clone of commit 85d0a08 beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 16:08:35 UTC. The target built synthesis
and all four layouts to GDS, ran the project's checks on each, and then ran the four sign-off runs in two
waves of two, each run on 7 jobs: releases 1.0 and 1.2, then releases 2.0 and 2.1. Short excerpts are in
``r26_release/``.

A first attempt, from a clone in a cache folder away from the project, was stopped in its second wave:
there the sign-off command found no lock beside the clone and marked its lock check not applicable, so
its runs would not have compared the limits with the lock. Its releases 1.0 and 1.2 had ended SIGNOFF
PASS with the lock check not applicable. The run below was started again from a clone beside the
project, where the lock check ran and passed in all four runs.

What changed since r25
----------------------

Nothing in the layouts or the checks: commit 85d0a08 holds the README's list of weaknesses on top of the
commit that r25 ran. Release 2.1's layout is g3 of run r24.

Rebuilt layouts
---------------

- Release 1.0: final DEF and netlist byte for byte those of r10 to r22 (MD5 ``378eecfd`` and
  ``a6c46981``).
- Release 1.2: final DEF that of r16 to r22 (MD5 ``40d3b791``).
- Release 2.0: final DEF and netlist those of c9 in r19, r20 and r22 (MD5 ``6778bb96`` and ``7a2ba760``).
- Release 2.1: final DEF and netlist those of g3 in runs r24 and r25 (MD5 ``7776515d`` and ``507b2451``).

Project checks
--------------

Every project check of the target passed (``make signoff`` stops at the first that fails): the clock
reports at three corners, spares, clock routes, floorplan rules, chain files against the final
netlists, pinout documents, views, scan shifts, the four-state reset simulation, release 2.1's
clock-gating check (worst enable slack 2.122 ns at the slow corner on the built tree) and its
wrong-enable probe, which failed the acquire run on the marker slot's assertion as it should, both
chain-file probes, and for each layout::

    fill-aware timing: setup and hold met in every mode at the slow and fast corners

Verdicts
--------

::

    SIGNOFF PASS spearmint: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spearmint-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spearmint-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spearmint-gated: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``report.json`` says release true and verdict PASS, with nothing pending and no check unrun
(``r26_release/verdicts.txt``). Each record check found the figures of ``runs/signoff.csv`` within
their tolerance. The figures of releases 1.0, 1.2 and 2.0 are those of r22 to the last digit that the
sign-off command prints (setup +0.27493, +0.27494 and +0.41376 ns, hold +0.061785, +0.061788 and
+0.091403 ns, power 61.802, 61.807 and 61.622 mW), and release 2.1's those of r25::

    figures: power_mw=45.248 setup_slack_ns=0.39155 hold_slack_ns=0.048853 synth_cells=48203

Release 2.1
-----------

Excerpts of its run are in ``r26_release/gated/`` (``make excerpts``): the worst path of every mode and
corner, every port's slack on the run's own parasitics, the clock report at three corners, the drop per
rail with its maps, spares and utilization, the DRC and LVS items and the verdict.

- Setup +0.392 ns in func and BIST at the slow corner, from the correction lane's ``scale_rate`` to
  ``partial_high[30]``; hold +0.049 ns in capture and shift at the fast corner, +0.097 ns in func.
- With the fill counted (``r26_release/fill_timing_gated.txt``): +0.182 ns of setup on the same
  endpoint, +0.038 ns of hold in capture and shift, every mode met.
- Clock (project's report, core clock): 2.380 / 0.425 ns insertion delay and skew at the slow corner,
  1.496 / 0.253 ns typical, 1.017 / 0.188 ns fast, over 8,531 sinks.
- Ports, least slack over func and BIST at both corners: hit ports +6.681 ns setup, +0.956 ns hold;
  output port +1.026 ns setup, +5.678 ns hold; sync and flags +4.415 ns setup; SPI +48.29 ns setup,
  +0.283 ns hold; in the test modes +15.98 ns of port setup.
- Static IR drop 0.411 % (4.44 mV) on VDD and 0.409 % on VSS at the peak workload's power.
- 67,135 placed cells, 73.7 % utilization; spares 46 groups, 2.32 % of the cell area, farthest flop
  173 um.
- DRC 0 markers on 591 rules, LVS clean; the kit's extra rules ran in r25 (0 markers).
- Bench 17 of 17, coverage 99.1 % of lines and 98.1 % of branches, mutants 28 of 30 and 19 of 20 with
  the survivors 0, 17 and 103 of run r24, gate-level runs 24 of 24.

Power of the final layout by component and by unit
-----------------------------------------------------

Run r24 set release 2.1 beside release 2.0 on g2. The same tables on g3, the layout that is released,
come from this run's power report at the peak span and from a sign-off power check alone on g3 with the
span before the lanes join, after the release run had ended::

    python3 flow/gated/span_config.py signoff/spearmint_gated.toml 10000 374000 build/prejoin
    signoff run build/prejoin/spearmint_gated.toml --only power -j 4 --out build/signoff/r26_prejoin22
    figures: power_mw=30.012

``flow/gated/power_units.py`` split both (``r26_release/power_units_peak.txt`` and
``power_units_prejoin.txt``). Release 2.0's columns are run r23.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (mW)
     - 2.0, peak
     - 2.1 g3, peak
     - 2.0, before the join
     - 2.1 g3, before the join
   * - ``power_mw``
     - 61.622
     - 45.248
     - 54.926
     - 30.012
   * - ``clock_power_mw``
     - 11.749
     - 7.772
     - 13.777
     - 7.553
   * - ``sequential_power_mw``
     - 28.766
     - 16.514
     - 35.534
     - 16.889
   * - ``combinational_power_mw``
     - 1.637
     - 1.491
     - 0.844
     - 0.797
   * - ``macro_power_mw`` / ``pad_power_mw``
     - 3.943 / 15.527
     - 3.943 / 15.528
     - 1.073 / 3.698
     - 1.073 / 3.700
   * - edge units
     - 6.152
     - 2.091
     - 6.999
     - 2.156
   * - tracking loop
     - 5.796
     - 2.162
     - 5.995
     - 2.359
   * - register file
     - 2.919
     - 0.210
     - 2.888
     - 0.212
   * - sync generator
     - 1.618
     - 0.670
     - 1.606
     - 0.662
   * - hit FIFOs
     - 1.885
     - 1.252
     - 1.876
     - 1.256
   * - BIST
     - 0.588
     - 0.431
     - 0.581
     - 0.421
   * - sorters
     - 0.898
     - 0.876
     - 5.858
     - 0.231
   * - correction lane, lane buffers (free)
     - 3.220, 2.864
     - 3.177, 2.866
     - 3.190, 3.152
     - 3.171, 3.154
   * - clock tree, leaf / upper
     - 8.425 / 3.314
     - 5.228 / 2.407
     - 9.894 / 3.859
     - 5.072 / 2.349
   * - clock gates
     - 0.007
     - 0.135
     - 0.021
     - 0.130

g3 reads 0.19 mW more than g2 at the peak and before the join: the upper levels of the clock tree
read 0.33 mW more and its leaves 0.12 mW less. g3 was placed and its tree built again after the
stitcher's fix (run r24). The script's list of report
figures now carries each figure's own unit; the files of runs r23 and r24 label every figure that is
not a time or an energy in mW.

Memory and time
---------------

The machine's memory in use, sampled every 10 s (``r26_release/memory.txt``), peaked at 40.9 GB of
48 GB at 16:53 in the first wave (releases 1.0 and 1.2, while their equivalence, RTL and gate-level
steps overlapped), and at 29.8 GB at 17:40 in the second (releases 2.0 and 2.1). The builds and checks
used at most 3.0 GB. Nothing was killed. The builds and project checks took 21 minutes, the first wave
54 and the second 49, and the target ended with exit 0 after 2 hours 3 minutes (``/usr/bin/time``:
2:03:01 wall, 73,805 s of CPU). r22's three runs side by side had taken 1 hour 28 minutes and peaked at
43.0 GB.

Seen, not changed
-----------------

- Every equivalence check leaves 54 or 55 of its compare points, the correction lane's
  ``partial_high`` multiplier bits, on 20,000 random cycles rather than a proof (sign-off's note "not a
  full proof"), in all four releases, as in earlier runs.
- make warns that ``eco/eco.mk`` and the Makefile both give a rule for ``build/eco1/layout/final.gds``
  when a sub-make is called with the ECO's folder as ``LAYOUT_DIR``; the ECO's GDS is built before any
  such call, so the later rule never runs, but the duplicate stands.

Not run
-------

The release bars leave the kit's extra DRC rules out at this size; run r25 ran them on release 2.1's
GDS and r21 on releases 1.2 and 2.0 (0 markers). No record run was needed, because no figure left its
tolerance.
