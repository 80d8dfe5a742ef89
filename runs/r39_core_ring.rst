Run r39: the core ring's lines 5 um apart, layouts g8 and d9
============================================================

A check of layout g7's GDS outside the project found rule TM2.bR of the SG13G2 layout rules (TopMetal2)
broken twice, at (1242.48, 352.94) and (1242.48, 2130.52): TopMetal2 asks 5 um beside a line wider than
5 um where the two run side by side for more than 50 um. The sign-off command's DRC of runs r36 to r38
had reported no marker. The two places are the middles of the gaps between the core ring's VDD and VSS
lines along the south and north sides. The ring's lines are 10 um wide and stood 3 um apart over
1,777 um. Release 3.0's ring, from the same grid script, had the same gap.

Why the DRC did not show it
---------------------------

The kit's deck holds TM2.bR among its recommended rules and runs it. It checks TopMetal2 against its own
parts wider than 5 um, with KLayout's shielding on. Those parts lie on TopMetal2 itself, so their edges
coincide with TopMetal2's own and shield every pair of lines. The kit's TopMetal2 table, run alone on
g7's GDS with the recommended rules (``run_drc.py --table=topmetal2``), reported no marker and printed
that TM2.bR ran. The same separation check without shielding reports the two places.

The project now has its own rule, ``signoff/rules/topmetal2_wide.drc``. It checks the drawn TopMetal2
(134/0) without shielding and runs as an own deck of the sign-off command's DRC in both releases' sign-off
configurations, as item ``own/topmetal2_wide``. Run in KLayout on the GDS files, with the variables that
the sign-off command passes to an own deck:

::

  layout g7 (release 2.2, ring 3 um apart)   2 markers, (354.08..2130.88, 351.44..354.44) and
                                             (354.08..2130.88, 2129.02..2132.02)
  layout g8 (release 2.2, ring 5 um apart)   0 markers
  layout d9 (release 3.0, ring 5 um apart)   0 markers

In the sign-off runs below, ``own/topmetal2_wide`` passed in both releases. The rule was not run through
the sign-off command on g7, since that command's DRC would have run the whole deck again; it was run on
g7 only in KLayout, as above.

Change
------

- Both grid scripts (``flow/pdn.tcl`` for release 3.0's die, ``flow/compact/pdn.tcl`` for release
  2.2's) now place the ring's lines 5 um apart on both layers. The ring is 2 um wider outward. On release
  2.2's die its outer line now starts at 339.44 um, and the pad straps still join all ten core supply
  pads.
- Release 3.0's first layout with the new ring stopped at global route. Setup was -0.268 ns, against the
  0.1 ns miss from which detailed routing may start (``FLW-0093``). A run of the route stage's repairs
  with a reading after each step found the cause:

  ::

    after the first design repair             +0.537 ns
    after setup and hold repair               +0.794 ns
    after the BIST mode's repairs             +0.822 ns
    after the second design repair            -0.269 ns
    after a setup repair of the main mode     +0.857 ns
    after a hold repair of the main mode      +0.857 ns, hold +0.081 ns

  The second design repair mends slew and load left by the BIST mode's setup repair. It also buffered
  the nets still over the fanout limit with buf_1 stages, four of them on the tracking loop's
  ``engine_lane`` select into ``loop_error[16]``. ``flow/route.tcl`` now repairs the main mode's setup
  and hold once more after that repair. The change applies to both releases. Release 2.2's first layout
  with the new ring, routed without it, had read +0.377 ns after detailed routing.

Layouts
-------

Both releases were laid out again with the flows of run r36 and the two changes above, at eight threads.
Both synthesized netlists are byte for byte those of run r36 (0165747d and 7959bf7d), and the final DEFs
of g8 and d9 are db82a4db and 6a11530b. Neither ECO stage needed a round.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - g8 (release 2.2)
     - d9 (release 3.0)
   * - global route after repair, setup / hold
     - +0.719 / +0.063 ns
     - +0.791 / +0.083 ns
   * - route stage, first and last routed reading
     - +0.686 / +0.683 ns
     - +0.667 / +0.667 ns
   * - ECO stage with the fill counted, setup / hold
     - +0.510 / +0.076 ns, no round
     - +0.504 / +0.047 ns, no round
   * - setup / hold, sign-off's slack check
     - +0.684 / +0.057 ns
     - +0.668 / +0.057 ns
   * - timing with the fill counted, setup / hold
     - +0.510 / +0.076 ns
     - +0.504 / +0.046 ns
   * - own/topmetal2_wide (TM2.bR)
     - 0 markers
     - 0 markers

Release 2.2's worst setup path with the fill counted is the correction lane's ``partial_low[35]``, and
release 3.0's is lane 2's sorter entry ``entry_q[190]``. The worst hold of both is in the scan capture and
shift modes at the fast corner, on a synchronizer's first stage (``u_drop_sync`` in release 2.2,
``u_flag_sync`` in release 3.0); in func mode it is +0.101 and +0.102 ns. Against g7 and d8 (run r36),
setup is +0.319 and +0.220 ns better on sign-off's reading, and +0.364 and +0.195 ns with the fill
counted. Release 2.2's hold fell from +0.071 to +0.057 ns and release 3.0's rose from +0.046 to +0.057 ns.

Sign-off with ``--record``
--------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran from 23:50 UTC and took 2 hours 37 minutes.
It ran the project's checks of both layouts, each passing, and then both sign-off runs side by side on
five jobs each. Both ended ``SIGNOFF PASS`` with 29 checks, with frozen, rebuilt, levels, faults and
record not applicable, and wrote their figures to ``signoff.csv``.

::

  spearmint-gated  setup +0.684 ns, hold +0.057 ns, 45.27 mW, IR 0.42 % / 0.40 %, 67,323 cells placed
  spearmint-deep   setup +0.668 ns, hold +0.057 ns, 47.47 mW, IR 0.31 % / 0.29 %, 68,499 cells placed
  both             DRC with the extra rules (863 rules) 0 markers, own/topmetal2_wide passed,
                   LVS 26 of 26, electrical 37 of 37, bench 17 of 17, gate-level runs 24 of 24,
                   mutants 28 of 30 and 19 of 20 in control logic (survivors 13, 17; 102 proved)

The project's checks gave a least clock-gate enable slack of +0.917 ns in release 2.2 (+0.661 ns on g7)
and +1.754 ns in release 3.0. Release 3.0's lane buffer reads keep +6.917 ns into the heads and +6.796 ns
into the BIST compares with the multicycle, and -1.778 and -1.899 ns timed in one cycle. The scan chains
of both layouts match the committed chain files.
