===========================
Spearmint-TSA design review
===========================

The plan was reviewed twice against the requirements: the first review gave R1 to R21 and the two
findings not taken, N1 and N2, and a second gave S1 to S6. Each finding below is a case that fails under
the plan as it stood, with the fix now in the specification and the run that covers it. Bench runs are
named after their testbench run, layout runs after their record in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Three lanes at full rate and chip 3 sending markers only. A sorter that releases only when full
       lets a marker out 8 markers later (285 us), and the busy lanes overflow their 512 entries after
       164 us.
     - serious
     - Markers pass the sorter, which also releases by age against ``disorder_bound``.
     - quiet
   * - R2
     - A chip whose words arrive 50 us late returns marker k after pulse k+1, and pairing with the last
       pulse gives a residual of one period.
     - serious
     - Eight launch times kept, pairing with the nearest launch after lock.
     - lag, acquire
   * - R3
     - A chip that reads 5 s at the first pulse puts its hits 5 s ahead, and its first residual steps the
       offset by seconds.
     - serious
     - Acquisition in two markers with the lane out of the merge, a residual limit, and a negative
       step taken as a bounded rate change.
     - acquire
   * - R4
     - A readout reset after an odd number of pulses leaves one toggle side at 1, so the core sees a false
       echo, and an SPI write of the core reset bit repeats after release.
     - serious
     - Every crossing reset on both sides together. Register file on ``rst_n`` only, self-clearing
       requests.
     - resets
   * - R5
     - A synchronizer on ``spi_sclk`` releases the SPI reset on the second edge of the next frame and
       loses two bits.
     - serious
     - Frame logic reset by ``rst_n`` low or ``spi_cs_n`` high, released by ``spi_cs_n`` falling.
       Toggles out of the chip-select reset.
     - spi
   * - R6
     - A lane that went stale rejoins with hits 5 ms old, and after 13.4 s its old horizon reads as the
       future.
     - serious
     - A lane leaving the merge drops and counts what it holds and rejoins only when locked and later
       than the last hit sent.
     - quiet
   * - R7
     - Two lane buffers and a channel take 1,729 um with halos, which leaves 35 um in a 1.8 mm core.
     - serious
     - Outer macros abut the west and east core edges, logic between them and in the channels.
     - placement runs r02 and r05, layout runs r06 to r08
   * - R8
     - Hold on the output port is checked against the ``out_clk`` edge that rises with the launch and
       fails by about 1.05 ns on all 17 ports.
     - serious
     - Hold multicycle of one core cycle with its reason, and an assertion on the launch phase.
     - output hold in the sign-off runs r06 to r08, assertion in every bench run
   * - R9
     - A falling-edge MISO launch leaves 4.75 ns, and the pads and flop need about 4.7 ns before any
       clock buffer.
     - serious
     - MISO launched on the rising edge.
     - MISO setup in the sign-off runs r06 to r08
   * - R10
     - Two halves of a cluster leave the correction lane on consecutive cycles, and the second read misses
       the first write.
     - moderate
     - A pending write is passed to a read at the same position.
     - edges
   * - R11
     - A full sorter and a merge read of the same lane buffer in one cycle stall the shared correction
       lane.
     - moderate
     - One-entry holding register in front of each lane buffer.
     - workload (6-cycle assertion)
   * - R12
     - BIST started in traffic overwrites buffered hits, and the macro forbids access around a change of
       ``A_BIST_EN``.
     - moderate
     - BIST start takes the lanes out, resets the data path before and after, and the wrappers block
       access around the change.
     - bist
   * - R13
     - A 1 shifted into the core reset bit clears chains in mid-shift.
     - moderate
     - In test mode every internal reset is ``rst_n``.
     - scan shift simulation through every chain of the final netlist, runs r06 to r08
   * - R14
     - A stale limit of 4 holds the merge for up to 178 us, past the 164 us the lane buffers hold.
     - moderate
     - Limit at most 3.
     - quiet (largest setting)
   * - R15
     - A word with a flipped time bit lands 13.4 s away and holds a sorter entry or leaves out of order.
     - moderate
     - Hits outside ``time_window`` around ``core_time`` dropped and counted.
     - errors
   * - R16
     - Edge buffers keep old times or BIST data after a reset.
     - minor
     - Valid bit, cleared by a sweep after every reset, BIST and TIMEBASE write.
     - resets, wrap
   * - R17
     - A core reset cuts an output hit and gives ``out_clk`` a short pulse.
     - moderate
     - The reset waits for a hit boundary.
     - resets
   * - R18
     - With ``out_valid`` on all four words, a receiver restarting in a burst cannot find a hit's first
       word.
     - minor
     - ``out_valid`` on the first word only.
     - drain
   * - R19
     - Full ports carry 12.5 Mword/s and the markers take 0.11 of it, so 12.5 Mhit/s cannot be offered.
     - minor
     - Both figures printed, the gap stated in the specification.
     - workload
   * - R20
     - ``out_clk`` in test modes runs at 80 ns, slower than the 40 ns catch-all test clock.
     - minor
     - Own clock entry for ``clk_out`` in shift and capture.
     - test-mode clock limits in the sign-off runs r06 to r08
   * - R21
     - The BIST figure came from RTL, but the exit criterion asks for the final netlist.
     - minor
     - The BIST run fails unless all ten pass, and it runs on the final netlist.
     - bist (final netlist, sign-off run)
   * - N1
     - The 64,000-cell ceiling reads as three times the requirement.
     - minor
     - Not taken. It is a ceiling on synthesis, whose settings alone move the count by half.
       ``SORT_DEPTH`` is at its least value, 4, and the planned size was corrected to the 56,000
       synthesized cells that the design needs (specification, Size).
     - first placement run
   * - N2
     - Goals on the sign-off clock latency and skew were asked for.
     - minor
     - Not taken. Those figures leave out the SRAM clock pins, so the project's own script measures
       insertion delay and skew to every sink.
     - first placement run, sign-off run
   * - S1
     - A lane that locks 50 us behind the others is not in the merge, so every word it releases is older
       than the last hit sent. It is dropped for good and never joins.
     - serious
     - ``JOINING`` lanes take part in the horizon rule, so the merge waits. Words not later than the last
       hit sent are dropped, and the first later one joins.
     - lag
   * - S2
     - Lane 1 holds a hit at t = 100 in its SRAM FIFO with the head register empty, and its horizon is
       500. The merge sends lane 0's hit at 300 first.
     - serious
     - A horizon counts only when the lane is empty (holding register, FIFO, read in flight and head).
     - quiet, lag
   * - S3
     - A readout chip resets and restarts with a new offset. Its lane stays locked, every residual is
       rejected, and its hits are dropped or misplaced for good.
     - serious
     - Stale timed from the last horizon advance, and a stale lane restarts acquisition.
     - quiet
   * - S4
     - Leaving out eight pulses for one acquiring lane starves the locked lanes of markers, so a
       marker-only lane goes stale and asks for its own acquisition, and so on.
     - serious
     - Every pulse is kept. One launch in eight periods is marked by a 16-cycle delay.
     - acquire
   * - S5
     - A plain compare fails when ``core_time`` wraps after 26.8 s, and a ``last_sent`` older than 13.4 s
       reads as the future, so a rejoining lane drops everything.
     - serious
     - Modular compare everywhere, ``last_sent`` expires after 2^17 periods, and TIMEBASE starts a test
       just before the wrap.
     - wrap
   * - S6
     - A core reset written over SPI that waits for an ``spi_sclk`` edge never completes once the host
       stops the clock, and it repeats at the next frame.
     - serious
     - SPI handshake and register file on ``rst_n`` only, so the request needs no ``spi_sclk`` edge.
     - resets, spi

Each of S1 to S6 changed the plan, and the specification carries the fix.

Compact die
===========

A third review, held after layout c9 of the compact die (release 2.0), read the compact die section of
the specification against the layout and the release run r20, and gave C1 to C7. The fixes are in that
section, in the bench and in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The bench reads every chain's length from release 1.0's chain file (3,280 a chain). With the four
       late flops on the chains, 9,844 flops on three chains put at least 3,282 on one, so the compact
       final netlist fails the test-mode run under any stitching, as it did in r20.
     - serious
     - The test-mode run reads the chain file that its plusargs name, and fails without one. Each
       configuration's design description names the file written from its own final netlist.
     - testmode on the final netlists of all three configurations (sign-off's gate-level runs),
       ``make chain-file-probe``
   * - C2
     - The die is called the smallest that the pad ring allows, but the DRC evidence needs a filler only
       at the joints of a VDD or IOVDD pad. Two of the east side's five fillers (after VSS and IOVSS)
       are not needed, and 2,483 um would do.
     - minor
     - The two fillers stay as margin, because one VDD joint gave markers in one pair run and none in
       another. The specification states 2,483 um as the smallest die and 2,485 um as the die built, and
       the goal follows the die built.
     - DRC of the compact die (sign-off runs)
   * - C3
     - Utilization is reported as not a target, while the specification sets 53 % at RTL freeze.
     - minor
     - Stated as a departure with its reason: the die is set by the pad ring, and the core holds 69.7 %
       at synthesis and 75.6 % after routing.
     - compact placement and routing stages
   * - C4
     - Figures come from earlier layouts: global route from c3, fill densities from c7 that do not add
       up, the extra DRC rules on c7 only, and a clock trunk of 2.24 ns against 2.090 ns in the table.
     - minor
     - Each figure is c9's: global route as demand against raw capacity and edges over the adjusted
       capacity, the densities from one script over the final GDS, the extra rules run on c9, and c9's
       trunk.
     - run r21
   * - C5
     - No run has timed c9 with its metal fill, which run r09 measured at 0.24 ns on the worst path of
       release 1.0. Timing must be closed on the filled database.
     - serious
     - The filled final layout of every configuration is timed with the fill counted, in every mode at
       the slow and fast corners, and ``make signoff`` fails on a miss.
     - ``make fill-timing`` (runs r21 and r22)
   * - C6
     - The IR derivation assumes one VDD rail a row over the whole core. Two rows share each rail and the
       SRAMs draw nothing from the rails, so the rail current is at least twice the figure.
     - minor
     - Derived again from the rows' length and two rows a rail: 0.205 uA per um and 0.18 mV a rail.
     - IR check of the sign-off runs
   * - C7
     - The section places the output registers in front of their pads, but eight east output pads face a
       macro, 180 to 210 um from the nearest row.
     - minor
     - The section gives each output register's place and distance, and the skew across ``out_data``
       against ``out_clk`` at each corner. The edge buffers' read paths are measured on c9.
     - ``make compact-output-skew`` and ``make compact-data-paths`` (run r21)


Release 2.1
===========

The plan of release 2.1, register clock gating on the compact die, was reviewed before any RTL changed.
The review read the plan against the requirements, release 2.0's RTL, constraints and run records, in
two independent readings that agreed. It gave P1 to P5, and the plan was fixed for each before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The tracking loop's gate opens only on the update engine's write, but a lane's waiting marker
       (stamp and corrected time) loads when the correction lane delivers it, with the engine idle.
       Behind a closed gate the slot keeps its unreset value, START copies it into the previous stamp,
       the mark gap reads -4,096 ticks and no lane ever locks. The edge sums load on every residual, so
       an engine-only gate would drop almost all residuals.
     - serious
     - A marker-slot gate per lane on ``mk_valid`` for that lane, the edge sums on the free clock, and
       every enable derived from all branches of its register's ``always_ff``.
     - the bench's acquire, edges and workload runs; each group's assertions against release 2.0's next
       state; ``make gated-enable-probe``
   * - P2
     - The plan named the merge's head selection as release 2.0's worst path. It is lane 2's
       ``horizon_q`` to ``horizon_adv_q`` in the lane buffer (+0.414 ns at sign-off, +0.245 ns with
       fill), and a gate on ``horizon_q`` would launch that 36-bit group 0.60 ns late.
     - serious
     - The lane buffers stay on the free clock. Any other group is gated only where its enable keeps its
       group's loss plus 0.05 ns in release 2.0's filled reading. The correction lane's stages stay free
       as well, since they load in every cycle and their D pins have too little slack.
     - the clock-gating check at the first placement, the fill-aware timing of the final layout
   * - P3
     - The estimate counted about 9,500 free-running core flops and 8,000 gated. Release 2.0 has 8,541
       core register clock pins, 1,500 of them already gated, and at the pins alone gating leaves 50.7 mW.
     - moderate
     - Release 2.0's power measured by unit first, the estimate restated with the measured cost of a
       held flop and of its leaf tree, and the first gated placement judged by the power check.
     - runs r23 and r24
   * - P4
     - A BIST gate enabled by ``busy`` is closed in the cycle in which ``start`` takes the sequencer out
       of IDLE and clears the fail mask, so BIST never starts, or a pass after a fail keeps the old
       failures.
     - moderate
     - The compare and port registers are gated on ``busy | start``. The sequencer state and the fail
       mask stay on the free clock.
     - the bench's BIST runs on the RTL and the final netlist, and the group's assertions
   * - P5
     - The release run starts every sign-off run side by side. Three peaked at 43 of 48 GB in r22, so
       four would need about 57 GB.
     - minor
     - The four configurations run in two waves, and the release record gives the time and the memory
       peak.
     - run r26: two waves, 40.9 GB at the peak in the first, 2 hours 3 minutes


Release 3.0
===========

The plan of release 3.0, deep lane buffers on release 1.0's die, was reviewed before any RTL changed. The
review read the plan against the requirements, release 2.1's RTL and constraints, the kit's views of the
1024 x 64 macro and the run records, in one reading. It gave D1 to D5, two of them serious, and the plan
was fixed for each before the RTL was written. D2 and D4 also hold for releases 1.0 to 2.1, whose
specification now lists them as known errata.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The plan put a read-data register behind the deep macro and left out the constraints' 5 % late
       derate, which applies to the macro too, so the read takes 7.52 to 7.96 ns and not 7.45 ns. Lane 3's
       head path on release 1.0's floorplan, +0.275 ns at sign-off with its register 1,265 um from the
       macro, would read about -0.63 ns. A register at the pins keeps only +0.1 to +0.3 ns for wire and
       fill and, since the kit has no enable flop, needs a hold mux as well. The BIST byte compares
       (``lane_groups``, +0.339 ns in release 1.2) fail in the same way.
     - serious
     - The lane buffers are read in two cycles. No lane buffer is read in the cycle after a read, the macro
       holds ``A_DOUT`` through writes and idle cycles (datasheet and model), its read data are taken on
       the second edge, and the constraints carry a multicycle of 2 for setup and 1 for hold from the lane
       macros' clock pins to the head and BIST compare registers, with its reason.
     - the deep build's assertions in every bench run on the RTL (no read after a read, read data taken
       only on the second edge), carried to the netlists by their equivalence proofs; the read probe, in
       which each assertion stops a run on a lane buffer broken for it; the BIST run on the RTL and the
       final netlist; sign-off timing in func and bist
   * - D2
     - After a time-base reset the sync generator marks the first launch, while a lagging chip still
       delivers markers of launches from before the reset. With a launch marked 100 us before the reset
       and a chip lagging 300 us, the stretched marker arrives 200 us after it and pairs with the new mark
       35.9 us after the reset. The lane locks 136 us off, rejects every later marker and stays locked and
       joined, with its hits out of place and no alarm. It fails for a mark 35.6 to 264 us before the
       reset, and release 2.1 has the same fault at any lag above two periods (71 us).
     - serious
     - The first mark after a time-base reset waits 16 periods, and a stretched interval that finds no
       marked launch leaves the lane in ``ACQ0``.
     - the reset behind a lag in the deep build's long lag run; the reference model's reset tests
   * - D3
     - The plan's new read stage counted only in ``lane_empty`` and the flush. With one word in the SRAM, a
       pop, its read and a new word in the holding register while the read is in flight, the bypass fires
       and a word is lost or sent out of order, in the normal state of every lane without lag. A stage
       loaded from the lane buffer's own pending bit never loads in BIST, where the lane buffer is in
       reset, so ``fail_mask`` would read 0x00F.
     - moderate
     - With the two-cycle read of D1 no data register is added. The lane buffer's two pending bits count
       in ``do_read``, the bypass, ``lane_empty`` and the flush, and the BIST compare takes the lane
       buffers' data on the second edge after its own registered read request.
     - the bench's drain and workload runs, with lanes running nearly empty; the assertion that the head
       never takes a bypass word while a read is in flight; the BIST run
   * - D4
     - The plan set the 142 us of wait behind a stopped chip against 328 us, which holds only for a chip
       that was not lagging. With chip 3 lagging 300 us the other buffers hold about 937 words and have 87
       free, which fill 28 us after chip 3 stops. The shared correction lane then stalls and the healthy
       lanes' hit FIFOs overflow until lane 3 goes stale, and several hundred hits are lost. Release 2.1's
       bound with a stop is 164 - 142 = 22 us of lag at ``stale_limit`` 3.
     - moderate
     - A lane with a full buffer while the merge waits on another lane's horizon makes that lane stale at
       once, with its alarm. The specification states the lag tolerance with and without a stop.
     - the lagging stop in the deep build's long lag run; the reference model's test of a lagging chip
       that stops
   * - D5
     - The plan's control case, the 300 us lag run on release 2.1, would acquire with the lag from the
       start, lock 8 periods off and then see the lane only 15 us behind, so no hit is lost and the control
       fails for another reason.
     - minor
     - The lag case acquires at a small lag and slows the chip's delivery to a 300 us lag after lock. A
       separate acquisition case with the lag from the start fails on release 2.1 on its corrected times.
     - the lag and the lagging acquisition in the deep build's long lag run, which also ran on release
       2.1's RTL; the reference model's mark-spacing test

The reading also checked these figures of the plan and found them sound: 1,024 words at 3.125 Mword/s
hold 328 us and a lag of 300 us is 937 words, the history of 16 spans 570 us and its 16-cycle search keeps
up with the markers, and the mark-spacing case (729,440 ticks), the lock within 18 periods (641 us), the
``time_window`` of 819 us and the stale wait of 142 us are correct. The macro's size and bottom-edge pins
match its LEF, its input setup equals the 512 x 64 macro's, and it takes 68 pJ a read and 86 pJ a write
against 56 and 66 pJ. The column stack of 1,189 um, the floorplan rule's 1,709 of 2,003 um and a
utilization of about 62.5 % at synthesis and 67 % after routing hold. The estimates of the clock (about
2.6 ns of insertion delay and 0.4 ns of skew), of power (at most about 47.5 mW) and of three release waves
of about 21 GB each lie within their limits. CI would take about 1,130 s of its 1,200 s and the bench about
35 s of its 40 s, which is tight but not shown to fail.

Release 2.2 and the mends of releases 1.0 to 2.1
=================================================

The plan of the mends (the stale count, the lost pairing of a locked lane, the correction lane's pick in
the data path reset, and the fixes of D2 and D4 in release 2.2) was reviewed while its RTL was written. The
review read the plan's rules and its changes to the specification and the interface against the
requirements, and worked its cases on the reference model. It gave M1 to M9, none of them serious, and
each changed the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A markers-only lane's horizon trails its chip by up to two periods. With chips 0 to 2 at full rate
       and chip 3 sending markers only 100 us behind them, the other buffers fill and the full-buffer rule
       takes lane 3 out, though its chip keeps sending. A lane with few hits that joins while another chip
       lags 95 to 164 us holds the merge until its first word leaves its sorter, and is taken out the same
       way, again after every lock.
     - moderate
     - None in the RTL, because the rule is what keeps the other lanes' hits. A joining lane could take a
       horizon at once from the marker that locked it, which would be a new feature. The interface states
       the limit: a markers-only chip may lag by the buffer's hold less two periods (93 us in release 2.2,
       257 us in release 3.0).
     - the reference model's lag tests; listed as a limit
   * - M2
     - The stale count ran while a lane still held words. Chip 0 stops while chip 3 lags 150 us, and
       lane 0 goes stale with up to 246 of its own hits still in its buffer, which are flushed. An
       ``out_pause`` held for about 350 us fills every buffer, and every lane goes stale.
     - moderate
     - None in the RTL. A count that stepped only while the lane was empty was tried, and lanes that stop
       together then went stale one after another, each well after the stated wait, which the bench's
       stale windows and stale meeting phase failed. The interface states that a stopped chip's lane
       loses the hits that it still holds.
     - the quiet and resets runs' stale windows; listed as a limit
   * - M3
     - A TIMEBASE write that moves the time back leaves ``last_sent`` on the old time base, so every
       joining lane drops its hits until ``last_sent`` passes or expires, up to 4.67 s.
     - moderate
     - The write clears ``last_sent`` and restarts every lane (Spearmint-TSA specification, Time base
       writes).
     - the wrap run's write 7.87 ms back
   * - M4
     - A counter step or TIMEBASE write by a whole number of periods, within ``residual_limit``, pairs every
       later marker with the wrong launch, so the count of missed markers never runs up and the hits stay
       whole periods off.
     - minor
     - For the write, the same restart as M3, with the launch history emptied, also for a lane that
       acquires across the write. A chip's counter step is stated as a limit, because a marker carries only
       its stamp.
     - the wrap run's write by three periods less 213 ticks, with lane 1 acquiring across it; the counter
       step is listed as a limit
   * - M5
     - With ``residual_limit`` below about 32 ticks the loop's own noise rejects four markers in a row now
       and then, and the lane goes stale.
     - minor
     - The interface advises at least 64 ticks.
     - the reference model's noise figures
   * - M6
     - A ``disorder_bound`` above two periods delays a markers-only lane's first advance past the stale
       count at every limit.
     - minor
     - The specification and the interface give the condition (below one period).
     - listed as a limit
   * - M7
     - The plan did not pin down when the first sync request follows a reset, on which the D2 case and the
       first-mark figures rest.
     - minor
     - The first request comes one period after the reset, and the first mark at the eighth launch
       (285 us), as the RTL and the model have it.
     - the acquire and resets runs
   * - M8
     - The reset table still gave the first hit at least ten periods after a core reset.
     - minor
     - Nine periods (17 in release 3.0), stated once per document.
     - the resets run
   * - M9
     - The plan counted hits of an unlocked lane in DROP_BAD, claimed an exact count for a core reset, in
       which the hit FIFOs are reset too, and left out that DROP_RX wraps at 256 within a release 3.0
       BIST run at full rate.
     - minor
     - The specification names DROP_BAD and DROP_WINDOW, limits the count to BIST and notes the wrap.
     - the bist run's word count

The reading also checked these and found them sound: the stale count's bounds (a lane goes stale between
``stale_limit + 1`` and ``stale_limit + 2`` periods after its last advance, and a markers-only lane sees at
most two ticks between advances and three from its join at the default ``disorder_bound``), the lost
pairing at the default settings for steps within 2,000 ticks and rates within the loop's range, the
order of the words held in the hit FIFOs
through a BIST run, the first mark's wait of eight periods against 164 us of lag, the lock within ten
periods, and every figure of the plan's tables.
