r22: release 2.0 signed off, with releases 1.0 and 1.2 again
============================================================

A clean clone of commit 0ab2d52 beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=13`` from 05:16 UTC. The target built synthesis, the
release 1.0 layout to GDS with its checks, views and the timing with the fill counted, release 1.2's
patched RTL, synthesis and ECO with the same checks, the compact die from the floorplan to GDS with ``make
compact-checks`` (floorplan rules on the final DEF, chain file, pinout, views, scan shift, timing with the
fill counted) and the chain-file probe. The builds and the project's checks took 19 minutes. It then
started the three sign-off runs side by side, on 4, 4 and 5 jobs.

What changed since r20
----------------------

- The bench's test-mode run reads the chain file that its plusargs name; the compact configuration has
  a design description of its own that names ``tb/scan_chains_compact.txt``, and the pending row of its
  test-mode run is gone.
- The bench forces three of the four same-cycle cases from the pins: a clearing ALARM write in the cycle
  of a stale set and a head against an equal horizon in the ``quiet`` run, an edge residual against a
  marker update in the ``edges`` run.
- ``make signoff`` runs ``make fill-timing`` on each layout and ``make chain-file-probe``, and after the
  sign-off runs puts the fill-aware reading beside sign-off's (``make fill-timing-signoff``).

No layout input changed.

Rebuilt layouts
---------------

- Release 1.0: final DEF and netlist byte for byte those of r10, r11, r14, r17 and r20 (MD5 ``378eecfd``
  and ``a6c46981``).
- Release 1.2: final DEF that of r16, r17 and r20 (MD5 ``40d3b791``).
- Compact die: final DEF and netlist those of c9 in r19 and r20 (MD5 ``6778bb96`` and ``7a2ba760``).

Project checks
--------------

Every project check of the target passed: the clock reports at three corners, spares, clock routes,
floorplan rules, chain files against the final netlists, pinout documents, views, scan shifts, the
four-state reset simulation, and for each layout::

    fill-aware timing: setup and hold met in every mode at the slow and fast corners

``make chain-file-probe`` passed with each final netlist on its own chain file and failed each on the
other's, on the chain lengths, as in r21.

Verdicts
--------

::

    SIGNOFF PASS spearmint: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spearmint-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spearmint-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``report.json`` says release true, with nothing pending and no check unrun. The compact die's run
took 51 minutes, release 1.0's 68 and release 1.2's 73, side by side.

The compact die's gate-level runs passed all 24 items, ``test=testmode,chains=scan_chains_compact.txt``
on the synthesized and the final netlist from all four starts among them. Its record check found every
figure of ``runs/signoff.csv`` within its tolerance, and the same held for releases 1.0 and 1.2. The bench's new phases moved no
recorded figure: every one equalled its row but two of the compact die's in the last digit
(``power_mw`` 61.622 against 61.623, ``core_area_um2`` in its rounding), so ``runs/signoff.csv`` was not
written again. Coverage of the patched RTL was 98.948 %
of lines and 97.959 % of branches, and 29 of 30 mutants and 20 of 20 in control logic were caught, as
before the bench's new phases. The goals passed, ``die_area_um2`` 6,175,225 among them. DRC ran 591 rules
and the density deck with no marker in 44 minutes; run r21 ran all 863 rules on the same GDS.

``make excerpts`` wrote the compact run's excerpts to ``r22_release/compact/`` (with the compact timing
settings) and release 1.2's to ``r22_release/release_1.2/``; release 1.2's ports, clock, drop, spares and
layout figures equal r17's to the last digit. The verdict lines are in ``r22_release/verdicts.txt``.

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
   * - with the fill counted (``make fill-timing``)
     - +0.245 ns setup, +0.089 ns hold
   * - ports' least slack (``flow/port_slacks.tcl``)
     - hit ports +6.553 / +0.972 ns, output port +0.644 / +6.629 ns, sync and flags +4.887 ns, SPI
       +47.8 / +0.354 ns, test modes +16.02 ns setup
   * - utilization, placed cells
     - 75.6 %, 74,671
   * - power at the peak workload, slow corner
     - 61.6 mW
   * - static drop, worst rail
     - 0.68 % (7.33 mV) on VDD, 0.59 % (6.37 mV) on VSS
   * - spares (``flow/check_spares.py``)
     - 2.54 % in 44 groups, farthest flop 174 um
   * - DRC markers, LVS
     - 0, clean

``make compact-correlate`` against this run read every mode within 0.014 ns of sign-off on its 20 worst
endpoints (``r22_release/compact/correlation.txt``).

Timing with the fill counted beside sign-off's
----------------------------------------------

``make fill-timing-signoff`` wrote both readings of every mode and corner
(``r22_release/fill_timing_*.txt``). The worst of each:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst path, ns
     - release 1.0
     - release 1.2
     - compact die (c9)
   * - setup, func, slow corner
     - +0.066 with fill, +0.275 sign-off
     - +0.033, +0.275
     - +0.245, +0.414
   * - setup, BIST, slow corner
     - +0.127, +0.275
     - +0.033, +0.275
     - +0.245, +0.414
   * - setup, capture and shift, slow corner
     - +14.274, +15.083
     - +14.274, +15.083
     - +15.335, +16.009
   * - hold, func and BIST, fast corner
     - +0.110, +0.122
     - +0.110, +0.122
     - +0.107, +0.104
   * - hold, capture and shift, fast corner
     - +0.046, +0.062
     - +0.046, +0.062
     - +0.089, +0.091

Every reading with the fill is met. It is the lower of the two everywhere but in the compact die's
func and BIST hold, where the worst endpoint differs. Release 1.2 keeps the least setup margin, +0.033 ns
on ``reg_rdata[16]``, the register read path that its ECO touched.

Memory and time
---------------

The machine's memory, sampled every 30 s, peaked at 43.0 GB of 48 GB at 05:52, while the three runs'
equivalence, RTL and gate-level steps overlapped; nothing was killed. The target ended at 06:43 with exit 0, 1 hour 28 minutes after it
started.

Not run
-------

The release bars leave the kit's extra DRC rules out at this size; run r21 ran them on releases 1.2 and
2.0 (0 markers). No record run was needed, because no figure left its tolerance.
