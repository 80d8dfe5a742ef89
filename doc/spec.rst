=============================
Spearmint-TSA specification
=============================

Spearmint-TSA sits on a quad pixel-detector module behind four readout chips. Each chip stamps its hits
with its own free-running oscillator, so the four time scales drift apart. The chip measures the offset
and rate of every readout chip against its own core clock, corrects each hit onto that one time scale,
and sends all hits out in global time order on one 16-bit port. It is built flat as one level on IHP
SG13G2, with a 115 MHz core, ten single-port SRAMs and 68 pads inside a seal ring.

The ports, word formats and registers are specified in Spearmint-TSA interface, and the board view is
given in Spearmint-TSA integration notes. Figures that only a layout or simulation run can give are
marked "to be measured".

Data path
=========

A hit passes these units in order. Clock domains are ``rd`` (readout clock), ``core`` and ``spi``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 8 50

   * - unit
     - module
     - domain
     - count
     - job
   * - lane receiver
     - ``lane_rx``
     - rd
     - 4
     - frames 16 nibbles into a 64-bit word
   * - hit FIFO
     - ``hit_fifo``
     - rd to core
     - 4
     - four words of flops, Gray pointers through two-flop synchronizers
   * - sync generator
     - ``sync_gen``
     - core and rd
     - 1
     - core time base, sync request every 4,096 cycles, launch on ``clk_rd``, echo, last eight launch times
   * - correction lane
     - ``corr_lane``
     - core
     - 1
     - round robin over the four FIFOs, one word per cycle, applies offset and rate
   * - tracking loop
     - ``track_loop``
     - core
     - 1 engine, 4 states
     - acquisition and second-order loop per lane
   * - edge unit
     - ``edge_unit``
     - core
     - 4
     - coincidence of facing edge pixels in an edge buffer, residuals to the loops
   * - sorter
     - ``hit_sorter``
     - core
     - 4
     - ``SORT_DEPTH`` entries kept in time order, release by fill and by age
   * - lane buffer
     - ``lane_buf``
     - core
     - 4
     - holding register, 512-entry SRAM FIFO, head register, horizon
   * - merge
     - ``hit_merge``
     - core
     - 1
     - earliest head of the joined lanes, at most one hit every 8 cycles
   * - output FIFO
     - ``out_fifo``
     - core
     - 1
     - two 256-entry SRAM banks, hit k in bank k mod 2
   * - output port
     - ``out_port``
     - core
     - 1
     - four 16-bit words per hit, forwarded clock, pause
   * - SPI target and registers
     - ``spi_target``, ``reg_file``
     - spi and core
     - 1
     - mode 0 frames, register map, counters
   * - memory BIST
     - ``mbist``
     - core
     - 1
     - March C- on all ten SRAMs
   * - reset controller
     - ``reset_ctrl``
     - core and rd
     - 1
     - domain resets, crossing reset handshake

A readout chip sends one 64-bit word every 16 ``clk_rd`` cycles at most, with ``hitN_valid`` high on
the first nibble. The lane receiver frames the word and writes it into its hit FIFO. The correction
lane reads the four FIFOs in turn, one word per core cycle, and needs exactly 6 cycles from the FIFO
read to sorter entry when nothing stalls it (an assertion checks this, because the loop's update timing
depends on it). It drops and counts words of a bad type, hits of a lane that is not locked, and hits
whose corrected time lies more than ``time_window`` from ``core_time``. Markers of every lane go to the
tracking loop. Markers of a locked lane also enter the sorter with their corrected time, so that a lane
with few hits still moves its horizon. Hits on an internal chip edge also go to that edge's unit.

The sorter puts each lane back into time order. Its output goes to the lane buffer, which stores hits
in an SRAM FIFO and turns markers into horizon updates. The merge sends the earliest head among the
lanes that take part, once every other such lane either holds a later head or has promised, by its
horizon, that nothing earlier will follow. The output FIFO absorbs pauses and bursts, and the output
port sends each hit as four 16-bit words.

Words
=====

Every time is 36 bits in fine ticks of 25 ns / 64 (0.390625 ns): 30 coarse bits and 6 fine bits. The
range wraps after 2\ :sup:`36` ticks, which is 26.8 s. Word layouts are given in Spearmint-TSA
interface, section Words. Inside the core a corrected word keeps the input layout with the corrected time in bits
45:10. The lane buffer stores the output hit word, in which bits 63:62 carry the lane number. Markers
never leave the chip. An edge buffer entry is 48 bits: valid, side, corrected time and time over
threshold.

Time arithmetic
===============

Every comparison of two times is modular. ``a`` is earlier than ``b`` when bit 35 of ``a - b`` (taken
modulo 2\ :sup:`36`) is 1, and "not earlier" means later or equal. The function ``time_before`` in
``spearmint_pkg`` is the only way the RTL, the model and the testbench compare times. No plain ``<`` on
times is allowed anywhere. Differences are read as signed 36-bit numbers.

This is correct as long as the two times are less than 2\ :sup:`35` ticks (13.4 s) apart. Two rules
keep every stored time inside that range:

* ``last_sent`` expires after 2\ :sup:`17` sync periods (4.67 s) without a sent hit.
* A lane that leaves the merge forgets its horizon and drops what it holds.

The core time base ``core_time`` is the integer part of a 36.16 fixed-point counter that adds
``CORE_STEP`` = 1,458,888 (22.2609 ticks) every core cycle. It is reset to 0 and can be loaded through
the TIMEBASE register, so that a test can start a few seconds before the wrap. A load starts every
lane's acquisition again (Time base writes).

Correction
----------

A lane's estimates are an offset ``O`` and an anchor ``A`` (36 bits each) and a rate ``R`` (24 bits
signed, in units of 2\ :sup:`-32` per tick, so the range is about +-1,950 ppm). A raw time ``raw``
becomes

.. math::

   c = raw + O + \left( \mathrm{sat}_{24}(raw - A) \cdot R \right) \gg 32

where ``raw - A`` is the signed 36-bit difference, saturated to 24 bits signed (+-3.3 ms), the product
is exact (48 bits) and ``>>`` is an arithmetic shift. The sum is taken modulo 2\ :sup:`36`. The rate
term is at most 2\ :sup:`14` ticks. A perfect chip has ``O = 0`` and ``R = 0`` and needs no correction.

Tracking loop
=============

One update engine serves the four lanes. Each lane has the state ``ACQ0``, ``ACQ1`` or ``LOCKED``. It
returns to ``ACQ0`` when the lane is disabled, when the merge reports it stale, and on a core data path
reset.

Sync pulses and launches
------------------------

Every 4,096 core cycles (35.62 us, 91,180 ticks nominal, ``NOMINAL_PERIOD_TICKS``) the sync generator
requests a pulse. The request crosses to ``clk_rd`` by a toggle, ``sync_out`` goes high for one
``clk_rd`` cycle, and an echo toggle returns to the core. The recorded launch time is ``core_time`` when
the echo is detected, less ``ECHO_LATENCY_TICKS`` (a package constant derived from the crossing
latency). The core therefore knows each launch to one core cycle (22 ticks), and the loop has to
average that noise. The last eight launch times are kept with a valid and a marked bit each. Eight
periods cover 285 us, more than the 164 us of lag that the lane buffers can absorb.

Each readout chip stamps the pulse and returns a marker holding its stamp ``s``. The marker is corrected
like a hit (``c``), before the loop updates.

Acquisition
-----------

A marker cannot be paired by time before the offset is known, because the chip's counter can read
anything (5 s, for example). Acquisition therefore marks one launch in time rather than leaving pulses
out. While any enabled lane is in ``ACQ0``, the sync generator marks a launch by delaying it by 16
``clk_rd`` cycles (320 ns, 819 ticks). At most one launch in eight periods is marked, and every pulse is
still sent. An acquiring lane pairs its stretched interval with the most recent marked launch, so the
marker of a mark must arrive before the next mark is launched, which the eight periods (285 us) allow for
every lag that the lane buffers hold.

``rst_n`` and a core reset restart the time base and the sync schedule, and the first mark after them
waits eight periods, as if the reset were a mark. A chip that lags still delivers markers of launches
from before the reset, and one of them can be the stretched marker of an old mark, which must not be
paired with a new one. With the wait, every marker owed from before the reset has arrived before a new
mark exists.

* In ``ACQ0`` the lane remembers the previous marker stamp and forms ``d = s - s_prev - 91180``. When
  410 < d < 1229, the interval before this marker was stretched by the marked launch, so this marker
  belongs to the most recent marked launch ``Lm``. The lane sets ``O = Lm - s``, ``A = s``, ``R = 0``
  and goes to ``ACQ1``. With no marked launch in the history it stays in ``ACQ0``. The window is 819 +- 409 ticks, which tolerates 4,500 ppm of rate error.
* In ``ACQ1`` the next marker ``s2`` belongs to the launch after ``Lm`` (``L1``). The lane sets
  ``R = sat24(((L1 - Lm) - (s2 - A)) * 47104)``, ``O = L1 - s2``, ``A = s2`` and goes to ``LOCKED``.
  47,104 is 2\ :sup:`32` / 91,180, the rate that adds one tick over one period.

A lane locks within ten periods (356 us) after it enters ``ACQ0``, plus its own lag, and after ``rst_n``
or a core reset the first hit follows at least nine periods (321 us) later. Its hits are dropped and
counted until then. The rate from ``ACQ1`` is quantized to one tick per period (11 ppm) and carries
the launch quantization, and the loop removes both.

Locked update
-------------

A marker of a locked lane with stamp ``s`` and corrected time ``c`` is paired with the valid launch
``L`` nearest to ``c`` (a serial search over the eight entries, one per cycle, with a tie going to the
newer entry). Each lane holds one marker waiting for the update engine, which serves the lowest lane
first. A marker that arrives while its lane's previous marker still waits replaces it, and the replaced
marker is counted as unmatched. When no launch lies less than half a period (45,590 ticks) from
``c``, the marker is counted as unmatched and dropped. Otherwise the residual is

.. math::

   e = (c - L) + (acc \gg edge\_shift)

where ``acc`` is the lane's edge accumulator, which is cleared here. ``e`` is saturated to 16 bits into
``last_residual``. When ``|e|`` exceeds ``residual_limit`` the marker is counted as rejected and the
estimates stay as they are. Otherwise, with every product and sum exact and one saturation at the end:

* ``dO = -(e >>> kp_shift)`` and ``R' = R - (e << ki_shift)``.
* ``A' = s``.
* When ``dO >= 0``, ``O' = (c - s) + dO``.
* When ``dO < 0``, ``O' = c - s`` and ``R'`` decreases further by ``min(-dO, 255) * 47104``.
* ``R'`` is saturated to 24 bits.

``c - s`` is the offset that the old estimates give at the new anchor, so the new line starts where the
old one ended plus the step ``dO``. A negative step is never applied to the offset. It becomes a rate
change that takes the step over the next period, up to 255 ticks, so the corrected time of one chip
never runs backward. Hits of a chip stamped just before and just after a marker therefore keep their
order across an update.

The engine counts, for each locked lane, the markers in a row that it finds unmatched or rejected. An
accepted update clears the count, and a marker replaced while it waited does not step it. When the count
reaches 4 (``LOST_MARKERS``), the lane has lost its pairing and is handled as a stale lane. The loop
returns it to ``ACQ0``, its stale bit in ALARM is set, and if it takes part in the merge it leaves and is
flushed. It rejoins once it has locked again. One stray marker therefore changes nothing but its count,
while a chip whose counter steps or is reloaded, after which the lane's markers no longer pair, costs
the lane at most four of its markers (about 142 us plus its lag) before it acquires again on the right
time base. A counter step by a whole number of periods, within ``residual_limit``, pairs every later
marker with the wrong launch, and the count cannot see it, because a marker carries only its stamp.
Neither can it see a wrong lock by whole periods, which the first mark's wait after a reset prevents
(Acquisition). A TIMEBASE write is made by the chip itself, so it restarts every lane where it happens
(Time base writes).

Time base writes
----------------

A TIMEBASE write loads ``core_time`` in the core cycle after the register file takes the SPI write. In
that cycle every lane's loop returns to ``ACQ0``, the launch history loses its valid and marked bits,
every active lane leaves the merge, and ``last_sent`` is cleared. A lane that leaves drops and counts
what it holds, as in Lane states, but no stale bit is set. A hit that the merge picks in that cycle still
leaves, and its time is not kept. The output FIFO is not touched, so the hits that it holds leave on the
old time base.

A launch whose echo comes after the write is recorded on the new time base, and its recorded time is
right, because it is the echo's time less the echo latency. The mark count runs on, so marks stay one
mark spacing apart across the write, as in normal operation, and the marker of a launch marked before the
write finds no marked launch and is ignored. A lane that was acquiring across the write, or whose marker
of an old launch is still on its way, therefore locks only on launches of the new time base, within the
lock time of Acquisition after the write, plus its lag. The lanes join with no ``last_sent`` to pass, so the
first hit on the new time base may be earlier than the last one on the old, as after a core reset.

In the same cycle each edge unit empties its queue, its lookup and its pending write, and sweeps its
buffer as after a core reset (What each reset does). Edge hits that were corrected before the write
and reach a unit in that cycle or during the sweep are dropped and counted in EDGE_DROP. The sweep takes
256 cycles (2.2 us) and no lane locks again within it, so no edge hit of the new time base meets an entry
or a hit of the old one.

Edge residuals
--------------

On each internal edge the facing pixels of two chips see the same clusters. The chips sit as
0 1 over 2 3. Edge 0|1 pairs column 255 of chip 0 with column 0 of chip 1 at the same row, and edge 2|3 column 255
of chip 2 with column 0 of chip 3. Edge 0/2 pairs row 0 of chip 0 with row 255 of chip 2 at the same
column, and edge 1/3 row 0 of chip 1 with row 255 of chip 3. The position along an edge is the row on
edges 0|1 and 2|3 and the column on edges 0/2 and 1/3. Chips 0 and 3, and chips 1 and 2, do not pair. The
edge unit keeps the last hit at each of the 256 positions along its edge (valid, side, corrected time,
time over threshold). A new edge hit reads its position. When the entry is valid, from the other side and
at most ``edge_window`` from the new hit, the unit reports ``dt = t_new - t_old`` with the new hit's
lane. Then the new hit overwrites the entry. The new hit's lane adds ``+dt`` to its accumulator and the
other lane of the pair adds ``-dt``. The accumulators are 16-bit and saturating. A lane that is part of
two edges can get two additions in one cycle, and both are added before the one saturation. A lane that
is not locked holds its accumulator at zero.

Stability
---------

We take the state after each update as the offset error ``x`` at the anchor and the rate error ``u`` in
ticks per period. With ``Kp = 2^-kp_shift`` and ``Ki = 2^ki_shift * 91180 / 2^32``, an update with
``dO >= 0`` gives

.. math::

   e_{k+1} = x_k + u_k, \quad x_{k+1} = (1 - K_p)\,e_{k+1}, \quad u_{k+1} = u_k - K_i\,e_{k+1}

and the characteristic equation is

.. math::

   z^2 - (2 - K_p - K_i)\,z + (1 - K_p) = 0

At the default gains (``kp_shift`` 2, ``ki_shift`` 13) ``Kp`` is 0.25 and ``Ki`` is 0.1739, so

.. math::

   z^2 - 1.5761\,z + 0.75 = 0, \qquad z = 0.788 \pm 0.359j, \qquad |z| = 0.866

The loop is stable and underdamped. It turns by 24.5 degrees per period (a ringing period of 14.7
periods, 523 us), and the envelope falls by 1/e in 7 periods. The Jury conditions are ``Ki > 0``,
``Kp < 2`` and ``Ki < 4 - 2 Kp``. At ``kp_shift`` 2 that allows ``Ki`` up to 3.5, so ``ki_shift`` 17
is the largest stable setting and 18 and above are unstable.

An update with ``dO < 0`` keeps the whole residual in the offset and moves ``Kp e`` into the rate. Its
state matrix is ``[[1, 1], [-(Kp + Ki), 1 - (Kp + Ki)]]``, whose determinant is 1, so that branch alone
does not damp. The residual cannot keep one sign, because the rate term turns it, and every update with
a negative residual damps by ``1 - Kp``. In the reference model the combined loop follows a chip
counter that falls back by 300 ticks to within 8 ticks in 37 periods, one that jumps ahead by 300 ticks
in 43 periods, and a jump of 2,000 ticks either way in 51 periods. With the launch known to one core
cycle, a hit halfway between markers lies within about 30 ticks (12 ns) of its true time, with a
standard deviation of 9 ticks. Lower ``ki_shift`` values reduce that noise at the cost of a slower
loop.

Sorter
======

Each lane's sorter keeps ``SORT_DEPTH`` entries (4, see Size) in time order by insertion, with one comparison level
per cycle. It releases at most one word per cycle:

* When it is full and a word arrives, the earliest of the stored entries and the new word is released.
* Otherwise it releases its earliest entry when that entry is earlier than the newest corrected time
  it has seen less ``disorder_bound``.

A word earlier than the lane's last released time is dropped and counted as late, and from release 1.1
on it also sets the lane's late bit in ALARM, which raises ``flag_alarm``. A flush drops and counts the
contents. The lane's output is therefore in time order. A word displaced by less than
``disorder_bound`` and by fewer than ``SORT_DEPTH`` words is never late. The age rule is what lets a
quiet lane move. A lone marker leaves as soon as a word more than ``disorder_bound`` (4,096 ticks,
1.6 us) later has arrived, which for a lane with markers only is the next marker.

Lane buffers and merge
======================

The lane buffer has a one-entry holding register, a 512 x 64 SRAM FIFO and a head register for the
merge. The merge's read takes priority over the sorter's write, and the holding register keeps the
correction lane from stalling in that cycle. Markers are not stored. The horizon is the corrected time
of the last word that the sorter released to the lane buffer, stored or not. ``lane_empty`` is true
when the holding register, the SRAM FIFO, any read in flight and the head register are all empty. A
horizon counts only while its lane is empty.

Lane states
-----------

Each lane is ``OUT``, ``JOINING`` or ``JOINED``. An enabled lane that is locked goes from ``OUT`` to
``JOINING``. After a stale event it does so once it has locked again, whether or not its stale bit in
ALARM is still set. While ``JOINING``, hits that are not later than ``last_sent`` are dropped and
counted, and the first later one is stored and makes the lane ``JOINED``. With ``last_sent`` expired
the first hit joins at once. A lane that is disabled, loses lock or goes stale returns to ``OUT``,
drops and counts what it holds and forgets its horizon, and an ``OUT`` lane drops and counts whatever
reaches it. ``JOINING`` and ``JOINED`` lanes are both active.

Merge rule
----------

The head ``h`` of active lane ``i`` may be sent when, for every other active lane ``j``, either

* lane ``j`` holds a head and ``h`` is not later than it (a tie goes to the lower lane number), or
* lane ``j`` is empty and its horizon is valid and not earlier than ``h``.

A ``JOINING`` lane therefore holds the merge back until its own words have caught up, so a lane that
lags the others joins without losing its hits. The merge forms the winner's next buffer address in the
same cycle (each lane buffer keeps its next address ready) and sends at most one hit every 8 core
cycles. The sent hit's time becomes ``last_sent``.

Stale rule
----------

A stale lane goes ``OUT`` and is flushed, its bit in the ALARM register is set, and the tracking loop
restarts acquisition. A lane goes stale for one of three causes.

* Its horizon stops. Each active lane counts the period ticks since its horizon last advanced. The
  count is zero when the lane enters ``JOINING`` and is cleared by every advance, also by one in the
  cycle of a tick. The lane goes stale at the tick that brings the count to ``stale_limit + 2``, or to
  ``stale_limit + 3`` while its horizon has not advanced since it joined (``stale_limit`` is 1 to 3,
  and register values of 0 act as 1).
* It holds back a full lane. When a lane that takes part in the merge has a full lane buffer while the
  merge waits on an empty active lane whose horizon holds back the full lane's head, that lane goes stale
  at once.
* Its markers stop pairing (Locked update).

A lane whose horizon stops therefore goes stale between ``stale_limit + 1`` and ``stale_limit + 2``
periods after its last advance, 71 to 107 us at a limit of 1 and 142 to 178 us at 3. The count allows
two ticks more than the limit because of lanes whose chips send markers only. Such a lane advances its
horizon once a period, when each marker leaves its sorter on the arrival of the next. When the arrival
moves across a tick by a few microseconds, two ticks fall between two advances. The marker that locks the
lane does not enter the sorter, so the lane first advances when the second marker after its lock arrives,
two or three ticks after it joined. A lane whose chip keeps sending, hits or markers only, never goes
stale by its count at any limit, as long as ``disorder_bound`` stays below one period. A markers-only
lane's horizon trails its chip by up to two periods, so the full-buffer cause can take it out when another
chip lags it by more than the lane buffers hold less those two periods, 93 us with 512 words.

Rates and buffer depth
======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivation
     - value
   * - words per port
     - 50 MHz / 16 nibbles
     - 3.125 Mword/s
   * - words offered on four ports
     - 4 x 3.125
     - 12.5 Mword/s
   * - markers on four ports
     - 4 x 115 MHz / 4,096
     - 0.112 Mword/s
   * - hits offered on four full ports
     - 12.5 - 0.112
     - 12.39 Mhit/s
   * - merge and output rate
     - 115 MHz / 8 cycles
     - 14.375 Mhit/s
   * - headroom
     - 14.375 / 12.39
     - 16 %
   * - correction lane load
     - 12.5 / 115
     - 11 %
   * - lag held by one lane buffer at full rate
     - 512 / 3.125 Mword/s
     - 164 us
   * - longest wait behind a lane that stops, ``stale_limit`` 3
     - (1 + 3 + 2) x 35.62 us
     - 214 us
   * - launch history
     - 8 x 35.62 us
     - 285 us

Each output hit takes four 16-bit words at one word per ``out_clk`` period of two core cycles, which
is 8 core cycles per hit. A full port carries 12.5 million words a second, and the markers are among
them, so the ports can offer at most 12.39 Mhit/s. The requirement's 12.5 Mhit/s can therefore not be
offered on these ports, and the workload run reports both ``offered_mwords`` (12.5) and
``offered_mhits`` (12.39).

When one lane lags the others by a time ``T``, the merge can send the other lanes' hits only up to the
lagging lane's horizon, so each of them stores ``T`` times its own rate. At 3.125 Mword/s the 512
entries hold 164 us (the holding and head registers add two entries). A lane whose chip sends markers
only has a horizon one period behind, because each marker leaves its sorter only when the next one
arrives. When such a chip stops, the other lanes wait for that period plus at most ``stale_limit + 2``
periods, which is 6 x 35.62 = 214 us at a limit of 3. That is longer than the 164 us that a lane
buffer holds, and so is the wait behind any chip that stops while it lags. The full-buffer cause of the
Stale rule bounds the wait instead. As soon as one lane buffer is full while the merge waits on the
stopped lane, that lane goes stale, so a chip that stops loses only its own lane, and no hit of the other
lanes is lost.

The output FIFO holds 512 hits. After ``out_pause`` rises, at most two more hits are sent, because the
pause passes a two-flop synchronizer and the port stops only at hit boundaries.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - clock
     - source
     - frequency
     - drives
   * - ``clk_core``
     - ``clk_core`` pad
     - 115 MHz (8.695 ns)
     - core domain and the SRAMs, and every domain in test modes
   * - ``clk_rd``
     - ``clk_rd`` pad
     - 50 MHz (20 ns)
     - lane receivers, FIFO write sides, sync launch, flag outputs
   * - ``clk_spi``
     - ``spi_sclk`` pad
     - up to 10 MHz
     - SPI frame logic
   * - ``clk_out``
     - ``clk_core`` / 2
     - 57.5 MHz (17.39 ns)
     - generated by a toggle register and forwarded on ``out_clk``

The three input clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 30 36

   * - mode
     - test_mode
     - scan_en
     - clocks
     - timed
   * - func
     - 0
     - 0
     - all four
     - functional paths, BIST select off
   * - bist
     - 0
     - 0
     - all four
     - as func, with the BIST select on
   * - capture
     - 1
     - 0
     - ``clk_core`` at 25 MHz into every domain, ``clk_out`` at 12.5 MHz
     - functional paths in one clock, hold across domains
   * - shift
     - 1
     - 1
     - as capture
     - scan chains

In test mode two clock muxes behind the ``clock_mux`` wrapper feed the rd and spi trees from
``clk_core``. Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``clock_gate``, and ``scan_en`` on its
SCE input opens every gate. The three scan chains start at ``scan_in[2:0]`` and end at ``sync_out``,
``flag_lock`` and ``flag_alarm``, which a ``scan_out_mux`` switches over in test mode. The chains are
stitched in layout.

The tester clocks the chip at 25 MHz (40 ns) on the ``clk_core`` pad. It changes every input no earlier
than 10 ns (25 % of the period) after a rising edge and has it settled by 16 ns (40 %), and it strobes
every output 16 ns before the next rising edge. Changing inputs at the edge would leave them to race the
clock tree, whose insertion delay is about 2.5 ns at the slow corner, so the later input edge is part of
the test program rather than a margin.

Forwarded clock
---------------

``out_clk`` is a ``clk_core`` register that toggles every cycle and drives its pad like the data. The
data and ``out_valid`` registers load only in the core cycle in which ``out_clk`` falls, so the
receiver's rising edge comes half a word period (8.7 ns) after the data changes. The timer cannot see
that these registers load only on that phase, and by default it checks hold against the ``out_clk``
edge that rises at the same instant as a ``clk_core`` edge, which fails by about 1 ns on all 17
outputs. The constraints therefore carry a hold multicycle of one core cycle on the paths from
``clk_core`` to ``out_data`` and ``out_valid``, with that reason, and an assertion in ``out_port``
checks that these registers change only on the falling phase. Setup is checked at the next rising
``out_clk`` edge, half a word period after launch.

SPI timing
----------

The SPI target runs mode 0. It samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes
``spi_miso`` just after the rising edge on which the host samples the previous bit. The first bit is
driven when ``spi_cs_n`` falls. At 10 MHz and an output budget of 45 % (45 ns), a falling-edge launch
would leave 5 ns less 0.25 ns of uncertainty for the clock pad, a flop and a 16 mA pad into 5 pF, which
takes about 4.7 ns before any clock buffer. The rising-edge launch gives the full period less the budget
(54.75 ns), and the host's hold is met by the pad and flop delays.

Resets
======

``rst_n`` asserts every domain at once. Each domain releases through its own two-flop reset
synchronizer. Domain resets are self-clearing request bits in CTRL. The register file, the core side of
the SPI handshake, the reset controller and every counter are on ``rst_n`` alone, so a core reset
written over SPI needs no ``spi_sclk`` edge and cannot repeat itself.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - reset group
     - asserted by
     - released
   * - control
     - ``rst_n``
     - per-domain synchronizer
   * - core data path
     - ``rst_n``, core reset, BIST, and the core side of the crossings on a readout reset
     - synchronous, after the request is done
   * - rd data path (framing)
     - ``rst_n``, readout reset
     - synchronous in rd
   * - crossings (hit FIFOs and sync toggles, both sides)
     - ``rst_n``, core reset, readout reset
     - both sides together
   * - SPI frame logic
     - ``rst_n`` low or ``spi_cs_n`` high, asynchronously
     - ``spi_cs_n`` falling
   * - SPI handshake toggles and holding registers
     - ``rst_n`` only
     - with ``rst_n``

A crossing is reset on both sides together, because a reset of one side leaves a false fill level in a
FIFO or a false event in a toggle, which would send an extra sync pulse or repeat an SPI write. The
core asserts the crossing reset on both sides, waits until the rd side's reset level has come back
through a two-flop synchronizer, holds four more core cycles and releases both. After ``rst_n`` the
reset controller runs the same sequence before it releases the data paths.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n``
     - everything, registers to their reset values, ``core_time`` to 0
     - nothing
   * - core reset (CTRL bit 8)
     - correction, loops (all lanes to ``ACQ0``), sorters, lane buffers, merge, output FIFO and port,
       ``core_time``, the sync schedule and the launch history, both sides of the crossings. Held hits
       are lost
     - registers, counters, ALARM, the rd framing, SPI
   * - readout reset (CTRL bit 9)
     - lane receivers, both sides of the hit FIFOs and sync toggles. Up to four words per FIFO and a
       word in assembly are lost, and a sync pulse due during the reset is not sent
     - ``core_time``, the sync schedule, launch history, loop states and estimates, sorters, lane
       buffers, merge, output port (``out_clk`` keeps running)
   * - BIST start (CTRL bit 16)
     - as a core reset, before and again after the run, except the items kept
     - as a core reset, and also ``core_time``, the sync schedule and the launch history. The crossings
       are not reset (full FIFOs drop and count at the ports)
   * - ``spi_cs_n`` high
     - the SPI frame logic (a frame cut short does nothing)
     - the handshake, so no request is sent or repeated

A core reset and the BIST start wait for the output port's hit boundary (``at_boundary``) before the
data path reset asserts, so an output hit is never cut and ``out_clk`` never gives a short pulse.
``out_clk`` stops low while the core data path is in reset. After any reset that touches the sync
generator, echoes and markers are ignored until the first new sync request has been echoed. After every
core reset, after BIST and after a TIMEBASE write a sweep clears the 256 valid bits of each edge buffer,
and edge hits are not looked up while it runs.

In test mode every internal reset is ``rst_n`` alone. The domain reset bits, the reset synchronizers and
the chip-select reset are bypassed, so that a scan pattern cannot reset a chain in mid-shift. Each
bypass is a kit mux behind the ``reset_mux`` wrapper. Built from gates, the bypasses were folded by
synthesis into the reset logic, where a constant ``test_mode`` no longer cuts the raw ``rst_n`` input in
timing and crossing analysis.

No port accepts a transfer while the logic behind it is in reset. A word whose first nibble arrives while
the rd data path or the crossing is in reset is dropped and counted in DROP_RX (the count is on
``rst_n`` alone). DROP_RX leaves its reset two ``clk_rd`` edges after ``rst_n`` rises, so a word whose
first nibble comes before that is dropped without a count. The output port sends nothing in reset, and ``out_pause`` is ignored there. The SPI
port keeps working through core and readout resets, because the register file is not reset by them.

When each reset ends at its port
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - first transfer accepted
   * - ``hitN``
     - a word whose first nibble is sampled on the first ``clk_rd`` edge at which both the rd data path
       and the crossing's rd side are out of reset
   * - ``out_*``
     - ``out_clk`` toggles from the first core cycle after the release, and the first hit follows once a
       lane has locked and joined (at least nine sync periods after a core reset, 17 in release 3.0)
   * - ``spi_*``
     - a frame whose ``spi_cs_n`` falls after ``rst_n`` has risen. The core's control synchronizer
       releases two core cycles after ``rst_n``, long before the 40th ``spi_sclk`` edge completes a write
   * - ``sync_out``
     - the first sync request after the release of the crossing reset

Memories and BIST
=================

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 18 20

   * - role
     - macro
     - count
     - size (um)
     - access
   * - lane buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784 x 191
     - merge read before sorter write
   * - edge buffer
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4
     - 596 x 119
     - lookup read before pending write
   * - output bank
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784 x 119
     - port read before merge write

The ten macros take 1.07 mm\ :sup:`2`. Each sits behind ``sram_wrap``, which ties ``A_DLY`` to 1 and the
bit masks to all ones, brings the BIST port to ``mbist`` and refuses functional access in the cycle
before, during and after a change of ``bist_en`` (it delays ``bist_en`` by one cycle to the macro, as
the datasheet asks). Read data are valid in the cycle after the request.

``mbist`` runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) at speed on all ten
macros at once from one address counter, with the data bit replicated across the word and each macro
stopping at its own depth. That is 10 x 512 operations, about 5,200 core cycles or 45 us (to be measured).
The run passes only when all ten pass, and the fail mask names the failing macros. Starting BIST takes
every lane out of the merge, holds the core data path in reset and keeps ``out_valid`` low, and the data
path is reset again when BIST ends, so no functional content survives it.

BIST does not reset the crossings, so the receivers go on writing words into the hit FIFOs. While the data
path reset holds the correction lane, it takes no word from them. Its pick (the FIFO pop, stage 1's valid
and the round-robin pointer) stays off until the first cycle after the reset ends. The hit FIFOs fill
during a run, and a word that then finds its FIFO full is dropped and counted in DROP_RX. Every word is
therefore counted once, in DROP_RX or, once the lane is served again without a lock, in DROP_BAD or
DROP_WINDOW, except the words that were inside the correction lane when the reset asserted, which are lost
like any held word. DROP_RX wraps at 256, which a run of release 3.0 at the full offered rate passes.

Floorplan
=========

Die and core
------------

The standard cells take about 1.05 mm\ :sup:`2` with scan flops (the planned size, see Size) and the
macros 1.07 mm\ :sup:`2`. At 53 % utilization, counted as cells and macros over the core area, the core
needs 2.12 / 0.53 = 4.00 mm\ :sup:`2`, which is a square core of 2.00 mm. The floorplan script sizes it
from the netlist, and in run r08 it made the core 2,001 x 2,003 um for 52.9 % with 55,971 cells.

The pads are 80 x 180 um and the corners 180 x 180 um. With 50 um on each side for the core ring and
its straps, each side of the pad ring spans 2,003 + 2 x 50 = 2,103 um, rounded up to 2,104 um. The
longest side (east) holds 23 pads, 1,840 um, so the core sets the die rather than the pads. The corners
and the 140 um of bond pads and seal-ring space on each side give a die of 2,104 + 2 x 320 = 2,744 um
square.

Macro rows
----------

Two lane buffers with an 80 um channel between them take 1,649 um, and 1,729 um with halos at both ends,
so a 2.00 mm core holds such a row with about 270 um to spare. The outer macros abut the west and east
core edges, so that all the free width lies in one column between them. Over a macro only Metal5 carries
signals, and Metal5 runs east to west. A north or south pad therefore needs a path to its logic that
crosses no macro, while a west or east pad can reach over a macro on Metal5.

::

                    north pads: hit2, hit3, VDD, VSS
       +-----------------------------------------------------------+
       | rx2 rx3 and rx0 rx1, FIFO write sides, no macro           |
       | EB01 (R0)      |                      |      EB13 (R0)     |
       |   edge units   |  correction lane,    |   edge units       |
       | EB02 (MX)      |  tracking loops      |      EB23 (MX)     |
   W   | LB0 (R0)                 trunk                 LB1 (R0)    |  E
       |======== sorters, lane buffer control, merge ===============|
       | LB2 (MX)                                       LB3 (MX)    |
       | OB0 (R0)        output FIFO control, output port  OB1 (R0) |
       | SPI target, MBIST, sync, reset and test logic, no macro    |
       +-----------------------------------------------------------+
        clk_core        south pads: reset, test, SPI, sync, flags

Macro pairs face one channel each, an R0 macro above with its pins down and an MX macro below with its
pins up. No macro is rotated. The lane buffers face the channel that holds the four buffer controllers
and the merge, which was meant to give the four head paths about the same length (Read paths shows what
the placement made of it). The edge buffers face their edge units, and the output banks face the output
logic. Macros keep a 40 um halo and either abut the core edge or leave a channel of at least 80 um. The
rows that touch the north and south core edges hold no macro.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - row
     - width used
     - free between the columns
   * - edge buffers (596 um)
     - 2 x 596 = 1,193 um
     - 808 um for the correction lane and loops
   * - lane buffers (784 um)
     - 2 x 784 = 1,569 um
     - 431 um, 351 um inside the halos, for the trunk
   * - output banks (784 um)
     - 2 x 784 = 1,569 um
     - 431 um

Stacked from north to south, about 200 um of receiver rows, the edge buffer pair with its 80 um channel
(318 um), an 80 um gap, the lane buffer pair with the merge channel (about 540 um), an 80 um gap, the
output banks (119 um) and about 200 um of control rows come to about 1,540 um, so the rest of the
2,003 um height goes to the channels. The receivers, the output registers and the SPI target sit within
200 um of their pads. The floorplan script finds macros and pads by query and places them from these
rules. The first placement run confirms the rows.

Read paths
----------

The rows are there to keep the SRAM read paths short. A lane buffer's read data go to its head register
(``head_word_q`` in ``lane_buf``), which feeds the merge's compare directly, and an output bank's read
data go to the output FIFO's show-ahead register (``out_word_q`` in ``out_fifo``), from which the output
port loads its pad registers. These paths start late in the cycle, because at the slow corner a
512 x 64 SRAM takes 6.8 ns of the 8.695 ns core period from its clock to its read data, and a 256 x 64
bank takes 5.5 ns.

The table gives, for each SRAM, the bit with the least setup slack of its 64 in func mode at the slow
corner, and the range of routed length over all 64 bits. The routed length adds up the routed wire of
every net on the path, and the cells are those between the SRAM pin and the register. Positions are x and
y in um from the lower-left corner of the die. For the SRAM and the register they give the lower-left
corner of the placed cell, and for the pin the centre of its shape. LB0 to LB3 are the lane buffers'
SRAMs and OB0 and OB1 the output banks, as in the figure above. The figures are those of the release
layout of run r11, which is byte for byte the layout of r10. ``make data-paths`` writes the table into
``build/data_paths/table.rst``, with ``flow/data_paths.tcl`` timing every bit with the router's timer on
sign-off's slow-corner parasitics of r10 (those of r11 differ only in their date) and
``flow/data_paths.py`` picking the rows.

.. list-table::
   :header-rows: 1
   :widths: 9 14 24 8 9 6 8 11 11

   * - path
     - start (SRAM pin at x, y)
     - end register
     - routed length (um)
     - all 64 bits (um)
     - cells
     - setup slack (ns)
     - SRAM at x, y (um)
     - register at x, y (um)
   * - lane 0 head
     - LB0 ``A_DOUT[1]`` (394, 1418)
     - ``u_core.g_lane_order[0].u_lane_buf.head_word_q[1]``
     - 397
     - 91 to 397
     - 3
     - +0.713
     - 372, 1418 R0
     - 709, 1368
   * - lane 1 head
     - LB1 ``A_DOUT[56]`` (2282, 1418)
     - ``u_core.g_lane_order[1].u_lane_buf.head_word_q[56]``
     - 1,109
     - 165 to 1,454
     - 6
     - +0.542
     - 1587, 1418 R0
     - 1320, 1410
   * - lane 2 head
     - LB2 ``A_DOUT[8]`` (472, 1030)
     - ``u_core.g_lane_order[2].u_lane_buf.head_word_q[8]``
     - 488
     - 89 to 566
     - 3
     - +0.598
     - 372, 839 MX
     - 876, 1092
   * - lane 3 head
     - LB3 ``A_DOUT[25]`` (1879, 1030)
     - ``u_core.g_lane_order[3].u_lane_buf.head_word_q[25]``
     - 1,265
     - 156 to 1,400
     - 4
     - +0.227
     - 1587, 839 MX
     - 742, 1077
   * - bank 0 read
     - OB0 ``A_DOUT[11]`` (506, 639)
     - ``u_core.u_out_fifo.out_word_q[11]``
     - 1,563
     - 875 to 1,613
     - 3
     - +0.865
     - 372, 639 R0
     - 1896, 571
   * - bank 1 read
     - OB1 ``A_DOUT[61]`` (2339, 639)
     - ``u_core.u_out_fifo.out_word_q[61]``
     - 532
     - 98 to 603
     - 3
     - +1.392
     - 1587, 639 R0
     - 1956, 590

The placement serves lanes 0 and 2 and bank 1 well, with no bit routed over more than 603 um, but it
did not give the four head paths the same length. The merge was placed in the west half of the channel
in front of LB0 and LB2, so the heads of LB1 and LB3 sit between the macro columns and further west and
are reached over about 1 mm (up to 1,454 um), and the show-ahead register sits under OB1, so every bit
of bank 0 runs 0.9 to 1.6 mm across the chip. Every path meets setup, but the lane 3 head is tight,
and its bit 25 is the worst setup path of the chip in func (+0.227 ns here, +0.275 ns by sign-off's own
timer in Sizes and margins), while bank 0 keeps 0.87 ns because a 256-word bank reads 1.3 ns sooner
than a lane buffer.

Clock trunk
-----------

``clk_core`` enters at the south-west corner and has to reach the merge and the output port in the east.
Its trunk runs east along the south control rows and north through the gap between the macro columns
and the channels, never over a macro, because the macros block Metal1 to Metal4 and no buffer can sit on
them. The budget is 3.5 ns of insertion delay from the pad and 0.6 ns of skew. Skew is the spread of the
rising edge's arrival over every clock pin that ``clk_core`` drives in functional mode, the lockup
latches' ``GATE_N`` and the SRAM clock pins (``A_CLK``, ``A_BIST_CLK``) included. It must hold at the
slow, typical and fast corners, each with its own extracted parasitics, without derates, uncertainty or
reconvergence credit, which the timing checks apply on their own. The falling edge is left out, because
the clock pad alone delays it by about 0.6 ns at the slow corner, the same at every sink. In capture and
shift ``clk_core`` also drives the readout and SPI trees, and the hold checks of those modes cover their
balance with the core tree. Both figures are measured after the clock tree and every later stage.

Power grid
----------

The grid has Metal1 rails, Metal5 straps over the SRAMs to meet their Metal4 supply pins, and TopMetal1
and TopMetal2 straps fed from a core ring. The ring has a line of each net on each side, 10 um wide and
6 um outside the core, on TopMetal1 up the west and east sides and on TopMetal2 along the north and
south. Its two lines stand 5 um apart, since TopMetal2 asks 5 um beside a line wider than 5 um over a
run of more than 50 um (SG13G2 layout rules, TopMetal2, rule TM2.bR); both dies have the same ring.
There are ten core supply pads: five VDD and five VSS, two pairs on the north side, two on the south and
one on the east. The west side has none and is furthest
from a pad, so the strap pitch is set from a first IR run over the west half.

Static IR drop must stay within 2 % at 1.25 times the peak workload's power. Static drop is linear in
the current, so that is 2 / 1.25 = 1.6 % at the workload's own power, which is the limit the sign-off
check applies. The chip is one level, so it takes the whole budget.

Peak workload
-------------

Power and the static drop are judged on the activity of the testbench's ``workload`` run, counted from
``peak_start_ns`` to ``peak_end_ns``, two figures that the run prints. The sign-off configuration names
the run and this span. It lasts 330 us and starts one 8 us read interval after the bench has seen the
four lanes joined, when the output already runs at full rate. Over the span the chip works at its peak:

* Every readout chip sends a word in every 320 ns slot, which is 12.5 Mword/s over the four lanes with
  the markers. Every lane is joined, so each hit passes the sorter, the lane buffer and the merge.
* Every slot that a marker leaves free carries one half of an edge cluster. A chip lies on two edges
  and sends one word per slot, so no more cluster halves fit, and each edge unit looks up and writes one
  hit per slot on average. The two halves of a cluster have the same true time, so each pair falls
  inside ``edge_window`` (256 ticks at reset) and sends a residual to the loop. A wider window adds
  almost no coincidence, because a position on an edge comes round again after 164 us on average and the
  widest window is 4,095 ticks (1.6 us). The run fails when fewer than 98 % of the hits in the span lie
  on an edge. In run r12 all 4,092 did.
* ``out_pause`` stays low, and the output port sends 12.39 Mhit/s, 86 % of its 14.375 Mhit/s.

The rest of the run is not at the peak. Before the lanes join, hits are dropped or flushed before the
merge and nothing is sent, and the drain at the end sends markers only. Release run r11 counted the whole
run, with clusters on about 9 % of the hits, and read 55.6 mW.

On the span, run r12 measured 61.8 mW at the slow corner, 15.5 mW of it in the pads, and a static drop
of 0.383 % (4.14 mV) on VSS and 0.365 % (3.94 mV) on VDD. The drop check leaves the pads' own current
out, and the core draws less at the peak than with its lanes out of the merge. Up to release 2.0 a lane
that is out is flushed in every cycle, so its sorter's clock gate stays open. The four sorters and their clock buffers
take 8.1 mW while every lane is out and 0.7 mW at the peak. Run r12 also read the same run from 10 to
374 us, before the lanes join. There the core and the SRAMs took 51.6 mW, against 46.3 mW at the peak,
and the drop was 0.467 % (5.04 mV) on VDD and 0.460 % (4.97 mV) on VSS. This is the largest static drop
measured so far, and it is within the limit, although the check judges only the peak span.

Spare cells, fill
-----------------

Spare-cell groups take 2 % of the standard-cell area, with tied inputs, and every flop lies within 200 um
of one. Decap fills every row gap that can take one before detailed routing, and filler cells the rest.
Metal fill goes into the database before the final extraction, so timing is closed with fill.

Size
====

The chip has about 56,000 standard cells after synthesis, 65,000 after placement and 75,000 in the
routed layout, besides its 68 pads and ten SRAMs. This is the planned size, as measured in run r08. It
replaces the first estimate of 27,000 cells before scan, clock tree and repair and about 32,000 placed,
which came to about half the real size. The RTL was not changed to meet the estimate, apart from
``SORT_DEPTH`` (below).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - cells
     - run
   * - synthesized, flat
     - 55,971 (56,049 with pads and SRAMs)
     - r08
   * - placed, with scan flops and repair
     - 64,776
     - r08
   * - routed layout, fill and decap aside
     - 75,165
     - r08

Scan flops replace plain flops one for one, so the 8,805 cells that placement adds are buffers, tie
cells and timing repair. The routed layout adds the clock and reset trees, hold repair (856 delay
cells), the spare cells and 3,695 antenna diodes.

By unit
-------

The table below comes from a second synthesis of the same RTL with the same settings, in which every
module keeps its borders (``make synth-units``). Nothing is optimised across a border there, so its
57,516 standard cells are 2.8 % (1,545 cells) more than the flat netlist's 55,971, and each unit's
figure carries a share of that. The flops are the same 9,840 in both. The estimate's figures are those
of the first plan, at ``SORT_DEPTH`` 8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - unit
     - cells
     - flops
     - estimate
   * - receivers and hit FIFOs
     - 5,792
     - 1,552
     - 3,000
   * - correction lane and loops
     - 17,575
     - 2,396
     - 8,000
   * - edge units
     - 8,419
     - 1,776
     - 2,400
   * - sorters
     - 11,104
     - 1,500
     - 6,400 (3,200 at ``SORT_DEPTH`` 4)
   * - lane buffer control and merge
     - 5,584
     - 951
     - 2,700
   * - output FIFO and port
     - 750
     - 141
     - 800
   * - SPI target, registers, sync
     - 6,412
     - 1,322
     - 2,000
   * - memory BIST and wrappers
     - 1,321 and 10 SRAMs
     - 169
     - 2,000
   * - reset controller and clock muxes
     - 79
     - 27
     - not estimated
   * - pads and chip top
     - 480 and 68 pads
     - 6
     - not estimated
   * - total
     - 57,516
     - 9,840
     - about 27,000 (6,600 flops)

The cells include 3,949 buffers and ties. The chip top holds the scan-out muxes, the flag synchronizer
and 385 buffers on nets that run between units.

Where the estimate went wrong
-----------------------------

Two causes run through every unit. The kit has no flop with a load enable, so every register bit that
holds its value takes a load mux of one or two gates besides its flop, and most registers in this
design hold. The estimate also assumed about 6,600 flops where the design has 9,840, and the notes
below show where whole 64-bit words and 36-bit times are held. Keeping every register by name and
count, for the sign-off comparison with the RTL, costs a few percent more.

Receivers and hit FIFOs
   Each hit FIFO keeps its four 64-bit words in 256 flops. With a load mux on every bit and the four-way
   read mux, a FIFO comes to about 1,150 cells, 4.5 per stored bit. The receivers themselves take about
   260 cells each.

Correction lane and loops
   The correction lane (6,671 cells, 766 flops) carries the whole word through its six stages, 384
   flops for the word alone, beside the 36-bit times and the 24 x 24 multiply. The tracking loop (10,904
   cells, 1,630 flops) keeps six 36-bit times for each lane (offset, anchor, previous stamp, marked
   launch and the waiting marker's stamp and corrected time) besides its rate, residual and edge sum.
   That is 1,088 flops for the four lanes, and the shared engine reads and writes all of them through
   four-way muxes and shifts by ``kp_shift``, ``ki_shift`` and ``edge_shift`` at run time.

Edge units
   Each unit has about 2,100 cells and 444 flops. Its four-entry input queue of 55-bit records (side,
   position, time and time over threshold) takes 220 flops, the lookup and pending registers of the
   same width 110 more, and the check stage two 36-bit times. The estimate's 600 cells per unit would
   not hold the queue's flops.

Sorters
   A lane's sorter has about 2,770 cells at ``SORT_DEPTH`` 4. Every entry is a whole 64-bit word that
   loads from the new word or from either neighbour, so each stored bit has a four-way choice, and
   every entry has its own 36-bit comparison with the new word. Runs r01 and r03 put one entry at about
   490 cells and 65 flops per lane, against the estimate's 200 cells, so one step of ``SORT_DEPTH``
   moves the total by about 1,950 cells.

Lane buffer control and merge
   Each lane buffer's control (about 990 cells, 200 flops) keeps two 64-bit words in its holding and
   head registers and a 36-bit horizon, and makes two 36-bit comparisons. The merge (1,621 cells) orders the four
   lanes by six pairwise 36-bit comparisons, each with an equality test, and selects the winner's word.

SPI target, registers, sync
   The register file (4,351 cells, 739 flops) has fourteen 32-bit event counters and eight 16-bit ones,
   576 flops, which saturate, add several events in one cycle and clear on read. The sync generator
   (1,462 cells) keeps the eight 36-bit launch times in 288 flops.

The output FIFO and port came out as estimated. The memory BIST and the SRAM wrappers came out smaller,
because one address counter and one data bit serve all ten macros and a wrapper needs about 30 cells.

Limits and SORT_DEPTH
---------------------

The locked sign-off limits carry a planned size of 64,000 cells, twice the first estimate, as the
ceiling for synthesis. The sign-off size check allows a synthesized netlist of 1.5 times that, buffers
and ties aside. The corrected size stays under the 64,000 as well. Sign-off's own count of the
synthesized netlist was 56,025 cells in run r08, 12 % below it, which leaves room for about four steps
of ``SORT_DEPTH``. The limits file is locked, so its note of 32,000 planned cells stays as written, and
the corrected size needs no change to it.

``SORT_DEPTH`` was lowered from 8 to 4, the lowest value of its range of 4 to 16, after the first
synthesis (63,827 cells with 10,877 flops in run r01, 56,022 at 4 in run r03), while the estimate still
stood. The frozen RTL keeps 4. It sets the disorder that a lane tolerates, not the throughput. A word
may arrive behind at most three later words of its lane, and by less than ``disorder_bound``, without
being dropped as late.

Release 1.1
===========

Release 1.1 adds one function to release 1.0. A hit that a sorter drops as late used to show only in
that lane's DROP_ORDER counter, which a board reads seldom. It now also sets a sticky late bit of the
lane in ALARM (bits 7:4), which STATUS.alarm and ``flag_alarm`` follow as they follow the stale bits.
The register behaves as Spearmint-TSA interface specifies, and nothing else changes at the pins or in
the registers.

The change is made in metal only, on the release 1.0 layout, so that its base layers stay as they are.
In the RTL it is four flops and their next-state logic in ``reg_file``, and one more term in the next
state of ``alarm_core``. In the layout it takes 45 spare cells (4 flops, 19 NAND2, 9 NOR2, 7 inverters
and 6 muxes) and 94 changed nets, routed on Metal1 to Metal3. The RTL of release 1.0 stays in ``rtl/``,
and the change is a patch in ``eco/``, which the build applies to a copy, as the run record of the ECO
describes.

The four new flops are spare flops, which are on no scan chain. They are the chip's only flops off the
chains, so the chains keep 3,280 flops each and the scan test reaches all but these 4 of the 9,844
flops. The next-state logic of the late bits and the read path into ``reg_rdata`` are tested by scan
only as far as the chain flops around them observe and control them.

The release run r14 signed off release 1.1 with the figures of release 1.0 in the table below, but for
these: the tightest path that the ECO touched, the read of STATUS into ``reg_rdata[16]``, keeps +0.358 ns
of setup slack (it had +1.127 ns), the chip's worst stays the lane 3 head at +0.275 ns, 2.69 % of the
standard-cell area remains in spares after 45 were used, and 56,000 cells are synthesized from the
patched RTL. Run r13 gives the ECO's layout figures.

Release 1.2
===========

Release 1.2 is release 1.1 made again as a change that a mask shop takes as metal only, with the same
function, spares, gates and patches. Against release 1.0 it changes the masks of Metal1, Via1, Metal2,
Via2 and Metal3, and no other. Release 1.1 had also rerouted the old next state of ``alarm_core`` whole
and so taken its wire off Via3, Metal4, Via4 and Metal5. Release 1.2 keeps that wire and cuts the net
from the register's D pin at Via1 and Via2, so the old wire stays on the net as a stub and the new
loads join it by a branch on Metal2 and Metal3. The fill that the new wires displace is laid again on
Metal1 to Metal3 in the 20 um tiles around them. Run r16 gives the layers, the fill densities and the
timing of the change, and release run r17 its sign-off.

Compact die
===========

Release 2.0 is release 1.1's function, built from the patched RTL, in a die set by its pad ring, 2 um
over the smallest that the ring allows (Die from the pad ring). Every pad keeps its side and its order
from the pinout, and the timing, clock, spare-cell, antenna, fill, DRC and LVS targets are those of release 1.0.
Because the layout is new, scan replacement puts the four late-alarm flops on the chains, which then hold
all 9,844 flops. The floorplan script is ``flow/compact/plan.py``, the stages run as release 1.0's with the
settings of ``flow/compact/compact.mk``, and ``flow/compact/check_compact.py`` holds the placed chip to
the rules below.

Die from the pad ring
---------------------

The die is set by its fullest side. The I/O cells are 80 x 180 um and the corners 180 x 180 um (the I/O
library's LEF). Each pad's 70 x 70 um bond pad stands 70 um outside the pad row, and a further 70 um to
the die edge hold the seal ring, so the pad row starts 140 um in from the die edge, as in release 1.0.
Bond pads at the 80 um pitch of abutting pads are 10 um apart, which meets the kit's recommended pad
space (Pad.bR, 8.4 um). Their 70 um to the die edge keep them well clear of the seal ring (Pad.d, 7.5 um,
and Pad.dR, 25 um).

One rule needs more than the cells' own width. The kit's VDD and IOVDD pads break its contact spacing
rule (Cnt.b, 0.18 um) where they abut another pad, and its TopVia2 spacing rule (TV2.b, 1.06 um) where two
of them abut. This was found by running the kit's DRC deck on abutting pairs of every pad kind, in both
orders. Markers came only from joints next to a VDD or IOVDD pad. VSS, IOVSS and signal pads abutting one
another were clean, and so was every pad against a corner. No two VDD or IOVDD pads are neighbours in this
pinout, so TV2.b never applies, and the evidence asks for a 1 um filler (``sg13g2_Filler200``) only at the
joints of a VDD or IOVDD pad.

We put a filler at every joint of a supply pad, VSS and IOVSS included, as release 1.0 does. One joint of
a VDD pad gave markers in one run of the pair test and none in another, which we could not explain, so the
joints of VSS and IOVSS pads, which were clean in every run, keep a filler as margin. On the east side
that is two fillers more than the evidence needs (after VSS and after IOVSS), and 2 um of die.

.. list-table::
   :header-rows: 1
   :widths: 12 8 44 18

   * - side
     - pads
     - joints that touch a supply pad (* at a VDD or IOVDD pad)
     - length (um)
   * - east
     - 23
     - VDD-VSS *, VSS-``out_data[15]``, ``out_data[0]``-IOVDD *, IOVDD-IOVSS *, IOVSS-``out_pause``
     - 23 x 80 + 5 = 1,845
   * - south
     - 18
     - 6, at the two VDD and VSS pairs
     - 18 x 80 + 6 = 1,446
   * - north
     - 14
     - 5, at the two VDD and VSS pairs
     - 14 x 80 + 5 = 1,125
   * - west
     - 13
     - 2, at IOVSS and IOVDD
     - 13 x 80 + 2 = 1,042

The east side sets the die at 1,845 + 2 x 180 + 2 x 140 = 2,485 um square (6.175 mm\ :sup:`2`), 82 % of
the 7.530 mm\ :sup:`2` of releases 1.0 to 1.2. With fillers only where the evidence needs them the east
side would take 1,843 um and the die 2,483 um (6.165 mm\ :sup:`2`), so the built die carries 2 um of
margin for the pad joints and is not the smallest that the pad ring allows. The goal of the compact
configuration follows the die that is built. With 50 um for the core ring and its straps on each side,
the core may take 1,745 um. On the cells' grid of 0.48 um sites and 3.78 um rows that is
1,744.80 x 1,742.58 um (3.040 mm\ :sup:`2`). The standard cells of release 1.1's netlist take
1.050 mm\ :sup:`2` with scan flops and the macros 1.070 mm\ :sup:`2`, so the core starts at 69.7 %
utilization, counted as cells and macros over the core.

This departs from the specification's 53 % at RTL freeze (Size), which release 1.0 met. The compact die
is sized by its pad ring, not by its logic, and the core is what the ring leaves. At 53 % the same cells
and macros would need a core of 4.0 mm\ :sup:`2`, about 2,000 um on a side in a die of about 2,740 um,
release 1.0's size. The higher utilization is paid for in routing (Macro columns, Final layout), and
routing reaches 75.6 % with the trees, repair, spares, decap and diodes.

The east pads abut each other with their five fillers and fill the side from corner to corner. The west
and south pads are spread at an even pitch. On the north side the pads up to ``hit3_valid`` share the
990 um west of the east macro column, which reaches the north core edge, and the last VDD and VSS pair
stands over that column, whose straps need no way through it.

Macro columns
-------------

A signal crosses a macro only on Metal5, which runs east to west, because the macros block Metal1 to
Metal4. Two 784 um macros side by side would leave 176 um of the 1,745 um core for every wire that runs
north or south, so the six 784 um macros (the lane buffers and the output banks) stand in one column at
the east core edge, and the four 596 um edge buffers in one at the west core edge. The column between
them is 364 um wide from the north core edge to the south one.

The figure names the units where the first layout placed most of their flops.

::

                 north pads: hit2, VDD, VSS, hit3          VDD, VSS
       +-----------------------------------------------------------+
       | north strip: sorters 0, 1, edge unit 0 |  LB0 (R0)        |
       | EB0 (MX)  |                            |= lanes 0 and 1 ==|
       | EB1 (R0)  |  sorters                   |  LB1 (MX)        |
       |  receivers, hit FIFOs,    tracking        LB2 (R0)        |
   W   |  correction lane,         loop,        |= lanes 2, 3, ===|  E
       |  edge units 1, 2, 3       registers,   |  merge           |
       |                           SPI          |  LB3 (MX)        |
       | EB2 (MX)  |                            |  OB0 (R0)        |
       | EB3 (R0)  |                            |= output FIFO ====|
       |           |                            |  OB1 (MX)        |
       | south strip: tracking loop, sync generator, edge unit 3   |
       +-----------------------------------------------------------+
        clk_core        south pads: reset, test, SPI, sync, flags

A hit moves west to east: from the receivers at the west and north pads through the correction lane and
the sorters in the middle to the lane buffers, the merge and the output banks in the east column, and
out at the east pads. The east pads reach their registers over the column on Metal5. Each pair of lane
buffers faces one channel, an R0 macro above with its pins down and an MX macro below with its pins up,
so that both lanes' controllers and head registers sit under their SRAM pins. The output banks face the
output FIFO's channel at the south end of the column. The pairs stand back to back, two rows apart, and
that gap holds no cell.

The east column starts at the north core edge, with LB0's back against it. In a first floorplan a 130 um
strip above LB0 took part of lane 0's logic, whose wires to the channel below had to go round the SRAM,
through the pad ring's clearance at the east end or the middle column at the west end. Global route then
read 1,196 gcell edges over their adjusted capacity and the merge missed setup by 0.39 ns on such a wire.
The edge buffers, which feed only their edge units, stand back to back in pairs at the north and south
ends of the west column, so that each faces an open stretch of logic: EB1 and EB2 the middle of the core
near the correction lane and the loops, EB0 the north strip and EB3 the south strip. In the first
floorplan they faced channels of their own, and the units' wires went round the macro ends in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - band, north to south
     - east column
     - west column
   * - north strip, no macro
     - none, LB0 at the core edge
     - 130 um
   * - first pair
     - LB0 R0, channel 187 um, LB1 MX
     - EB0 MX, EB1 R0, back to back
   * - middle
     - LB2 R0, channel 187 um, LB3 MX
     - 955 um of logic
   * - last pair
     - OB0 R0, channel 184 um, OB1 MX
     - EB2 MX, EB3 R0, back to back
   * - south strip, no macro
     - 160 um
     - 162 um

Rows end 40 um from a macro's long edges and 10 um from its ends. The pins need the 40 um on their edge
to escape, and the ends have no pins. The long edges without pins face the core edge or a back-to-back
gap, except the back of OB1, where the south strip loses 30 um of rows. A channel is therefore at least
120 um, with 40 um of cells, and the east column's channels share what the column leaves, about 185 um.
The strips along the north and south core edges keep every north and south signal pad in front of
logic.

Clock trunk
-----------

``clk_core`` enters at the south-west corner, as in release 1.0, and the tree keeps release 1.0's
settings. The middle column and the open middle of the west column give the trunk a way to the centre of
the core that crosses no macro. In the final layout (c9) the tree builder put the root buffer at the
south-west core corner (373, 370 um), and the trunk runs north-east through the open stretch of the west
column between EB2 and EB1 (648, 828 um and 886, 1,149 um), from where the tree spreads to both columns.
No clock net has wire over an SRAM beyond its pins. The insertion delay is 2.090 ns at the slow corner
(Final layout), against release 1.1's 2.33 ns in a larger core.

Power grid
----------

The grid has release 1.0's core ring, Metal1 rails, TopMetal2 straps (4 um at a 75.6 um pitch) and
Metal5 straps over the SRAMs, but the TopMetal1 straps go at twice the pitch (4 um at 151.2 um). Each
TopMetal1 strap meets every rail with a via stack, which closes the strap's width to vertical wires on
Metal2 and Metal4. At 75.6 um the straps of both nets took about 10 % of those layers, and the wider
pitch gives half of that back, where the compact core needs it most. TopMetal2 blocks no signal layer
and keeps its pitch.

The drop in a mesh fed from its edges depends on the total current and on the mesh's sheet resistance,
not on the size of the core, so the compact core at release 1.0's pitch would drop about as much as
release 1.0, 0.383 % at 61.8 mW (Peak workload). Halving the TopMetal1 straps at most doubles the
mesh's share of it, which gives at most 0.77 %, within the 1.6 % limit. The rails add little. The
standard cells draw about 43 mA at the slow corner, and the SRAMs take their current from their own pins
on the Metal5 straps, not from the rails. The 461 rows of the compact core hold 420,157 um of row, so a
row draws 0.102 uA per um. Two rows share each rail, so a VDD rail carries 0.205 uA per um. A Metal1
rail of 0.44 um has 0.31 ohm per um, and the farthest point of a rail is 75.6 um from a TopMetal1 strap
of its net, so a rail drops 0.205 uA x 0.31 ohm x 75.6\ :sup:`2` / 2 = 0.18 mV, which is 2.5 % of the
drop that sign-off measures. The sign-off IR check of the final layout (c9, release runs r20 and r22) measured
0.68 % (7.33 mV) on VDD and 0.59 % (6.37 mV) on VSS at the peak workload's 61.6 mW, both in the middle
of the core, at (1,307, 858) um beside the east column on VDD and at (1,071, 1,209) um on VSS, where the
way to every supply pad is longest.

Fill
----

The kit's global density rules count the whole die. The I/O cells hold about 69 % Activ and almost no
GatPoly, and their ring takes 45 % of the compact die against 41 % of the larger one, while the denser
core leaves less room for fill tiles and decap. With release 1.0's fill the first layout read 13.33 %
GatPoly (GFil.g asks 15 %) and 33.51 % Metal2 (M2.j asks 35 %), and one 800 um window of the logic
west of the middle column held 20 % Metal4 (M4Fil.h asks 25 %). Release 1.0 itself passed with
15.92 % and 35.45 %.

The compact die therefore has fill settings of its own. Its front-end fill tile keeps release 1.0's
9.8 x 4.5 um pitch but trades Activ for GatPoly (Activ 2.8 x 3.4 um, GatPoly 4.8 x 3.7 um, 1.1 um
apart and 0.8 um between rows, the kit's AFil.c and GFil.c), which the Activ in the I/O cells allows.
Metal2 takes fill shapes down to 1 x 1 um at 0.45 um from other metal, and Metal4 takes 2 x 1 um shapes
besides the 5 x 2 um ones, so that fill finds room between the vertical wires of the dense middle of the
core. Narrower Metal2 shapes would break the kit's least fill width (M2Fil.a1, 1 um).

That left Metal2 short, because the router never fills the I/O fillers and corners. Their LEF views block
Metal2 over the whole cell, but their layouts hold none, and together they cover 0.479 mm\ :sup:`2`, 7.8 %
of the die. The GDS stage of the compact die therefore adds 5 x 2 um Metal2 fill on a 6 x 3.5 um pitch
over them (``flow/compact/ring_fill.py``), 1 um inside the cells, 0.5 um from other Metal2 and 8 um from
the bond pads, as the router's fill keeps in the rest of the ring. In the final GDS (c9) this gives the
die 37.36 % Metal2, of which 3.32 points are the ring fill.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - layer, rule
     - target
     - release 1.0's fill, first layout (c3)
     - final layout (c9)
   * - GatPoly, GFil.g
     - 15 %
     - 13.33 %
     - 15.61 %
   * - Activ, global
     - 35 %
     - 37.29 %
     - 35.79 %
   * - Metal2, M2.j
     - 35 %
     - 33.51 %
     - 37.36 %
   * - Metal4, least 800 um window
     - 25 %
     - 20.19 %
     - 26.30 %

The c3 figures are those of run r18 (the DRC deck's for GatPoly and Metal2). The c9 figures come from
``make compact-density`` on the GDS of run r21, which merges drawn and fill shapes over the die and steps
the 800 um windows by 100 um. The kit's density deck passed on c9 in the release runs.

Timing as sign-off reads it
---------------------------

The compact flow times, repairs and closes on what sign-off reads, so that a die with about 70 %
utilization spends no buffers on pessimism. Releases 1.0 to 1.2 read setup 0.04 to 0.54 ns worse than
sign-off. Run r15 traced that to the standard-cell Liberty (the kit's newer revision against the
platform's, which sign-off reads), 1.8 pF of pin shapes on each pad net that carries no wire, the metal
fill, which sign-off's extraction does not count, and about 0.08 fF a pin more from the router's
extractor. Run r19 found the last part to be the extractor itself: on the same DEF, the open extractor
that sign-off runs writes sign-off's parasitics exactly, and the router's 2.6 % more capacitance. The
compact flow therefore reads the platform's standard-cell Liberty and extracts with that extractor from
the layout's DEF (``EXTRACT_AS_SIGNOFF``). On sign-off's 20 worst endpoints of every mode it then reads
setup and hold within 0.014 ns of sign-off (run r19), and ``make compact-correlate`` holds it to 0.05 ns.
Neither extraction counts the metal fill, so the filled layout is also timed with the fill counted.
``make fill-timing`` extracts the final database with the router's own extractor, which reads the fill
shapes as neighbouring metal, scales it to sign-off's parasitic corners and times every mode at the slow
and fast corners, one corner in each session, with the constraints' uncertainty and 5 % derating. It fails
on any setup or hold miss, and ``make signoff`` runs it on all three layouts. On c9 (run r21) that reading
gives +0.245 ns setup and +0.089 ns hold, against sign-off's +0.414 and +0.091 ns. Of the 0.17 ns of
setup, 0.05 ns is the fill itself (the same extraction with the fill taken out reads +0.292 ns) and the
rest the router's extractor. The Metal2 fill of the pad ring lies in the GDS alone and is not counted,
but it lies over the I/O fillers and corners of the pad ring, outside the core.

On the gated die the fill costs more, up to 0.27 ns on a path, because some late paths drive long nets
(run r31). The ECO stage of releases 2.2 and 3.0 therefore judges and repairs its rounds on the router's
extraction with the fill counted, to 0.1 ns of setup, and then extracts the final database again as
sign-off does. Each routed repair round also sizes up the drivers of nets longer than 100 um on paths
short of the margin, a step that the resizer's own setup repair does not take on a routed layout, and
gives each SRAM input with more than 0.45 ns of slew, three quarters of its limit, a buffer beside the
pin (run r32). After its final extraction the ECO stage routes again every net whose pins the extracted
resistors do not join, although the router finds it whole, because sign-off's parasitics check fails such
a net (run r34).

Scan chain ends
---------------

Each scan output shares a functional pad (``sync_out``, ``flag_lock``, ``flag_alarm``) through a mux that
``test_mode`` switches. The compact die ends each chain on the register that drives its pad in function:
``sync_out``'s launch register and the last stages of the two flag synchronizers. In test mode with
``scan_en`` low the pad then shows the register that function shows, so leaving test mode makes no edge
on the pad. In the first compact layout chain 0 ended on a FIFO pointer synchronizer, which held
``sync_out`` high through the BIST run in test mode, so that the readout chips saw a rising edge where no
sync pulse was due and a fall 46.9 us later at the return to function, which the bench failed as a
pulse of that width (run r19).

The chains of the compact die hold 3,281, 3,281 and 3,282 flops, because the four late-alarm flops are on
them. In release run r20 the bench still read every chain's length from release 1.0's chain file (3,280
a chain), so the test-mode run failed on this netlist, and no stitching of 9,844 flops on three chains
could have passed it. The test-mode run now reads the chain file that its plusargs name. The compact die's
design description names ``tb/scan_chains_compact.txt``, which ``make compact-scan-chain-data`` writes
from the final netlist and ``make compact-check-scan-chain-data`` holds to it, and releases 1.0 and 1.2
name ``tb/scan_chains.txt``. A run that names no file, or one that can't be read, fails. ``make
chain-file-probe`` runs the test-mode run on both final netlists with both files: each passes with its
own and fails on the chain lengths with the other (run r21). In release run r22 the test-mode run passed
on the compact synthesized and final netlists from all four starts, and release 2.0 was signed off.

Final layout
------------

The layout was built in nine runs of the compact flow. Runs c1 to c3 judged floorplans at global route
(Macro columns), and c3 went on to GDS; c4 to c7 changed only the fill (Fill). Run c8 took the first
timing settings and c9, the final layout, sign-off's extraction and the chain ends (Timing as sign-off
reads it, Scan chain ends), from the same floorplan, grid and fill. The flow goes from the netlist to
GDS in a few minutes on eight threads. The figures are those of the release run r22, which rebuilt c9
byte for byte from a clean clone, as r20 had, unless a row names run r21; timing and the electrical
limits are sign-off's, in every mode at the slow, typical and fast corners. The clock figures come from the project's clock report and the
spare cells from its spare-cell check.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - target
     - final layout (c9, release run r22)
   * - die
     - 6.175 mm\ :sup:`2` (2,485 um square)
     - 2,485 x 2,485 um, core 1,744.80 x 1,742.58 um
   * - utilization, cells and macros over the core
     - 53 % at RTL freeze (Size); the compact die departs from it (Die from the pad ring)
     - 69.7 % at synthesis (55,946 cells), 75.6 % after routing (74,671 cells with trees, repair, spares,
       decap and diodes)
   * - global route before repair
     - no overflow
     - none. Demand is 562,439 tracks against 4,780,927 of raw capacity (11.8 %) and 2,799,148 after the
       layer adjustments (20.1 %), Metal2 the fullest at 33.8 % of its adjusted capacity. 60 gcell edges
       exceed their adjusted capacity by 80 tracks, all within their raw capacity, and the tightest area
       holds 103 % of what detailed routing can fill (``make compact-groute`` on c9's tree database,
       run r21). The routing stage's own first route read 69 edges by 91 tracks
   * - setup and hold slack
     - not negative
     - +0.414 ns setup (func and bist, slow corner), +0.091 ns hold (capture and shift, fast corner);
       the flow reads both within 0.014 ns. With the fill counted, +0.245 ns setup and +0.089 ns hold
       (``make fill-timing``, Timing as sign-off reads it)
   * - SRAM read paths
     - short
     - lane heads routed 194 to 397 um with +0.646 to +0.880 ns, bank reads 747 and 774 um with
       +0.991 and +1.201 ns, edge buffers +1.187 ns or more (``make data-paths`` with the compact settings
       on the final stage's slow parasitics, which are sign-off's, run r21)
   * - clock insertion delay and skew
     - 3.5 ns and 0.6 ns
     - 2.090 / 0.318 ns slow, 1.320 / 0.204 ns typical, 0.901 / 0.151 ns fast
   * - spare cells
     - 2 % of the standard-cell area, every flop within 200 um
     - 2.54 % in 44 groups, farthest flop 174 um
   * - scan chains
     - every flop
     - 3,281, 3,281 and 3,282 flops, 9,844 in all, each ending on the register behind its shared output.
       A shift of random bits through the final netlist's chains passes, and so does the bench's
       test-mode run with the compact chain file (Scan chain ends)
   * - static IR drop at the peak workload
     - 1.6 % per rail
     - 0.68 % (7.33 mV) on VDD and 0.59 % on VSS at 61.6 mW, slow corner, pads' own current left out
   * - memory BIST and workload in the final netlist
     - all ten memories, 12.5 Mwords/s with no hit lost
     - 10 memories pass; 0 hits lost or misordered
   * - antennas, LVS, layout checks
     - clean
     - r22's antenna, placement, grid, macros, routing and LVS checks pass, and its bench, equivalence,
       crossings and electrical checks
   * - DRC
     - clean
     - 0 markers in r22 (591 rules and the density deck). With the kit's extra rules, which sign-off leaves
       out of a release of this size, all 863 rules gave 0 markers on c9 (run r21, 43 minutes)

The lane heads are now short, because each lane's head register sits under its own SRAM's pins in the
channel that the pair faces. Placement drew much of edge units 0 and 3 towards the middle of the core, so
part of the wires of EB0 and EB3 run there from the strips. A 256 x 48 SRAM reads sooner than a lane
buffer. On c9 each edge buffer's read bits keep +1.187 ns or more (EB3 the least), at 44 to 163 um from
the SRAM pin to the first cell; the worst of each ends on the BIST comparator, which is timed in every
mode (``make compact-data-paths``, run r21).

The output port's registers stand in one column at the east edge of the east macro column's logic, x
2,051 to 2,097 um. Eight of the east output pads face a macro, 180 to 210 um from the nearest row, so
their registers sit in the nearest rows of the channels and strips. Eleven of the seventeen registers are
63 to 143 um from their pad cells (register centre to pad cell, x plus y). The six that
serve pads facing a lane buffer or an output bank are further: ``out_data[4]`` 277 um, ``out_data[9]``
251 um, ``out_data[5]`` 249 um, ``out_data[10]`` 188 um, ``out_data[3]`` 170 um and ``out_data[8]``
155 um. The pad's own delay (about 3.4 ns at the slow corner) hides the extra wire. Against the fall of
``out_clk`` at its pad, which leaves on the same core edge, the latest arrivals of ``out_data`` and
``out_valid`` spread as below (``make compact-output-skew``, run r21, func mode, each corner alone). The
board budget of 7.5 ns before and 1.0 ns after the receiving edge is met with the margins in Final
layout.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``out_clk`` at its pad, rise / fall (ns)
     - data less ``out_clk`` fall (ns)
     - spread (ns)
   * - slow
     - 6.802 / 6.450
     - -0.221 to +0.074
     - 0.294
   * - typical
     - 4.154 / 3.743
     - -0.125 to +0.266
     - 0.391
   * - fast
     - 2.828 / 2.455
     - -0.071 to +0.312
     - 0.383

Release 2.1
===========

Release 2.1 is release 2.0, release 1.1's function in the 2,485 um compact die, with most of its
registers behind clock gates. The pinout, die, pad ring, macro places, power grid, spare-cell rule and
every target above stay as they are. Its own target is power: at most 50.0 mW on the peak workload at the
slow corner, as the sign-off power check reads it on the filled final netlist over the span of Peak
workload. Release 2.0 reads 61.6 mW there (runs r22 and r23).

Where the power goes
--------------------

The kit has no flop with a load enable, so a register that holds feeds its own output back through a
mux and still takes every clock edge. Run r23 split release 2.0's 61.6 mW by the power check's own
figures: 15.5 mW in the pads, 3.9 mW in the SRAMs, 11.7 mW in the clock tree's buffers and 28.8 mW in the
flops, with only 1.6 mW in the logic between them. A flop that holds costs 3.3 to 3.5 uW at the slow
corner, and a leaf buffer about 0.8 uW for each sink it drives. Most registers change in under 2 % of the
cycles: the tracking loop's state once per marker or residual, the sync generator's launch times once
per launch, the register file on an SPI write or a counter event, and an edge unit's queue entries once
per cluster half.

Gated groups
------------

Each group below has its own ``clock_gate`` (the kit's ``sg13g2_slgcp_1``), opened by ``scan_en``. The
enable is the group's load condition, taken from every branch of the register's ``always_ff``. Where it
is exactly that condition the load mux is gone and the register holds through its clock. The load rate
is each gate's rate on the peak span (run r24, from the gates' own clock activity), and the saving is the
unit's power in run r23 less that in run r24.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 27 10 18

   * - register group
     - gates
     - bits
     - enable
     - load rate
     - saving, unit and its leaves
   * - tracking loop: offset, anchor, rate, residual, previous stamp, marked launch, per lane
     - 24
     - 736
     - the update engine's write of that lane and field
     - 0.0002
     - 3.63 mW (unit)
   * - tracking loop: marker slot (stamp and corrected time), per lane
     - 4
     - 288
     - ``mk_valid`` for that lane
     - 0.0002
     -
   * - edge units: queue entries, one gate each
     - 16
     - 880
     - a push into that entry
     - 0.0068
     - 4.06 mW (unit)
   * - edge units: lookup and pending hit
     - 8
     - 440
     - queue not empty (lookup, mux kept); lookup valid (pending)
     - 0.027
     -
   * - register file: settings (LOOP, LIMITS, DISORDER, WINDOW, EDGE_WINDOW, TIMEBASE)
     - 6
     - 119
     - SPI write strobe of that address, or reset
     - 0.0000
     - 2.71 mW (unit)
   * - register file: drop, marker, sent and edge counters
     - 22
     - 576
     - the counter's event or its clear on read, or reset
     - 0 to 0.108
     -
   * - sync generator: launch times
     - 8
     - 288
     - the write of that slot on an accepted echo
     - 0.0000
     - 0.95 mW (unit)
   * - memory BIST: request, address, data, expected data and masks
     - 1
     - 41
     - ``busy | start``
     - 0.0000
     - 0.15 mW (unit)
   * - hit FIFO word slots (readout clock)
     - 16
     - 1,024
     - a write into that slot
     - 0.016
     - 0.64 mW (unit)
   * - sorters (release 2.0's gates)
     - 4
     - 1,492
     - a word in or out, a drop under flush, a change of flush, and two cycles after
     - 0.0815
     - 0.03 mW at the peak
   * - clock tree
     -
     -
     - leaf and upper levels behind closed gates
     -
     - 4.31 mW

The register file's enables include the reset, which changes nothing on the chip, because a gated flop's
reset pin acts without a clock. It is there for simulation, where a bench that starts with ``rst_n``
already low gives the flops no falling edge, so a closed gate would leave them unreset.

What stays on the free clock
----------------------------

The lane buffers' holding, head and horizon registers stay free. Release 2.0's worst path ends in them
(lane 2's ``horizon_q`` to ``horizon_adv_q``, +0.414 ns at sign-off, +0.245 ns with fill), and a gate
would launch or capture a 36-bit group 0.60 ns late. The correction lane's stages stay free as well.
Every stage register loads whenever the pipeline advances, which is every cycle, so the exact enable
never closes, and a gate on the stage's valid bit would change what the registers hold while the stage
is empty. Its stages' D pins also have only 0.51 to 1.01 ns in release 2.0's filled reading, less than the
0.96 ns a group of over 64 bits loses plus 0.05 ns. The edge sums of the tracking loop load on every
residual and clear on unlock, and stay free. So do ``reg_rdata`` (0.545 ns of slack, below its 0.65 ns),
the BIST sequencer and fail mask, the BIST byte compares (which load SRAM data every cycle), the update
engine's shared registers, an edge unit's check and residual registers, synchronizers, Gray pointers,
the clock and reset muxes, the output port and every group under 8 bits.

Enable timing and the tree
--------------------------

The gate's latch samples its enable while the clock is low, and the tree taps the gate ahead of its
flops by the gate's delay and its subtree's. At the slow corner that costs an enable about 0.32 ns for
8 bits, 0.60 ns for 36, 0.71 ns for 64 and 0.96 ns beyond, so a group was gated only where release 2.0's
filled slack at its D pins kept that loss plus 0.05 ns. The tracking loop's offset, anchor and rate share
one enable but take three gates, since one gate on 96 bits would cost the offset more than its 0.766 ns.
An edge unit's lookup register keeps its load mux and takes the queue's not-empty flag as its enable,
because the pop condition has only 0.378 ns on edge 3.

The tree is built through the gates and balanced to the flops behind them. The placer puts each gate
beside the flops it drives. The clock-gating check (``make gated-gate-check``) lists every gate's enable
slack, its flops, its tap and its latest leaf. The insertion delay and skew of every flop and SRAM clock
pin, gated or not, are held to the limits at three corners by the flow's clock report.

Scan
----

In shift ``scan_en`` opens every gate, so every chain shifts on every edge. In capture a gate follows its
functional enable, and a register behind a closed gate keeps its shifted value, which the test-mode run
and the scan shift simulation accept. The chains are stitched again for the new netlist, and its design
description names the layout's own chain file, ``tb/scan_chains_gated.txt``.

Sorter flush
------------

In release 2.0 a lane out of the merge is flushed in every cycle, so its sorter's gate never closes
(97 % open before the lanes join in run r23). Release 2.1 opens the gate on a change of ``flush``, keeps
it open while the sorter drops held words (each drop gives an ``evt_flushed`` pulse), and closes it two
cycles after the last, until a word, a release or another change of flush arrives. Under flush the
sorter's registers can change only on an insert, a release, a drop or the first flush cycle, and each of
these opens the gate in that cycle or the one before.

Function unchanged
------------------

Every gated group keeps release 2.0's next-state expression, with all its branches, as logic that only
an assertion reads. Two assertions on the free clock hold each register to it in every bench run: with
the gate closed the register must equal that next state, and with the gate open, where the mux is gone,
it must load exactly that state. Synthesis drops both. ``make gated-enable-probe`` opens the tracking
loop's marker slot on the engine's writes alone, the review's failing case, and the acquire run then
fails on the slot's assertion. A mutant that only holds a gate open changes power and nothing at the
pins, so it survives, and it is listed with that reason.

Release 2.2
===========

Release 2.2 is release 2.1 with its seven known errata mended (Known errata of releases 1.0 to 2.1). The
stale count, the lost pairing, the correction lane's pick in the data path reset, the full-buffer cause,
the first mark's wait after a reset and the restart of the lanes and the edge units at a TIMEBASE write
follow the rules above, and the pins, registers, clock gating,
die, pad ring, floorplan, macro places, power grid and targets are release 2.1's. The layout is new,
made by release 2.1's flow from release 2.2's RTL, with the routed repair taking the BIST mode to the
routed margin and release 3.0's ECO stage, which is judged with the fill counted (Timing as sign-off
reads it). Release 2.2 replaces release 2.1 on the
compact die, and release 3.0, which has release 1.0's die, pinout and pad ring, replaces release 1.2.

The changes to the function show only in cases that releases up to 2.1 get wrong, and in the lock time
after a reset. The first hit follows ``rst_n`` or a core reset by at least nine periods (321 us), where
release 2.1 took about two. In cost they are 21 flops (the stale counts grow to three bits, and a flag of
the first advance, a count of the markers in a row and a held pick are added) and about 230 cells at
synthesis.

Release 3.0
===========

Release 3.0 is release 2.2 with lane buffers of 1,024 hits instead of 512, so that one chip can lag the
others by 328 us at full rate instead of 164 us. The clock gating, the pinout, the register map, the edge
buffers, the output banks, ``SORT_DEPTH`` (4) and the targets stay as in release 2.2, and so does the
function, apart from the lock time (below). The larger macros do not fit the compact die, so release 3.0
goes back to release 1.0's die of 2,744 um with its pad ring. The lane depth, the length of the launch
history and the mark spacing are parameters of release 2.2's modules, with its values as their defaults,
and the deep chip top sets 1,024, 16 and 16. Only the modules whose logic differs stand apart for the deep
build, one whole module to a file in place of release 2.2's: the lane buffer with its two-cycle read, the
SRAM wrapper, the BIST sequencer, the core that passes the sizes on, and the chip top. The layout's figures
are given in the README with the run that made each, and the figures below are goals or estimates.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 36 18 18 8

   * - role
     - macro
     - size (um)
     - slow-corner read (ns)
     - count
   * - lane buffer
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 7.16 to 7.58
     - 4
   * - edge buffer
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 5.15 to 5.57, as before
     - 4
   * - output bank
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 5.04 to 5.46, as before
     - 2

The read times span the kit's slow-corner Liberty table from ``A_CLK`` to ``A_DOUT``, before the
constraints' 5 % derate. Release 2.1's 512 x 64 macro reads in 6.31 to 6.73 ns, so the deep macro is
0.85 ns slower, and 0.90 ns with the derate. The ten macros take 1.53 mm\ :sup:`2` instead of
1.07 mm\ :sup:`2`. The kit has every view of the 1024 x 64 macro (LEF, GDS, Liberty at three corners, CDL
and Verilog). The address widths, the fill counts, the BIST address and the length of March C- follow the
depth.

Two-cycle read
--------------

With the derate the deep macro's read data arrive 7.52 to 7.96 ns after its clock, of a period of
8.695 ns. In release 2.1 they reach two kinds of register in the next cycle: the head register
(``head_word_q``) through its load mux, and the BIST byte compares through an 8-bit XOR and OR tree. On
release 1.0's floorplan the worst of these paths, lane 3's head with its register 1,265 um of route from
the macro, kept +0.275 ns at sign-off (Sizes and margins), and 0.90 ns more would leave it at about
-0.63 ns. Even a register right at the macro pins, loading in every cycle, would keep only about +0.1 to
+0.3 ns for its wire and the fill. A path that is 90 % macro access cannot be closed by sizing, so the
lane buffers are read in two cycles.

The macro changes ``A_DOUT`` only on a read or a write-through (its datasheet and its Verilog model), and
``sram_wrap`` ties ``A_REN`` to the inverse of ``A_WEN``. A write is therefore never a write-through, and
a write or an idle cycle leaves the last read data on ``A_DOUT``. Two rules follow, for the function and
for BIST alike:

* A lane buffer is never read in the cycle after a read. A write in that cycle would leave the read data
  in place, but the RTL holds writes off in it as well.
* Every register that takes a lane buffer's read data (the head registers and the lane buffers' BIST
  compare registers) loads them on the second clock edge after the read.

The constraints then carry a multicycle of 2 cycles for setup and 1 for hold from the lane macros' clock
pins to those registers, in func and bist, with that reason written beside it. Assertions in the wrapper
and the lane buffer check that no read or write-through follows a read in the next cycle, that the head
register takes read data only on the second edge and that it never takes a bypass word while a read is in
flight. They are active in every bench run on the RTL. The bench may not reach inside the design and
synthesis drops assertions, so on the netlists the rules rest on the equivalence proofs of each netlist
with the RTL.

The lane buffer tracks a read in flight with two pending bits, one for each cycle of the read. The read
request (``do_read``), the bypass from the holding register, ``lane_empty`` and the flush count both bits,
so a word that is written or bypassed while a read is in flight never overtakes the word being read. This
is the normal state of a lane without lag. With one word in the SRAM, a pop starts its read, and a word
that reaches the holding register while that read is in flight must wait behind it rather than pass it by
the bypass. No register is added in the data path. Refilling the head takes 3 cycles from a pop instead
of 2, inside the 8 cycles of one merge slot, and the merge still picks the earliest head and forms the
winner's next read address in one cycle, because the read pointer is still a register.

The BIST compares a lane buffer's data on the second edge after its own registered read request, one cycle
later than the data of the other six memories, and its pipeline carries the compare latency of each
memory. The last element of March C- reads every address in a row, so the sequencer leaves an idle cycle
between two reads of a lane buffer there. The lane buffers are then tested at speed in the way that the
function uses them. That makes 11 cycles an address over 1,024 addresses, about 11,300 core cycles or
98 us (to be measured).

Launch history and acquisition
------------------------------

The launch history and the mark spacing of release 2.1 were sized against 164 us of lag, and both follow
the buffer.

The history keeps 16 launch times (570 us) instead of 8 (285 us). A locked lane pairs its marker with the
nearest valid launch, so the launch must still be in the history when a marker arrives 328 us after it.
The serial search takes 16 cycles a marker, far less than the 4,096 cycles in which four markers arrive.

At most one launch in 16 periods is marked, instead of one in 8 as in release 2.2. An acquiring lane pairs its stretched
interval with the most recent marked launch, so the marker of a mark must arrive before the next mark is
launched. With marks 8 periods (285 us) apart that fails for a chip lagging 300 us. It delivers the
marker of mark k after mark k+1 has been launched, takes an offset 8 periods (729,440 ticks) too large and
locks on it, because every later marker pairs just as well with the launch 8 periods after its own. Its
hits then leave 285 us out of place, and no alarm is raised. With marks 570 us apart, every lag up to
328 us delivers the marker first.

After ``rst_n`` or a core reset the first mark waits one mark spacing (Acquisition), here 16 periods
(570 us), which covers every marker that a chip lagging up to 328 us still owes from before the reset.
Across a TIMEBASE write the marks keep their spacing, which covers the owed markers in the same way.

A lane therefore locks within 18 periods (641 us) after it enters ``ACQ0``, plus its own lag, instead of
10 periods (356 us). After a core reset the first hit follows at least 17 periods (606 us) later. The reset
value of ``time_window`` (819 us) already covers the deeper lag.

Lag and a stopped chip
----------------------

When one chip lags the others by a time ``T``, each other lane buffer holds ``T`` times its rate (Rates
and buffer depth). At 3.125 Mword/s the 1,024 entries hold 328 us, and a lag of 300 us fills a buffer to
about 937 words.

When a chip that lags by ``T`` stops, the merge waits on its frozen horizon until the lane goes stale,
while the other lanes go on storing at full rate. By its count alone that takes up to
(1 + ``stale_limit`` + 2) periods, 214 us at ``stale_limit`` 3, so the deep buffers would absorb such a
stop only up to 328 - 214 = 114 us of lag. With chip 3 lagging 300 us, the other buffers have 87 words
free, which fill 28 us after chip 3 stops. The full-buffer cause of the Stale rule then takes lane 3 out at
once, so the stop costs only its own lane. At the full offered rate a lag of 300 us leaves 87 words free,
so that cause never arises while every chip keeps sending.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - lag that the lane buffers absorb at full rate
     - release 2.2 (512 words)
     - release 3.0 (1,024 words)
   * - while every chip keeps sending
     - 164 us
     - 328 us
   * - when the lagging chip may stop, by the stale count alone (``stale_limit`` 3)
     - none, the wait of 214 us exceeds 164 us
     - 328 - 214 = 114 us
   * - when the lagging chip may stop, with the full-buffer cause
     - 164 us, and a stop costs only the stopped lane
     - 328 us, and a stop costs only the stopped lane

Die and macro columns
---------------------

The die is release 1.0's, 2,744 um square (7,529,536 um\ :sup:`2` against the locked outline goal of
7,530,000 um\ :sup:`2`), with release 1.0's pinout, pad ring and core of 2,001 x 2,003 um. The macros
take release 1.0's slots (Macro rows): the edge buffer pairs in the north, the lane buffer pairs facing the
merge channel and the output banks in the south, every macro abutting the west or east core edge.

Each column stacks 2 x 118.78 + 2 x 336.46 + 118.78 um of macros and two gaps of 80 um, 1,189 um in all.
With the two channels and the north and south strips at their least height, the floorplan script's rule
asks for 1,709 um of the 2,003 um, so the core keeps its size. Each lane buffer is 145 um taller than
release 1.0's, and the strips and channels between the macro groups share about 290 um less. The first
placement therefore checks the density in the north strip, which holds the receivers and the FIFO write
sides, and in the merge channel. The clock trunk stays in the gap of about 350 um between the columns.
The insertion delay of 3.5 ns and the skew of 0.6 ns (Clock trunk) hold at every flop and SRAM clock pin,
gated or not, and we estimate about 2.6 ns and 0.4 ns at the slow corner. The power grid is release
1.0's, with its Metal5 straps over the taller macros.

Release 2.1's netlist has 0.98 mm\ :sup:`2` of cells at synthesis, so cells and macros take about
2.51 mm\ :sup:`2`, about 63 % of the 4.01 mm\ :sup:`2` core at synthesis, and we expect about 67 % after
routing. That departs from the 53 % of Size, as the compact die does. At 53 % the cells with their scan
flops (1.05 mm\ :sup:`2`) and the macros would need a core of 4.87 mm\ :sup:`2`, about 2,210 um on a side,
in a die of about 2.95 mm (8.7 mm\ :sup:`2`). That is above the locked outline goal and does not fit
release 1.0's package.

Power
-----

Release 3.0 keeps release 2.1's and 2.2's target of at most 50.0 mW on the peak workload at the slow corner, as the
sign-off power check reads it over the span of Peak workload. Release 2.1 reads 45.25 mW there (run r26).
The larger die lengthens the clock trunk, and the deep macro takes 68 pJ a read and 86 pJ a write against
the 512 x 64 macro's 56 and 66 pJ, so we estimate at most about 47.5 mW. The power check runs on the first
routed database, before the layout is finished.

Test
----

The bench reads the lane depth, the history length and the mark spacing from the design description of
its configuration, as it reads the chain file, and the lag and lock times of each run follow them. These
cases run on the deep build. The older configurations keep their own lag and lock times, and their runs
must still pass.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - case
     - stimulus
     - passes when
   * - lag
     - The lanes acquire at the usual small lag. Then one chip's delivery slows until it lags 300 us, and it
       holds that lag at the full offered rate for several periods.
     - No hit is lost, and one lane buffer has held at least 768 words (about 937 expected). On release
       2.2's RTL the same case must lose hits.
   * - lagging stop
     - After the lag case, the lagging chip stops.
     - No hit of the other lanes is lost, and the stopped lane goes stale with its alarm.
   * - lagging acquisition
     - One chip lags 300 us from the start.
     - The lane locks to the right launch, and its corrected times lie within the loop's tolerance of the
       true times. On release 2.2's RTL it must fail on those times.
   * - reset behind a lag
     - A core reset 100 us after a marked launch, with one chip lagging 300 us.
     - The lane locks to the right launch.

The lag case prints ``FIGURE lag_peak_words``, the most words that one lane buffer held, and ``FIGURE
lag_hits_lost``. The deep build's sign-off configuration (``spearmint-deep``) holds them as its own goals,
``bench_lag_peak_words`` at least 768 and ``bench_lag_hits_lost`` at most 0, beside ``power_mw`` at most
50.0. A buffer of 512 words cannot reach 768, so a passing run has used the depth that release 2.1 lacks.

The reference model takes the lane depth, the history length and the mark spacing as parameters whose
defaults are release 2.2's, and it can switch off the full-buffer cause and the first mark's wait to show
the faults of the older releases. Its tests repeat the cases of this section on the deep
values: 937 words at a lag of 300 us and a loss of hits at 512, the pairing 8 periods off at a mark spacing
of 8, the reset behind a lag, and the lagging chip that stops, which loses no hit of the other lanes with
the full-buffer rule and several hundred without it.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - name
   * - sign-off configuration
     - ``signoff/spearmint_deep.toml``, named ``spearmint-deep``, with the locked limits
   * - layout folder
     - ``build/deep/``
   * - chain file
     - ``tb/scan_chains_deep.txt``

Known errata of releases 1.0 to 2.1
===================================

Releases 1.0 to 2.1 differ from the rules above in seven places, which releases 2.2 and 3.0 mend. Their
RTL and layouts are frozen.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - releases 1.0 to 2.1
     - failing case
   * - stale count
     - A lane goes stale at the tick that brings its count to ``stale_limit``, between ``stale_limit - 1``
       and ``stale_limit`` periods after its last advance.
     - At ``stale_limit`` 1 every lane goes stale within three periods, however often it advances, and no
       hit leaves the chip. At 2 a lane whose chip sends markers only goes stale two ticks after it joins,
       before its first advance, and again after every lock.
   * - lost pairing
     - A locked lane whose markers are all unmatched or rejected stays locked and joined, because its
       markers still move its horizon.
     - A chip counter that steps by 2,500 ticks leaves the lane's hits about 1 us off the other lanes'
       time scale and merged out of order. A counter reloaded far ahead or a TIMEBASE write leaves the
       lanes with every hit dropped in DROP_WINDOW. No alarm is raised, until the host disables and
       enables the lane.
   * - BIST word count
     - During BIST the correction lane pops a word from a hit FIFO every cycle into its reset stage 1.
     - Words that reach the hit ports during a run are lost without a count, about 45 us of them.
   * - a stopped chip behind a lag (case D4 of the design review)
     - No full-buffer cause. The stale wait of up to 142 us at ``stale_limit`` 3 must fit beside the lag
       in the other buffers.
     - A chip that lags 105 us and stops costs the other lanes 276 hits, counted in DROP_RX.
   * - a wrong lock after a time-base reset behind a lagging chip (case D2)
     - The first launch after ``rst_n`` or a core reset is marked.
     - With chip 3 lagging 97 us and a core reset 42 to 56 us after a marked pulse, the stretched marker
       of the old mark is paired with the new one and lane 3 locks one or more periods off. Its markers
       are rejected, its hits misplaced, and no alarm is raised.
   * - TIMEBASE write
     - The write loads ``core_time`` only. The loops, the launch history and ``last_sent`` keep the old
       time base.
     - A write by one to three whole periods, within ``residual_limit``, leaves every lane locked on the
       old time base, its hits that many periods off, with no alarm. After a write that moves the time
       back, a lane that joins drops every hit until the new time passes ``last_sent`` or it expires.
   * - edge buffers at a TIMEBASE write
     - The edge buffers, queues and pending writes keep hits corrected on the old time base.
     - A facing hit after a write that moved the time back by about the time since the first hit pairs
       with it, although the two are far apart. Both lanes take a residual of up to ``edge_window``, so a
       small ``edge_shift`` and a wide window move their hits off the common time scale.

Sizes and margins
=================

The main sizes and margins of the design, as derived in the sections above, are set beside the
figures of the release run r11 (commit a20a432). Slack is the margin left after the setup and hold
uncertainty of the constraints (250 ps and 50 ps), which already stands between the timer and the
clock period.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - quantity
     - planned, and where it comes from
     - release run r11
   * - core clock
     - 8.695 ns (115 MHz), twice the output word rate. The flow closes routed setup with 50 ps in hand
       beyond the uncertainty.
     - setup slack +0.275 ns in func and bist at the slow corner, +1.058 ns at the fast corner
   * - hold
     - 50 ps of uncertainty, and 30 ps in hand in the routed repair, because the layout flow read hold
       up to 15 ps better than sign-off
     - hold slack +0.062 ns in capture and shift, +0.121 ns in func, both at the fast corner
   * - merge rate
     - 8 core cycles per hit, 14.375 Mhit/s against 12.39 Mhit/s offered, 16 % headroom (Rates and buffer
       depth)
     - 8.0 cycles per hit, 12.5 Mword/s offered with 0 hits lost and 0 misordered
   * - lane buffer lag
     - 512 words hold 164 us at full rate. Release 1.0 set them against a wait of at most 142 us behind a
       stopped lane; from release 2.2 the full-buffer cause of the Stale rule bounds that wait
     - not a run figure. The lag runs of the bench (``lag``, ``quiet``) pass
   * - hit inputs
     - 2.0 to 9.0 ns after ``clk_rd`` at its pin, of its 20 ns period
     - worst setup slack +4.688 ns, worst hold slack +1.257 ns (project's timer on the run's
       parasitics)
   * - output port
     - valid 7.5 ns before and held 1.0 ns after the rising edge of ``out_clk``
     - worst setup slack +1.027 ns, worst hold slack +5.738 ns (as above)
   * - clock insertion delay and skew
     - 3.5 ns and 0.6 ns (Clock trunk)
     - 2.328 / 0.273 ns slow, 1.469 / 0.170 ns typical, 0.988 / 0.121 ns fast
   * - core
     - cells and macros 2.12 mm2 at 53 % utilization, 4.00 mm2, a square of 2.00 mm (Die and core)
     - 2,001 x 2,003 um. Utilization 57.3 % by sign-off's count after routing, with the trees, repair,
       spares, decap and diodes
   * - die
     - core, 50 um of core ring on each side, pad row, bond pads and seal-ring space, 2,744 um square
     - 7.530 mm2, within the goal of 7.53 mm2
   * - cells
     - about 56,000 synthesized, 65,000 placed and 75,000 routed (Size)
     - 56,025 synthesized (sign-off's count), 74,470 in the routed layout
   * - static IR drop
     - 1.6 % at the workload's power, from 2 % at 1.25 times the peak (Power grid)
     - 0.383 % on VSS (4.14 mV) and 0.365 % on VDD at the peak workload, run r12 (Peak workload), and
       0.467 % on VDD with every lane out. Run r11 read 0.40 % over the whole workload run
   * - spare cells
     - 2 % of the standard-cell area, every flop within 200 um (Spare cells, fill)
     - 2.75 %, farthest flop 169 um
   * - power on the workload
     - not budgeted
     - 61.8 mW at the slow corner at the peak workload, run r12 (Peak workload). Run r11 read 55.6 mW over
       the whole workload run. Release 2.1 reads 45.2 mW against its
       target of 50.0 mW (run r26, Release 2.1)

Known hazards
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - hazard
     - plan
   * - The merge compares four 36-bit heads and forms the winner's next read address in one cycle.
     - Each lane buffer keeps its next address ready, so the cycle holds the compare, the select and the
       address mux only.
   * - Correction must take 6 cycles, which the loop's update timing assumes.
     - An assertion in the correction lane, estimates that change only between words, and a holding
       register in front of each lane buffer.
   * - The clock runs from the south-west corner past the SRAM rows.
     - Trunk in channels and the column gap, measured at every placement.
   * - The west side is far from the supply pads.
     - Strap pitch set from a first IR run.
   * - The east macros abut the east core edge, in front of the output pads.
     - Output registers sit where a channel reaches the east edge, and the first placement run checks the
       200 um rule.
   * - One quiet chip stops the merge.
     - Markers through the sorter, release by age, horizons of empty lanes, a stale count that allows a
       markers-only lane its late markers, and the full-buffer cause of the Stale rule.
   * - A locked lane whose chip counter steps or is reloaded.
     - Four markers in a row unmatched or rejected take the lane out as stale, and it acquires again.
   * - A TIMEBASE write while the lanes are locked, acquiring or joining.
     - Every lane restarts at the write, the launch history is emptied and ``last_sent`` is cleared (Time
       base writes).
   * - A marker paired with the wrong pulse.
     - Eight launches kept, a marked launch for acquisition, pairing by nearest launch after lock.
   * - A marker lost between ``ACQ0`` and ``ACQ1`` lets ``s2`` belong to the launch after ``L1``. The
       rate then saturates and the offset is one period off, which pairing by nearest launch cannot see.
     - ``ACQ1`` locks only when ``(L1 - Lm) - (s2 - A)`` lies within -256 to +255 ticks, the range over
       which the acquired rate is computed, and returns to ``ACQ0`` otherwise.
   * - The backward-step branch of the loop does not damp on its own.
     - Damping comes from the updates with negative residuals. The reference model checks settling for
       steps of both signs, and the acquire and edges runs check it in the RTL.
   * - ``ki_shift`` above 17 makes the loop unstable.
     - Documented with the register. The reset value is 13.
   * - A reset of one side of a crossing.
     - Both sides reset together, for FIFOs and toggles.
   * - Output hold checked on the wrong edge.
     - Hold multicycle with its reason, and an assertion.
   * - Times that wrap after 26.8 s.
     - Modular comparison everywhere, ``last_sent`` expiry, and the wrap run starting just before the wrap.
