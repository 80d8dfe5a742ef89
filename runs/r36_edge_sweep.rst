Run r36: the edge units' restart at a TIMEBASE write, layouts g7 and d8
=======================================================================

Directed runs at the pins of releases 2.2 and 3.0, as signed off in run r35, found one store of old
times left after a TIMEBASE write: the edge buffers. The write restarted the loops, emptied the launch
history and cleared ``last_sent``, but each edge unit kept its 256 entries, its queue and its pending
write, all corrected on the old time base. A facing hit of the new time base then read the old entry,
and when the write had moved the time back by about the time between the two hits their difference fell
inside ``edge_window``. At ``edge_shift`` 0 and a window of 4,095 both loops took about 1,000 ticks, and
lane 0's hits then left about 300 ticks off the other lanes' time scale.

Change
------

A TIMEBASE write now restarts the four edge units as BIST does, in the write's cycle: the queue, the
lookup and the pending write are emptied and the buffer is swept from entry 0 (Spearmint-TSA
specification, Time base writes). An edge hit in that cycle or during the 256-cycle sweep, which can only
be one corrected before the write, is dropped and counted in EDGE_DROP, and STATUS.reset_busy shows the
sweep. The change is in the edge unit, which both releases share, and in both cores, and adds no flop
(9,869 and 10,201 flops as before). Release 2.2 synthesizes to 48,846 cells (48,473 before) and release
3.0 to 49,015 (48,380), as the sign-off command counts them. The reference model takes edge residuals
as given and has no edge buffer, so it is unchanged.

Bench
-----

The wrap run got one case after its write 7.87 ms back. With every lane joined, LOOP at ``edge_shift`` 0
and EDGE_WINDOW at 4,095, chip 0 sends one hit at column 255, row 152. 31 us later core time steps back
by the time to chip 1's facing hit less 1,000 ticks (1,312,002 ticks in release 2.2, 2,041,442 in release
3.0, sized so that the facing hit comes after the lock time that the bench allows). After the lanes
rejoin, chip 1 sends the facing hit at column 0, row 152, 1,000 ticks after the old entry by the step that
a second TIMEBASE read measures. RESIDUAL_0 and RESIDUAL_1 at the next markers must stay within 100 ticks,
and the scoreboard judges the corrected times of the following period.

::

                         before the change            after it
  release 2.2 RESIDUAL   -1,004 / +1,036 ticks        +16 / +16 ticks
  release 3.0 RESIDUAL   -1,023 / +1,000 ticks        -11 / -12 ticks
  lane 0's hits          252 to 278 ticks off         within the scoreboard's 96 ticks
  wrap run               12 errors in each release    0 errors, 17 of 17 bench items in each

The wrap run takes 0.8 s more in release 2.2 and 1.3 s more in release 3.0. The bench does not place an
edge hit inside the sweep after a write.

Layouts
-------

Both releases were laid out again from their new netlists with the flows of run r34, at eight threads.
Neither ECO stage needed a round, and the list of nets that the extraction reads open was empty on both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - g7 (release 2.2)
     - d8 (release 3.0)
   * - route stage, first and last routed reading
     - +0.207 / +0.364 ns
     - +0.447 / +0.446 ns
   * - ECO stage with the fill counted, setup / hold
     - +0.146 / +0.089 ns, no round
     - +0.309 / +0.035 ns, no round
   * - setup / hold, sign-off's slack check
     - +0.365 / +0.071 ns
     - +0.448 / +0.046 ns
   * - timing with the fill counted, setup / hold
     - +0.146 / +0.089 ns
     - +0.309 / +0.035 ns

Release 2.2's worst setup path is the BIST write data into edge buffer 0 (``A_BIST_DIN[10]``), and with
the fill counted the merge's output word. Release 3.0's worst is the correction lane's ``partial_high[34]``.
The worst hold of both is in the scan capture and shift modes at the fast corner, on a synchronizer's first
stage (``u_hit_fifo`` read pointer in release 2.2, ``u_flag_sync`` in release 3.0); in func mode it is
+0.097 and +0.103 ns.

Sign-off with ``--record``
--------------------------

Both sign-off runs, side by side on five jobs each, ended ``SIGNOFF PASS`` with 29 checks, frozen, rebuilt,
levels, faults and record not applicable, and wrote their figures to ``signoff.csv``. They used the bench
of run r34, without the new case, which the release run r37 runs.

::

  spearmint-gated  setup +0.365 ns, hold +0.071 ns, 45.28 mW, IR 0.50 % / 0.39 %, 48,846 cells synthesized
  spearmint-deep   setup +0.448 ns, hold +0.046 ns, 47.48 mW, IR 0.31 % / 0.29 %, 49,015 cells synthesized
  both             electrical 37 of 37, DRC with the extra rules (863 rules) 0 markers, LVS 26 of 26,
                   bench 17 of 17, gate-level runs 24 of 24

Mutants were drawn again from the new RTL. Both releases catch 27 of 30, and 19 of 20 in control logic.
Survivors 13 and 17 are those of run r34, and 102 (control) is proved equivalent as before. The new
survivor is 29, which inverts bit 6 of a limit in the acquired rate's saturation. Its text names the
line of the negative limit, and run r37 showed that it changes the positive one, ``0x7FFFFF``, to
``0x7FFFBF``. It shows only for a chip outside the rate range of about 1,950 ppm, and only between its
lock and its next marker update, after which the loop's own saturation takes the rate back to the limit.
The bench had no chip outside the range, so a check was added for it (runs r37 and r38).
