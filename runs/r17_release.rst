r17: release 1.2, and release 1.0 again
========================================

A clean clone of commit 985671c beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. The target built synthesis, the release 1.0
layout to GDS with its clock and spare-cell checks, the floorplan check, the chain lengths, the pinout
document, the hand-off views, the scan shift and the four-state reset simulation. It then built release
1.2 on that layout (the patched RTL and bench, their synthesis, the ECO's edit, cut, routing, splice and
finishing steps with the new fill, and its GDS), ran the same checks on it with the fill density table
and the check of the rerouted nets against the ECO's list, and started the two release runs side by side
on 4 jobs each.

In that first invocation the release run of release 1.0 was killed by the kernel for want of memory 18
minutes in, after 7 passed checks, while two other sign-off runs of ours shared the machine (a DRC run of
the ECO layout and one on the compact die). We stopped the other runs and the release 1.2 run, and ran the
same command again in the same clone, on the same commit. Every build step was up to date by its content
stamps, so the second invocation ran the project's checks again and then both release runs end to end,
and ended with exit 0 after 2 hours 6 minutes::

    SIGNOFF PASS spearmint: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spearmint-eco1: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files say release true, with nothing pending and no check unrun. The release 1.0
final DEF and netlist are byte for byte those of r10, r11 and r14 (MD5 ``378eecfd`` and ``a6c46981``),
and only the GDS header dates differ. The release 1.2 DEF is that of run r16 (MD5 ``40d3b791``).

``make excerpts`` wrote the excerpts of each run into ``r17_release/release_1.0/`` and
``r17_release/release_1.2/``: worst paths (``timing.txt``), every port's slack (``ports.txt``), clock
insertion and skew (``clock.txt``), the drop per rail with maps (``ir.txt``, ``ir_VDD.png``,
``ir_VSS.png``), spares and utilization (``layout.txt``), DRC and LVS items (``decks.txt``) and the
verdict (``verdict.txt``). ``runs/signoff.csv`` holds the figures of both runs from their reports; three
figures of release 1.2 moved within the record check's 2 %.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off's, unless the project's script is named)
     - release 1.0
     - release 1.2
   * - setup slack, func and BIST, slow corner
     - +0.275 ns
     - +0.275 ns
   * - hold slack, capture and shift, fast corner
     - +0.062 ns
     - +0.062 ns
   * - setup into ``alarm_core`` and ``reg_rdata[16]``, func, slow corner
     - +6.409 ns, +1.127 ns
     - +5.642 ns, +0.358 ns
   * - power on the peak workload, slow corner
     - 61.8 mW
     - 61.8 mW
   * - static drop, worst rail (peak workload)
     - 0.383 %
     - 0.383 %
   * - coverage, mutants
     - 98.9 % / 98.0 %, 29 of 30 and 20 of 20
     - the same, on the patched RTL
   * - synthesized cells, placed cells, utilization
     - 56,025, 74,470, 57.3 %
     - 56,000, 74,470, 57.3 %
   * - wire length, vias
     - 4,845,107 um, 576,060
     - 4,855,965 um, 576,521
   * - wire on Metal4 and Metal5
     - 1,014,400 um and 977,400 um
     - the same to the nanometre
   * - spares (``flow/check_spares.py``)
     - 2.75 %, farthest flop 169 um
     - 2.69 % after 45 used, farthest flop 169 um
   * - clock skew slow, typical, fast (``flow/clock_report.tcl``)
     - 0.273, 0.170, 0.121 ns
     - 0.273, 0.170, 0.121 ns
   * - DRC markers, rules
     - 0, 591
     - 0, 591
   * - LVS
     - clean
     - clean
   * - frozen, goals
     - nothing frozen, 6 goals met
     - 15 of 15 items with no exception, 0 cells added, removed, moved or resized, 95 rerouted (94
       nets and the fill), 11 goals met

The project's checks in the same target passed on both layouts: scan chains of 3,280 flops each traced
through the lockup latches and matching ``tb/scan_chains.txt``, the pinout document against each layout,
every hand-off view read back, the scan shift through every chain, the four-state reset of the RTL and
of the patched RTL, the fill density table of r16 and the 94 changed nets against the ECO's list.

What was not run
----------------

With ``--release`` at this size the sign-off command ran the kit's DRC deck without its extra rules (591
of 863). Run eco12_drc of r16 ran all 863 rules on the release 1.2 layout (see r16), and r10 on release
1.0's. The 785 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are noted and not
counted. No DRC or LVS was run on the hand-off views beyond the GDS.
