Run r34: the restart at a TIMEBASE write, layouts g6 and d7
===========================================================

Directed runs at the pins of releases 2.2 and 3.0 found two faults left after a TIMEBASE write while the
lanes are locked. A write that moves core time by one to three whole sync periods and up to 800 ticks, well
inside ``residual_limit``, left every lane locked on the old time base: the first N markers went unmatched,
every later one paired with the launch N periods back with the small residual, and the lost-pairing count
never reached four. A write that moves the time back made every lane lose its pairing and lock again, and
then every lane stayed ``JOINING`` and dropped each hit as not later than ``last_sent``, which the merge
kept from the old time base (5,134 hits in DROP_ORDER of lane 0 in 60 periods).

Change
------

The chip makes the write itself, so it now acts on it in the write's cycle (Spearmint-TSA specification,
Time base writes): the loops of all four lanes return to ``ACQ0``, the launch history loses its valid and
marked bits, every active lane leaves the merge without a stale alarm, and ``last_sent`` is cleared. The
mark count runs on, so a marker of a launch marked before the write, also one owed to a lane that was
acquiring, finds no marked launch. The RTL change is in the sync generator, the merge and both cores, and
adds no flop: release 2.2 synthesizes to 48,473 cells (48,408 before) and release 3.0 to 48,380 (48,243).
The reference model follows the same rule, and its three new tests fail with each part of the rule taken
out by hand.

Bench
-----

The wrap run got three checks, each judged per lane against the step that a second TIMEBASE read
measures: a write 7.87 ms back while the lanes are joined and hits flow, and a write three periods less
213 ticks ahead while lanes 0, 2 and 3 are locked and lane 1 acquires across it, its marked launch before
the write and its marker after. After each write every lane must be acquiring, deliver on the new time
base within the lock time after a core reset plus its chip's lag, and move its corrected times by the step
within 96 ticks, with ALARM at 0; after the backward write DROP_ORDER must stay 0 past the rejoin. The
rejoin check now puts the first hits 0.4 periods before ``last_sent``.

On the RTL before the change the wrap run failed with 45 errors in each release, among them:

::

  STATUS 000000ff just after the TIMEBASE write, every lane acquiring expected        (write back)
  ALARM 0f after a TIMEBASE write                                                     (write back)
  DROP_ORDER 361 to 406 since its flush (release 2.2), 1,686 to 1,729 (release 3.0)   (write back)
  lane N's corrected times moved by -16 to +25 ticks against its chip's, core time by 273358
                                                             (write ahead, lanes 0, 2, 3 and lane 1)

Because the backward write comes first, its sticky alarm carries into the later checks; a copy of the
bench without it showed the write ahead alone failing on the moves of 1 to 44 ticks, with ALARM 0. On the
new RTL all twelve runs pass in both releases, with the lanes' corrected times within 13 to 34 ticks of
the step and the first hits 273 to 382 us after the write ahead in release 2.2 and 558 to 670 us in
release 3.0. The bench takes about 0.3 s more in release 2.2 and no more in release 3.0.

Layouts
-------

Both releases were laid out again from their new netlists with the flows of run r32, at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - g6 (release 2.2)
     - d6 / d7 (release 3.0)
   * - route stage, first and last routed reading
     - -0.245 / +0.350 ns
     - +0.458 / +0.458 ns
   * - ECO stage with the fill counted
     - +0.064 ns, +0.155 ns after one round
     - +0.246 ns, no round
   * - setup / hold, sign-off's slack check
     - +0.352 / +0.111 ns
     - +0.459 / +0.072 ns
   * - timing with the fill counted, setup / hold
     - +0.155 / +0.111 ns
     - +0.246 / +0.067 ns

Release 3.0's worst path is now inside lane 3's sorter (``entry_q[41]`` to ``entry_q[163]``), and its
margin fell from +0.864 ns on d5 to +0.459 ns with the new placement.
Release 2.2's worst path with the fill counted moved from lane 3's ``A_MEN`` to lane 1's head register.

Sign-off of d6 failed its parasitics check on one net, while its routing and LVS checks found the net
whole:

::

  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 64891 loaded nets have no or partial parasitics (unrouted or open?): spare_0_low_4

The net ties the inputs of spare group 0 low. In the extraction, which is the one that sign-off runs, the
tie cell's pin reached only its own via, and the 8 um Metal2 run from that via to the other eight pins
was missing from the net's resistors. The ECO stage now lists, after its final extraction, every net
whose pins its resistors do not join (``flow/spef_opens.py``, which lists this net on d6's file and none
on g6's) and routes those nets again. Layout d7 is d6 with that net routed again once; its timing did not
move, and layout g6 rebuilt with the new stage byte for byte.

Sign-off with ``--record``
--------------------------

Both sign-off runs, side by side on five jobs each and on the bench of run r32, ended ``SIGNOFF PASS``
with 29 checks, frozen, rebuilt, levels, faults and record not applicable, and wrote their figures to
``signoff.csv``:

::

  spearmint-gated  setup +0.352 ns, hold +0.111 ns, 45.50 mW, IR 0.44 % / 0.39 %, 48,473 cells synthesized
  spearmint-deep   setup +0.459 ns, hold +0.072 ns, 47.70 mW, IR 0.40 % / 0.31 %, 48,380 cells synthesized
  both             electrical 37 of 37, DRC with the extra rules 0 markers, LVS 26 of 26, bench 17 of 17

Mutants were drawn again from the new RTL. Both releases catch 28 of 30, and 19 of 20 in control logic:

- 13, bit 0 of the history's newest-entry pointer forced to 0 in the write's cycle. Every entry is
  invalid after the write, the next echoes are written in turn from wherever the pointer stands, and the
  search reads all entries newest first, so only the slot numbers change. Argued equivalent, not proved.
- 17, bit 29 of the SPI write data inverted after the core has copied it, as in run r32.
- 102 (control), a sorter's ``newest_valid_q`` never reset, which the sign-off command proves equivalent
  in both releases.
