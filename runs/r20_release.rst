r20: release 2.0, with releases 1.0 and 1.2 again
=================================================

A clean clone of commit bef4fbe beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=13`` from 20:11 UTC. The target built synthesis,
the release 1.0 layout to GDS with its checks and views, release 1.2's patched RTL, synthesis and ECO
with its checks, and the compact die from the floorplan to GDS with ``make compact-checks`` (floorplan
rules on the final DEF, chain file, pinout, views, scan shift). The builds and the project's checks took
24 minutes. It then started the three sign-off runs side by side, on 4, 4 and 5 jobs.

Rebuilt layouts
---------------

- Release 1.0: final DEF and netlist byte for byte those of r10, r11, r14 and r17 (MD5 ``378eecfd``
  and ``a6c46981``).
- Release 1.2: final DEF that of r16 and r17 (MD5 ``40d3b791``).
- Compact die: final DEF and netlist byte for byte those of layout c9 of run r19 (MD5 ``6778bb96`` and
  ``7a2ba760``).

Verdicts
--------

Releases 1.0 and 1.2, side by side, 2 hours 4 minutes::

    SIGNOFF PASS spearmint: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spearmint-eco1: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files say release true, with nothing pending and no check unrun. Setup +0.275 ns
and hold +0.062 ns on both, as in r17, whose excerpts and ``runs/signoff.csv`` rows stand for them.

Compact die, 93 minutes::

    SIGNOFF FAIL spearmint-compact (not signed off): 28 passed; failed: gatesim, record;
    not applicable: frozen, rebuilt, levels, faults

- gatesim, 23 of 24: ``final/test=testmode`` failed on every seed (``scan chain 0: out after 3281
  cycles ... 0 or 3280 expected``). The row in ``signoff/pending`` names it, and sign-off printed it as
  open; the release bars fail an open item. The locked bench reads release 1.0's chain file and no other,
  and the compact chains are 3,281, 3,281 and 3,282 flops long (run r19). ``final/test=bist`` passed
  with all ten memories.
- record: ``runs/signoff.csv`` had no row for ``spearmint-compact``, which the release bars need
  (``run once with --record, and commit it``). The record run below wrote it.

Every other check passed: lock, design, size, structure, placement, grid, antenna, equivalence, bench,
crossings, coverage, RTL, macros, routing, power, parasitics, electrical, corners, slack, IR, LVS,
exceptions, clocks, constraints, SDC, mutants, DRC (591 rules and the density deck; the kit's extra rules
are not run on a release of over 10,000 cells, and r19 ran them on c7 with no marker) and the goals,
``die_area_um2`` 6,175,225 among them.

Compact die figures (sign-off's, unless the project's script is named):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - compact die, c9
   * - setup slack, func and BIST, slow corner
     - +0.414 ns
   * - hold slack, capture and shift, fast corner
     - +0.091 ns (func +0.103 ns)
   * - utilization, placed cells
     - 75.6 %, 74,671 (56,000 synthesized, 9,844 registers)
   * - wire length, vias
     - 4,155,068 um, 565,597
   * - power at the peak workload, slow corner
     - 61.6 mW
   * - static drop, worst rail
     - 0.68 % (7.33 mV) on VDD, 0.59 % on VSS
   * - clock insertion and skew (``flow/clock_report.tcl``)
     - 2.090 / 0.318 ns slow, 1.320 / 0.204 ns typical, 0.901 / 0.151 ns fast
   * - spares (``flow/check_spares.py``)
     - 2.54 % in 44 groups, farthest flop 174 um
   * - coverage, mutants
     - 98.9 % lines, 98.0 % branches, 96.7 % and 100 % of control mutants
   * - DRC markers, LVS
     - 0, clean

Memory and time
---------------

The machine's memory, sampled every 30 s, peaked at 43.2 GB of 48 GB at 21:29, while the three runs'
equivalence and gate-level steps overlapped; nothing was killed. The target ended at 22:39 with exit 2 (``sign-off of
spearmint_compact failed``), 2 hours 28 minutes after it started.

``make excerpts`` on the compact run (with the compact timing settings) wrote ``r20_release/compact/``:
worst paths, every port's slack, clock, drop per rail with maps, layout figures, DRC and LVS items and
the verdict. ``make compact-correlate`` against this run read every mode within 0.014 ns of sign-off on
its 20 worst endpoints (``r20_release/compact/correlation.txt``).

Record run
----------

``signoff run signoff/spearmint_compact.toml -j 5 -D layout=build/compact/layout --record`` in the same
clone, on the same layout, without the release bars, from 22:20 (the release pair's last hour beside
it)::

    SIGNOFF OPEN spearmint-compact (not signed off): 28 passed; open: gatesim

It wrote the compact configuration's rows into ``runs/signoff.csv``, which are committed. A release run
with them would fail only on the open test-mode item; it has not been run.
