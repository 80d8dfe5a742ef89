==============================
Spearmint-TSA interface
==============================

Spearmint-TSA aligns the hits of four readout chips onto one time scale and sends them out in time
order. This is what it shows at its pads and in its registers. The reasons behind the rules are given
in Spearmint-TSA specification.

This is releases 2.2 and 3.0. Their ports, words and register map are release 1.1's, which gave ALARM a
late bit per lane beside release 1.0's stale bits. Release 3.0 differs from release 2.2 in the lag that its
lane buffers absorb and in the timing of acquisition (section Release 3.0). Releases 1.0 to 2.1 differ in
the cases of Spearmint-TSA specification, Known errata of releases 1.0 to 2.1.

Ports
=====

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Budgets hold at the slow corner
(1.08 V, 125 C), hold checks also at the fast corner, and every output drives 5 pF. Positions count
from the first corner of each side, as listed in Spearmint-TSA pinout.

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 16 46

   * - port
     - dir
     - pad
     - clock
     - budget
   * - ``hit0_data[3:0]``, ``hit0_valid``
     - in
     - west 3 to 7
     - ``clk_rd``
     - input delay 2.0 ns min, 9.0 ns max to the ``clk_rd`` pin
   * - ``hit1_data[3:0]``, ``hit1_valid``
     - in
     - west 8 to 12
     - ``clk_rd``
     - as ``hit0``
   * - ``clk_rd``
     - in
     - west 13
     - own
     - 50 MHz, asynchronous to the other clocks
   * - ``hit2_data[3:0]``, ``hit2_valid``
     - in
     - north 1 to 5
     - ``clk_rd``
     - as ``hit0``
   * - ``hit3_data[3:0]``, ``hit3_valid``
     - in
     - north 8 to 12
     - ``clk_rd``
     - as ``hit0``
   * - ``out_data[15:8]``
     - out
     - east 3 to 10
     - ``out_clk``
     - output delay 7.5 ns, hold 1.0 ns to the ``out_clk`` pin
   * - ``out_clk``
     - out
     - east 11
     - ``clk_core`` / 2
     - forwarded clock, 57.5 MHz
   * - ``out_valid``
     - out
     - east 12
     - ``out_clk``
     - as ``out_data``
   * - ``out_data[7:0]``
     - out
     - east 13 to 20
     - ``out_clk``
     - as ``out_data``
   * - ``out_pause``
     - in
     - east 23
     - none
     - asynchronous, two-flop synchronizer
   * - ``clk_core``
     - in
     - south 1
     - own
     - 115 MHz in func and bist, 25 MHz in test modes
   * - ``rst_n``
     - in
     - south 2
     - none
     - asynchronous assertion, synchronized release per domain
   * - ``test_mode``
     - in
     - south 3
     - none
     - static, held for the whole mode
   * - ``scan_en``
     - in
     - south 4
     - ``clk_core``
     - input delay 16 ns (40 % of 40 ns) in shift and capture
   * - ``scan_in[2:0]``
     - in
     - south 5 to 7
     - ``clk_core``
     - input delay 16 ns in shift
   * - ``spi_sclk``
     - in
     - south 10
     - own
     - up to 10 MHz, runs only during frames
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - south 11, 12
     - ``spi_sclk``
     - input delay 45 % of the SPI period
   * - ``spi_miso``
     - out
     - south 13
     - ``spi_sclk``
     - output delay 45 % of the SPI period
   * - ``sync_out``
     - out
     - south 16
     - ``clk_rd``
     - output delay 8.0 ns to the ``clk_rd`` pin. Scan out 0 in test mode (16 ns to ``clk_core``)
   * - ``flag_lock``
     - out
     - south 17
     - ``clk_rd``
     - as ``sync_out``. Scan out 1 in test mode
   * - ``flag_alarm``
     - out
     - south 18
     - ``clk_rd``
     - as ``sync_out``. Scan out 2 in test mode

``sync_out`` is high for one ``clk_rd`` cycle per sync pulse, every 4,096 core cycles (35.62 us). A
pulse that acquisition marks comes 16 ``clk_rd`` cycles (320 ns) later than it would otherwise.
``flag_lock`` is high while every enabled lane is locked and at least one lane is enabled.
``flag_alarm`` is high while any ALARM bit is set. Both flags pass a two-flop synchronizer into
``clk_rd``.

Words
=====

Hit port
--------

A readout chip sends a 64-bit word as 16 nibbles on ``hitN_data[3:0]``, most significant nibble first,
one nibble per ``clk_rd`` cycle, with ``hitN_valid`` high on the first nibble only.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - bits
     - hit
     - marker
   * - 63:62
     - type 01
     - type 10
   * - 61:54
     - column
     - 0
   * - 53:46
     - row
     - 0
   * - 45:10
     - time: coarse [45:16], fine [15:10]
     - the chip's stamp of the sync pulse
   * - 9:0
     - time over threshold
     - 0

Types 00 and 11 are dropped and counted in DROP_BAD. Framing follows these rules:

* A nibble with ``hitN_valid`` high starts a word. Sixteen nibbles complete it.
* Nibbles with ``hitN_valid`` low outside a word are ignored, so the port may idle between words.
* A nibble with ``hitN_valid`` high before the current word is complete discards that word, counts it
  in DROP_RX and starts a new one.
* A word whose first nibble arrives while the lane receiver or its FIFO is in reset is dropped and
  counted in DROP_RX. Its remaining nibbles are ignored. DROP_RX leaves its reset two ``clk_rd`` edges
  after ``rst_n`` rises, so a word whose first nibble comes before that is dropped without a count.
* A completed word that finds its hit FIFO full is dropped and counted in DROP_RX.
* A word in assembly when a readout or core reset asserts is dropped and counted in DROP_RX, so that
  DROP_RX always equals the words started less the words written into the FIFO. The words already
  inside the hit FIFO then are lost uncounted. An ``rst_n`` clears DROP_RX itself.

Output port
-----------

The output hit word carries the lane number and the corrected time.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - lane number
   * - 61:54
     - column
   * - 53:46
     - row
   * - 45:10
     - corrected time in fine ticks
   * - 9:0
     - time over threshold

It leaves as four 16-bit words, one per ``out_clk`` period, most significant first.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - word
     - ``out_valid``
     - hit bits
     - content
   * - 0
     - 1
     - 63:48
     - lane, column, row[7:2]
   * - 1
     - 0
     - 47:32
     - row[1:0], time[35:22]
   * - 2
     - 0
     - 31:16
     - time[21:6]
   * - 3
     - 0
     - 15:0
     - time[5:0], time over threshold

``out_data`` and ``out_valid`` change only after a falling edge of ``out_clk``, and the receiver samples
them on the rising edge. A receiver that starts in the middle of a burst finds the next hit at the next
word with ``out_valid`` high. Hits leave in corrected time order (not earlier than the hit before). When
``out_pause`` rises, at most two more hits start, and the port stops only between hits. ``out_clk``
toggles whenever the core data path is out of reset, whether or not hits are sent, and stays low in
reset.

SPI
===

The SPI target is a mode 0 target (clock idle low). ``spi_mosi`` is sampled on each rising edge of
``spi_sclk``. ``spi_miso`` changes just after the rising edge on which the host samples the previous bit,
and the first bit is driven when ``spi_cs_n`` falls. Bytes go most significant bit first. ``spi_cs_n``
must stay high for at least 50 ns between frames.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - rising edges
     - MOSI
     - MISO
   * - 1 to 8
     - R/W (1 = read), address[6:0]
     - 0
   * - 9 to 40, write
     - data[31:0]
     - 0
   * - 9 to 16, read
     - dummy byte, ignored
     - 0. Data bit 31 is driven after edge 16
   * - 17 to 48, read
     - ignored
     - data[31:0], one bit per edge. After edge 48, 0
   * - later
     - ignored
     - 0

A write takes effect in the core a few core cycles after the 40th rising edge. A write frame cut short
before that edge does nothing. A read is performed, and a read-clear register cleared, after the 8th
rising edge, so a read frame cut short after its address byte has still read and cleared the register.
The core clock must run for SPI access.

Registers
=========

Registers are 32 bits at 7-bit word addresses. Bits not listed read 0 and ignore writes. Unused
addresses read 0 and ignore writes. Writes to read-only registers are ignored. Access types are RO (read
only), RW, RW1C (write 1 to clear), RC (cleared by a read) and SC (self-clearing request, reads 0).

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 9 20 12 29

   * - addr
     - register
     - access
     - bits
     - field
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 31:0
     - id
     - 0x53544101
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 3:0
     - lane_enable
     - 0xF
     - one bit per lane
   * -
     -
     - SC
     - 8
     - core_reset
     - 0
     - reset the core data path and the crossings
   * -
     -
     - SC
     - 9
     - readout_reset
     - 0
     - reset the lane receivers and the crossings
   * -
     -
     - SC
     - 16
     - bist_start
     - 0
     - run memory BIST
   * - 0x02
     - STATUS
     - RO
     - 3:0
     - locked
     - 0
     - lane in ``LOCKED``
   * -
     -
     -
     - 7:4
     - joined
     - 0
     - lane ``JOINED``
   * -
     -
     -
     - 11:8
     - joining
     - 0
     - lane ``JOINING``
   * -
     -
     -
     - 15:12
     - acquiring
     - 0xF
     - enabled lane in ``ACQ0`` or ``ACQ1``
   * -
     -
     -
     - 16
     - alarm
     - 0
     - any ALARM bit set
   * -
     -
     -
     - 17
     - bist_busy
     - 0
     - BIST running
   * -
     -
     -
     - 18
     - bist_done
     - 0
     - a BIST run has finished
   * -
     -
     -
     - 19
     - bist_pass
     - 0
     - the last run passed on all ten SRAMs
   * -
     -
     -
     - 20
     - reset_busy
     - 1 then 0
     - a reset sequence, BIST or an edge-buffer sweep (after either, or after a TIMEBASE write) is running
   * - 0x03
     - ALARM
     - RW1C
     - 3:0
     - stale
     - 0
     - lane went stale (sticky)
   * -
     -
     -
     - 7:4
     - late
     - 0
     - the lane's sorter dropped a word as late (sticky), bit 4 + l for lane l. Release 1.1
   * - 0x04
     - LOOP
     - RW
     - 3:0
     - kp_shift
     - 2
     - proportional gain 2^-kp_shift
   * -
     -
     -
     - 12:8
     - ki_shift
     - 13
     - integral gain, stable up to 17 at kp_shift 2
   * -
     -
     -
     - 19:16
     - edge_shift
     - 6
     - weight 2^-edge_shift of the edge accumulator
   * - 0x05
     - LIMITS
     - RW
     - 15:0
     - residual_limit
     - 2048
     - largest residual used, in ticks. Below about 64 the loop's own noise rejects markers, and four in
       a row make the lane stale
   * -
     -
     -
     - 17:16
     - stale_limit
     - 3
     - stale wait in sync periods (Stale lanes), 0 acts as 1
   * - 0x06
     - DISORDER
     - RW
     - 19:0
     - disorder_bound
     - 4096
     - sorter age bound in ticks. Above one period (91,180) a lane whose chip sends markers only can go
       stale
   * - 0x07
     - WINDOW
     - RW
     - 23:0
     - time_window
     - 0x200000
     - largest distance of a hit from ``core_time``, in ticks
   * - 0x08
     - EDGE_WINDOW
     - RW
     - 11:0
     - edge_window
     - 256
     - coincidence window in ticks
   * - 0x09
     - BIST
     - RO
     - 9:0
     - fail_mask
     - 0
     - bits 3:0 lane buffers, 7:4 edge buffers, 9:8 output banks
   * -
     -
     -
     - 16
     - done
     - 0
     - as STATUS.bist_done
   * -
     -
     -
     - 17
     - pass
     - 0
     - as STATUS.bist_pass
   * - 0x0A
     - TIMEBASE
     - RW
     - 31:0
     - time
     - 0
     - read ``core_time[35:4]``. A write loads ``core_time[35:4]`` with bits 3:0 and the fraction at 0,
       and every lane acquires again on the new time base (Time base writes)
   * - 0x10 + l
     - OFFSET_l
     - RO
     - 31:0
     - offset
     - 0
     - low 32 bits of lane l's offset ``O``
   * - 0x14 + l
     - RATE_l
     - RO
     - 31:0
     - rate
     - 0
     - ``R``, sign-extended, 2^-32 per tick
   * - 0x18 + l
     - RESIDUAL_l
     - RO
     - 31:0
     - residual
     - 0
     - last residual, saturated to 16 bits and sign-extended
   * - 0x20 + l
     - DROP_RX_l
     - RO
     - 7:0
     - count
     - 0
     - words dropped at the port, wraps at 256, not cleared
   * - 0x24 + l
     - DROP_BAD_l
     - RC
     - 31:0
     - count
     - 0
     - words of type 00 or 11
   * - 0x28 + l
     - DROP_WINDOW_l
     - RC
     - 31:0
     - count
     - 0
     - hits out of the time window, and hits of an unlocked lane
   * - 0x2C + l
     - DROP_ORDER_l
     - RC
     - 31:0
     - count
     - 0
     - late in the sorter, dropped while joining, and flushed
   * - 0x30 + l
     - MARKERS_l
     - RC
     - 15:0
     - unmatched
     - 0
     - markers with no launch less than half a period away, and markers replaced while waiting for the
       update engine
   * -
     -
     -
     - 31:16
     - rejected
     - 0
     - markers whose residual exceeded ``residual_limit``
   * - 0x34
     - SENT
     - RC
     - 31:0
     - count
     - 0
     - hits that the merge has written into the output FIFO. A hit that a core reset or BIST then clears
       from the FIFO stays counted.
   * - 0x35
     - EDGE_DROP
     - RC
     - 31:0
     - count
     - 0
     - edge hits not looked up

Bit 4 + l of ALARM is set in every core cycle in which the sorter of lane l drops a word as late, which
is the event that DROP_ORDER_l counts as late in the sorter. Words dropped while joining and flushed
words do not set it. Like ``stale``, a late bit is cleared by a write of 1 and by ``rst_n``, and core
and readout resets leave it. STATUS.alarm and ``flag_alarm`` are high while any of the eight bits is
set. Release 1.0 has no late bits and reads 0 in bits 7:4.

Lane ``l`` is 0 to 3. RC counters saturate at all ones (each half of MARKERS_l on its own). A write of 1
to ``bist_start`` while BIST runs has no effect. A reset requested while a reset sequence runs is kept and
runs as the next sequence once the current one has ended, and requests that arrive during one sequence run
together in the next. One write may set both reset bits, and the two resets then run as one.
``lane_enable`` takes effect in the write that carries it, also when that write requests a reset. Gain
settings act at the next update, and the limits at the next word or period.

Stale lanes
===========

A lane goes stale, and sets its sticky stale bit in ALARM, for one of three causes:

* its horizon has not advanced for between ``stale_limit + 1`` and ``stale_limit + 2`` sync periods
  (71 to 107 us at 1, 142 to 178 us at the reset value of 3), or one period more when it has not
  advanced since it joined,
* another lane that takes part in the merge has a full lane buffer while the merge waits on this lane,
* four of its markers in a row are unmatched or rejected while it is locked.

A stale lane leaves the merge, drops and counts what it holds in DROP_ORDER, raises STATUS.alarm and
``flag_alarm`` through its bit, and acquires again. It rejoins once it has locked again, whether or not
the host has cleared its bit. A chip that keeps sending hits never makes its lane stale, and
neither does one that sends markers only, as long as the other chips lag it by less than the lane buffers
hold less two periods (93 us in release 2.2, 257 us in release 3.0). A chip that stops, even while it lags
by the most that the lane buffers absorb, loses only its own lane, with the hits that its lane still
holds, and no hit of the other lanes is lost.

After a chip's counter steps or is reloaded, every lane whose markers no longer pair goes stale within
four of its markers and acquires again on the right time base. Two cases are not covered:

* A counter step by a whole number of sync periods, within ``residual_limit``, leaves the markers pairing
  with the wrong launches, and the lane's hits stay that many periods off. A marker carries only its
  stamp, so the loop cannot see such a step.
* While another chip lags by more than 93 us (257 us in release 3.0), a lane that joins with few hits
  holds the merge until its first word leaves its sorter, and the full buffers of the other lanes can
  take it out again before that.

Time base writes
================

A TIMEBASE write moves the core's time base in the core cycle in which it takes effect, forward or back by
any amount. In that cycle every lane leaves the merge and acquires again, the launch history is emptied and
the merge forgets ``last_sent``. A lane that left drops and counts what it holds in DROP_ORDER, as a stale
lane does, but no stale bit is set. A marker of a launch sent before the write finds no launch, so no lane
can lock on the old time base, also when its acquisition had begun before the write. Launches keep their schedule, and marks stay at least one mark spacing apart across the write.

The write also sweeps the four edge buffers, as a core reset does, and empties the edge queues. An edge
hit that was corrected before the write and reaches its unit in the write's cycle or during the sweep
(256 core cycles) is dropped and counted in EDGE_DROP, and STATUS.reset_busy is set while the sweep runs.
No edge hit on the new time base is paired with one on the old.

The lanes join again within the lock time of the Release 3.0 table below, counted from the write, plus
their chips' lag. Every hit after that is on the new time base, and the first of them may be earlier
than the last hit sent on the old one, as after a core reset. Hits that the output FIFO held at the
write still leave, on the old time base.

Release 3.0
===========

Release 3.0 has lane buffers of 1,024 hits instead of 512. Its ports, word formats, SPI frames and register
map are release 2.2's, and every register field keeps its address, access, reset value and meaning. It
differs in these rows only.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - behaviour
     - release 2.2
     - release 3.0
   * - lag of one chip behind the others that the lane buffers absorb at full rate
     - 164 us
     - 328 us
   * - marked sync pulses on ``sync_out``
     - at most one in 8 periods, the first one 8 periods (285 us) after ``rst_n`` or a core reset
     - at most one in 16 periods, the first one 16 periods (570 us) after ``rst_n`` or a core reset
   * - lock (STATUS.locked) after a lane enters ``ACQ0``
     - within 10 sync periods (356 us) plus the chip's lag
     - within 18 sync periods (641 us) plus the chip's lag
   * - first hit after ``rst_n`` or a core reset
     - at least 9 sync periods (321 us) later
     - at least 17 sync periods (606 us) later

In the table of Where requests meet, marked pulses of release 3.0 are at least 16 periods apart.

Where requests meet
===================

These are the outcomes when two requests meet on one register or resource in the same cycle, or when a
request meets an operation that is still running. The last column names the bench test (``+test=NAME``)
and the check in it that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - requests that meet
     - outcome
     - bench test and check
   * - merge read and sorter write on a lane buffer
     - The read goes first. The word waits in the holding register, and the sorter holds its output while
       the holding register is full. Word order is kept.
     - ``workload``, every hit out once and in order
   * - output port read and merge write on one output bank
     - The port's read goes first, and the merge's write waits one cycle. Hit k is always in bank k mod 2,
       so the order of hits is kept.
     - ``drain``, backlog behind a full output FIFO leaves in order at 8 core cycles per hit
   * - edge lookup read of a position with a write still pending for it
     - The read returns the pending entry, which is the newest for that position, and the write still goes
       to the SRAM.
     - ``edges``, RESIDUAL sums of the facing pairs
   * - edge lookup read and a pending write to another position
     - The read goes first, and the write waits in the unit's pending register for a cycle without a read.
       Edge hits wait for their lookup in a four-entry queue. An edge hit that finds the queue full is not
       looked up or written and is counted in EDGE_DROP.
     - ``edges``, EDGE_DROP 0 in steady traffic and RESIDUAL sums. A full queue cannot be brought about from
       the pins. At most eight edge hits reach one unit back to back (the hit FIFOs of its two lanes, four
       words each, filled while the core clock is held). In a trial run of such a burst the queue reached
       four entries and EDGE_DROP stayed 0, because the correction lane hands on at most one word a cycle
       and the unit looks up as they come. The correction lane stalls only behind a full or flushing sorter, which then takes
       at most one word per merge pick, so no longer burst forms
   * - edge hits during the sweep after a reset, BIST or a TIMEBASE write
     - Not looked up, and counted in EDGE_DROP. Each of the three also clears the lock of every lane, and
       only locked lanes send edge hits, so only hits that the correction lane holds at a TIMEBASE write
       can meet its sweep.
     - ``edges``, facing hits after a core reset find no old entry. ``wrap``, facing hits across a
       TIMEBASE write make no residual. The bench does not place an edge hit in the sweep
   * - two edge residuals for one lane (from its two edges)
     - Both are added to the accumulator, then it saturates once to 16 bits. The order is free.
     - ``edges``, RESIDUAL sums of edges 0/2 and 1/3
   * - an edge residual and the marker update that uses the accumulator
     - The update uses the accumulator before the residual, clears it, and the residual is then added, so it
       counts at the next update.
     - ``edges``, update meeting phase. A facing pair on edge 0|1 is placed so that its residual comes one
       core cycle before lane 1's update, in its cycle and one cycle after it. RESIDUAL and MARKERS after
       that update and after the next one show the residual counted exactly once, in that update only when
       it came before it
   * - two heads with the same time
     - The lower lane number is sent first.
     - every test with hits, a lane sent after a higher lane at the same time fails unless it already sent
       at that time
   * - a head and the horizon of an empty lane with the same time
     - The head is sent. The empty lane may then send a hit of that same time.
     - ``quiet``, equal horizon phase. Chips 0 and 1 are alike and each sends a hit of one time. Lane 0's
       goes first, lane 1's must follow within 20 us while lane 0 is empty at that horizon, and a second
       lane 0 hit of that time must follow within 5 us while lane 1 is empty, all three with one corrected
       time. Also the order check of every test with hits
   * - a word into a full sorter and an age release
     - Only the full release happens. The age release follows in the next cycle.
     - ``wrap``, hits 900 ns out of order leave sorted
   * - several hit FIFOs holding words
     - The correction lane serves them round robin. The order between lanes is free, because each lane is
       sorted on its own.
     - ``workload``, every hit out once and in order
   * - several lanes asking for a marked launch
     - One marked launch serves them all.
     - ``acquire``, marked pulses at least 8 periods apart
   * - SPI write to ALARM and a stale event on the same bit
     - The set wins. Clears of other bits in the same write take effect.
     - ``quiet``, stale meeting phase. Reads of ALARM placed one core cycle apart find the cycle of a
       stale set, then writes of 0xF are placed in that cycle, with another lane's bit set, and one cycle
       before and after it
   * - SPI write to ALARM and a late drop on the same bit
     - The set wins. Clears of other bits in the same write take effect.
     - ``errors``, late-alarm phase, writes of 0xF0 placed in the cycle of a late drop of lane 2 and one
       cycle before and after it, with lane 0's bit set
   * - SPI write to TIMEBASE and the core time step
     - The write wins. ``core_time`` counts on from the loaded value in the next cycle.
     - ``wrap``, TIMEBASE after the load
   * - TIMEBASE write and a merge pick
     - The picked hit leaves on the old time base, and its time is not kept as ``last_sent``. No lane is
       active in the next cycle.
     - ``wrap``, the write 7.87 ms back while hits flow. The write is not placed in a pick's cycle
   * - TIMEBASE write and an accepted echo
     - The history is emptied, and the echo's launch is not recorded. The next launch is.
     - not forced from the pins, since the echo's cycle cannot be seen there
   * - SPI write to TIMEBASE while a core reset holds core time
     - The write is lost, and ``core_time`` starts again from 0 when the reset ends. Core time is held from
       the hit boundary after the request until the rd side has taken the reset and for 4 cycles more, which
       is about 15 core cycles while ``clk_rd`` runs.
     - ``bist``, TIMEBASE reads 0 with ``clk_rd`` stopped, then counts from 0
   * - SPI write of ``bist_start`` while BIST runs
     - Ignored. The run goes on and finishes once.
     - ``bist``, STATUS in and after the run
   * - SPI write of a reset bit while a reset sequence runs
     - The request is kept, and the next sequence starts when the current one has ended.
     - ``resets``, second readout reset with ``clk_rd`` stopped
   * - core or readout reset request while BIST runs
     - The sequence runs, and the data path stays held until the BIST run ends. BIST goes on and gives its
       result. A core reset starts core time and the sync schedule again.
     - ``bist``, both resets in one write, STATUS, TIMEBASE and the BIST result
   * - BIST start while hits flow
     - The data path is held from the next hit boundary of the output port, so the hit on the port ends
       whole. Hits in the sorters, lane buffers and output FIFO are lost, and the lanes acquire again after
       the run. Words that find a hit FIFO full in the run are counted in DROP_RX.
     - ``bist``, no cut hit and no hit out in the run, BIST pass, every later hit out
   * - SPI read of an RC counter and an event of that counter
     - The read returns the count from before that cycle, and the counter starts again from the events of
       that cycle, so no event is lost or counted twice.
     - ``drain``, SENT read at every phase of the sends, the reads add up to the hits out. Also ``workload``
       (SENT) and ``spi`` (DROP_BAD)
   * - SPI write to an RC counter while it counts
     - Ignored. The counter is not cleared and counts on.
     - ``drain``, writes of 0 between the SENT reads
   * - SPI write to a read-only register (STATUS, BIST, ID, OFFSET, RATE, RESIDUAL, DROP_RX) and its update
     - The write is ignored and the update takes effect.
     - ``bist``, BIST and STATUS written in the run. ``spi``, ID
   * - SPI read of OFFSET, RATE or RESIDUAL during a loop update
     - The read returns one value, from before or after the update. It is never a mix.
     - ``resets``, OFFSET, RATE and RESIDUAL against the chip models. The update cycle is not forced
   * - core or readout reset during an SPI frame
     - The frame is not affected, because the SPI target and the registers are reset by ``rst_n`` only. A
       write in the frame takes effect.
     - ``bist`` and ``resets``, EDGE_WINDOW written in the frame after the reset request
   * - ``rst_n`` during an SPI frame
     - Everything is reset. The edges after ``rst_n`` rises count as a new frame, so a cut write frame does
       nothing, and the next whole frame works.
     - ``resets``, DISORDER at its reset value and the first write after ``rst_n``
   * - core reset while hits flow or a hit is on the output port
     - The sequence starts at the next hit boundary, so the hit on the port ends whole. Hits in the data
       path and the hit FIFOs are lost uncounted, and a word in assembly is counted in DROP_RX.
     - ``resets``, no cut hit, ``out_clk`` low in the reset, every later hit out
   * - readout reset while hits flow
     - The output port and the data path run on. Words in the hit FIFOs are lost uncounted, and a word in
       assembly or started in the reset is counted in DROP_RX.
     - ``resets``, ``out_clk`` runs on, DROP_RX bounds, one word started in the reset counted
   * - ``rst_n`` while hits flow or a hit is on the output port
     - Every domain is reset at once. The hit on the port is cut, and ``out_clk``, ``out_valid`` and the
       flags go low at once.
     - ``resets``, outputs low in ``rst_n``
   * - ``out_pause`` rising during a hit on the output port
     - The hit ends whole. At most two more hits start, and the port stops at a hit boundary.
     - ``drain``, pause raised in the middle of a hit, that hit completes, at most 2 more
   * - a corner pixel
     - It goes to both of its edge units.
     - ``edges``, corner hits in the traffic

Some of these cases depend on the exact core cycle, which the bench cannot set from the pins. The bench
then checks the outcome over every phase where it can (the SENT reads), or with the operation held long
enough to meet (``clk_rd`` stopped in a core reset), and otherwise before and after the meeting. An edge
hit into a full edge queue cannot be brought about from the pins, for the reasons given in the table.

The stale meeting phase of the ``quiet`` run places a clearing write in the cycle of a stale set. A lane
goes stale on the period tick, so its set comes a fixed number of core cycles after the edge at which an
earlier pulse was seen on ``sync_out``. The phase stops chips one period apart and places one ALARM read
in each period, each halving the span of offsets left, until two reads one core cycle apart fall before
and after the set. The writes are then placed from that split.

The update meeting phase of the ``edges`` run places an edge residual in the cycle of a marker update.
A word crosses into the core from the readout edge after its last nibble, which writes it into the hit
FIFO. With the other ports quiet, an update takes the lane's accumulator a fixed number of core cycles
after that edge of its marker, and a residual reaches the accumulator a fixed number of cycles after that
edge of its hit. Chip 1 sends one hit of a facing pair and then the marker of the last pulse, and chip 0
sends the facing hit 2,800 ticks later, which is over the residual limit with ``edge_shift`` 0, so the
update that counts lane 1's share is rejected and RESIDUAL shows it. The bench counts the core edges
between the two write edges. Readout edges are 2 or 3 core cycles apart, so some spacings (8 core cycles, for
example) take a bad word from chip 2 on the facing hit's edge, which the correction lane serves first
after lane 1, a cycle ahead of the hit. A residual in the update's cycle has the same outcome as one a
cycle later, so a search over the spacing finds the update's cycle as the first spacing that the update
misses. Pairs are then placed one cycle before, in and after it. Each try takes three sync periods.

The late-alarm phase of the ``errors`` run meets a late drop with a clearing write on purpose. The core
and readout clocks come back to the same phase every 1,739 readout cycles (4,000 core cycles), so a word
driven from such a replica of one readout edge, with the other ports quiet, is dropped the same number
of core cycles after that edge every time. Reads of DROP_ORDER placed one core cycle apart find the
cycle of the drop, and the write is then placed in it. This needs a read and a write whose deciding
edges (the 8th and the 40th) come at the same point of the core clock to be taken in the same core
cycle, which holds because both pass the same handshake.