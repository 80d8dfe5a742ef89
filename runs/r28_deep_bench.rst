Run r28: release 3.0's bench, its controls on release 2.1 and the equivalence attempt
====================================================================================

This run built no layout. It covers the bench's changes for release 3.0, the same cases on release 2.1's
RTL, the checks of the two-cycle read, the mutants of the deep RTL and one attempt to prove the rate
multiplier's compare points.

Bench
-----

The bench reads the sizes from ``+lane_depth``, ``+history`` and ``+mark_spacing`` (512, 8 and 8 unless
given), and the deep design description gives every run 1,024, 16 and 16. Lock deadlines grow by
(mark_spacing - 8) periods, the drain limit by 8 cycles a word, the BIST bound follows the depth and the
wrap run's rejoin follows the history. The first mark after a time-base reset may come no earlier than
period mark_spacing - 1 when the spacing is above 8. The bench takes twelve runs at most and release 1.0
has twelve, so the deep build runs ``+test=long_lag`` in place of ``+test=lag``. It covers the lag run's
cases and four phases of its own:

* Lag: the lanes lock at about 5 us of lag, then chip 3 sends in one word slot of eight until it lags
  300 us, and holds that lag at the full offered rate for four periods.
* Lagging stop: chip 3 stops. ALARM must read 0x08 within four periods and 20 us, and no hit of lanes 0
  to 2 may be lost.
* Lagging acquisition: chip 3 restarts 300 us behind. Its corrected times must stay within 96 ticks and
  OFFSET must match the chip.
* Reset behind a lag: lane 0 rejoins so that a launch is marked, and a core reset follows 100 us after
  that launch. Lane 3 must lock to the right launch.

``lag_peak_words`` counts, at the pins, the hits offered more than 2 us earlier that have not come out, so
it is within a few words of the buffer's content. On the deep RTL the whole bench passed 17 of 17 items
(``signoff run signoff/spearmint_deep.toml --only lock,design,bench``)::

    figures: bench_hits_lost=0 bench_hits_misordered=0 bench_offered_mwords=12.504 ... bench_lag_peak_words=934
    bench_lag_hits_lost=0
    note: the runs took 125 s in all; over 40 s makes gatesim and mutants slow

The runs take 125 s together against the bench's budget of 40 s, because the deep lanes lock 17 periods
after a reset instead of 10 and the BIST is twice as long. Release 2.1's runs already took 70 to 83 s
here, and releases 1.0 to 2.0 take 30 to 37 s. Every run of releases 1.0, 1.2, 2.0 and 2.1 still passes.

Controls on release 2.1
-----------------------

``make deep-control`` runs the long lag run on release 2.1's RTL with its own sizes, and it must fail::

    1537753.0 ns lagging acquisition: worst time error 729455.7 ticks on lane 3, 28.7 29.8 31.9 on lanes 0 to 2
    2271547.5 ns after a reset of the time base behind the lag: worst time error 348556.1 ticks on lane 3, ...
    2600497.5 ns lane 0: 5135 hits sent, 2054 received, 827 lost, worst time error 13.6 ticks, latency 235.8 us
    FIGURE lag_peak_words 141
    FIGURE lag_hits_lost 2384
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - case
     - release 2.1
     - release 3.0
   * - lag of 300 us
     - every lane leaves the merge at 756.6 us, 2,384 hits lost
     - 934 words at the peak, no hit lost
   * - lagging stop
     - ALARM reads 0x0F, every lane stale
     - lane 3 alone stale, no hit of lanes 0 to 2 lost
   * - lagging acquisition
     - lane 3 locks 729,456 ticks (8 periods) off, no alarm
     - worst time error 26 ticks
   * - reset behind a lag
     - lane 3 locks 348,556 ticks (136 us) off, RESIDUAL -16,184, markers rejected
     - locks right, worst time error 6 ticks

The reset case on release 2.1 is the erratum D2 as the review worked it out, and the acquisition case the
mark-spacing fault that D5's control was meant to show. ``lag_peak_words`` reads only 141 on release 2.1
because hits that never come out are not counted. Run on release 1.0's RTL, the long lag run gives the
same figures.

The sync generator and tracking loop of the deep build were also compared with release 2.1's at 8 entries
and a spacing of 8 in random co-simulation: 30 million cycles of the sync generator (126 time resets, 66
time-base loads, 709 marks) differed only by the reset value of the mark count, and 40 million cycles of
the tracking loop (678 locks) not at all. Directed runs at 16 and 16 put the first marks 16, 32 and 48
periods after a reset, found a marked launch 15 entries back, and left a lane in ``ACQ0`` when its
stretched marker found no marked launch. These ran on scratch benches that are not in the repository.

Two-cycle read
--------------

The RTL's assertions ``read_after_read`` (wrapper), ``head_read_edge`` and ``head_bypass_in_flight``
(lane buffer) run in every bench run on the RTL. The sign-off command's design check fails a bench that
reaches inside the design (a trial bench that watched the macro pins from outside failed it with "36
places where the bench reaches inside the design"), and synthesis drops assertions, so on the netlists
the rules rest on the equivalence of each netlist with the RTL. ``make deep-read-probe`` shows both main
assertions failing on a wrong lane buffer, and the drain run passing on the RTL as it stands::

    [614550000] %Error: sram_wrap.sv:166: Assertion failed in spearmint_tb.dut.u_core.g_lane_order[1].u_lane_buf.u_sram.g_read_check.read_after_read: 'assert' failed.
    read break: the drain run fails on read_after_read, as expected
    [613906000] %Error: lane_buf.sv:256: Assertion failed in spearmint_tb.dut.u_core.g_lane_order[2].u_lane_buf.head_read_edge: 'assert' failed.
    edge break: the drain run fails on head_read_edge, as expected

On scratch copies, ``head_bypass_in_flight`` stopped the drain run when the bypass ignored the pending
bits, ``read_after_read`` stopped a BIST without its idle cycle, a stuck bit in lane 2 and in bank 1 gave
the BIST register 0x00010204 (exactly those two memories), and a standalone merge bench failed with the
full-buffer rule taken out.

Mutants
-------

``signoff run signoff/spearmint_deep.toml --only mutants,coverage`` passed both (977 s and 266 s at six
jobs). Of the mutants drawn over all modules 29 of 30 were caught, and of those in control logic 16 of 20,
with one more replaced as proved equivalent. The survivors are 17 (SPI, argued in ``r12_mutants.rst``), 103 (the sorter's missing reset, argued
in ``r24_gated.rst``), and three of the deep draw: 99 and 101 in the sync history and 108 in an edge unit.

* 108 leaves an edge unit's lookup valid through BIST. It survived because the bist run's facing-edge part
  was skipped in the deep build, whose test-mode BIST (about 98 us) outlasts the stale limit. The run now
  waits for the relock, opens WINDOW to 0xFFFFFF, clears MARKERS and sends the facing hit all the same,
  only when BIST has added sync periods, so releases 1.0 to 2.1 run the same path as before. On a copy of
  the deep RTL with the mutant it fails with "ERROR lane 2 MARKERS 00010000 after a facing edge hit on the
  entry that BIST in test mode cleared", and unmutated it passes on every release. The bench change came
  after run r29 had started, so r29 ran the bench without it. In a CI trial of commit 17513fb the sign-off
  command's mutants caught 108 in the bist run, 29 of 30 and 17 of 20.
* 99 rewrites the marked bit of the oldest history slot every cycle. Only the acquisition search reads the
  marked bits, newest first, and it reaches the oldest slot only when none of the 15 newer slots holds a
  mark. A stretched marker belongs to a mark at most 328 us (9.2 periods) old, which sits in a newer slot,
  and after a time-base reset the oldest slot is still invalid when the first new mark comes. Clearing a
  real bit matters only for a mark 15 periods old, which would need a lag of 15 periods. No input within
  the specification shows it, so no test was added.
* 101 takes invalid history slots as valid in the search. Invalid slots exist only after a reset of the
  time base, and with no pulse lost all 16 slots are valid again before any lane can pair with the first
  new mark. If a readout reset swallows two or more pulses in the first 16 periods, a slot keeps a time of
  the old time base, and if that time lies just after the new mark, the mutant takes it and the lane locks
  one mark late. That sequence is within the specification but narrow and depends on the clocks' phases.
  The bench does not produce it, so 101 stays a listed survivor.
Release 2.1's survivor 0, the inverted next state of lane 1's ``newest_valid_q``, is killed by the errors
run's new late-drop case (a hit 6 us older than its lane's newest, after a filler hit, must be dropped as
late). The deep draw holds the same mutant as its number 0, and the errors run catches it. On a copy of
release 2.1's RTL with that mutant the errors run fails with "lane 1 word that must be
dropped came out: 7d71c000ad268b06" and DROP_ORDER 1 instead of 2, and it passes on releases 1.0 and 2.1
as built.

Equivalence of the rate multiplier
----------------------------------

The sign-off command's equivalence check leaves the rate multiply's compare points on random cycles. The
attempt put the 24 x 12 product of ``partial_high`` in a module of its own and kept its borders through
synthesis (an option of the synthesis script, off for every release). It proved none of them. The
command flattens both designs and compares only ports, register next states, clocks, resets, macro inputs
and loop cuts, so a kept module's ports never become compare points. The ``partial_high`` register sits at
the multiplier's output and its inputs are registers matched by name, so the compare point already is the
multiplier's border, and the whole signed product must be proved. Synthesis builds it in radix-4 digits,
with or without the kept border, while the command's reading of the RTL turns ``*`` into rows of AND
gates, and its prover gives up at its conflict limit.

.. list-table::
   :header-rows: 1

   * - on release 2.1's netlist
     - as built
     - multiplier kept
   * - points left to random cycles
     - 63 of 32,138
     - 62 of 32,138
   * - of them ``partial_high`` / ``partial_low``
     - 32 / 25
     - 32 / 25
   * - left when the last proof step finishes
     - 54
     - 54
   * - cells
     - 48,227
     - 47,980
   * - worst path into ``partial_high`` (synthesis, before repair)
     - -1.345 ns
     - -2.090 ns

The points are bits of both halves of the rate multiply, ``partial_high`` and ``partial_low``, not of
``partial_high`` alone as the earlier records say. Their count depends on the machine's load, because the
command caps its last proof step at two minutes. The kept module cost 0.75 ns on the path that was release
2.1's tightest, so it was not kept. The project's own equivalence check proves the same netlists equal to
the RTL, multiplier included, in 15 to 17 s, and proves release 3.0's placed netlist in 11 s.
