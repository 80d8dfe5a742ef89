================================
Spearmint-TSA integration notes
================================

Spearmint-TSA sits on the quad module behind the four readout chips. It takes their hit words on four
5-bit ports clocked by ``clk_rd``, sends them the sync pulse, and delivers every hit in global time order
on a 16-bit port with a forwarded clock. A host configures it and reads its counters over SPI. Words and
registers are defined in Spearmint-TSA interface, and the reasons behind the design are given in
Spearmint-TSA specification.

Releases
========

Release 1.1 is release 1.0 with one change made in metal: ALARM gains a late bit per lane, which also
raises ``flag_alarm`` (Sync pulse and flags). Release 1.2 has the function of release 1.1 and replaces
it for manufacture. Against release 1.0 it changes the masks of Metal1, Via1, Metal2, Via2 and Metal3
and no other, where release 1.1 also changed Via3, Metal4, Via4 and Metal5 on one net. The three
releases have the same die, pads, base layers, clock tree, timing budgets and scan chains, so a board
built for one takes the others. The hand-off views of release 1.0 come from ``make views`` into
``build/views``, and those of release 1.2 into ``build/eco1/views``.

Release 2.0 is a new mask set, the compact die, with release 1.1's function built again from the
patched RTL. For the package and the board:

- What differs: the die is 2,485 x 2,485 um (6.175 mm\ :sup:`2`, against 7.530 mm\ :sup:`2`) and the
  core 1,744.80 x 1,742.58 um, so every bond pad stands elsewhere. Spearmint-TSA pinout, compact die,
  gives each pad's new position and bond pad coordinates; the package's bond diagram and cavity follow
  it. The scan chains are new (Scan test), so test patterns come from the compact die's final netlist.
  Its hand-off views come from ``make compact-views`` into ``build/compact/views``; its SPEF comes from
  sign-off's extractor, which counts no metal fill.
- What does not: the 68 pads keep their sides, their order along each side and their cells, and the
  supplies, clocks, board timing budgets, registers and function are those of release 1.1 (and 1.2), so
  a board built for release 1.2 needs only the new package. The function against release 1.1 is held by
  the same bench and equivalence checks.

Release 2.1 is release 2.0 with clock gates on most registers. Its die, pads, bond pads, package,
supplies, clocks, board timing budgets, registers and function are release 2.0's, so a board and a
package built for release 2.0 take it unchanged. The core supply draws less: 45.2 mW at the peak
workload at the slow corner against 61.6 mW, and 30.0 mW against 54.9 mW while the lanes are out of the
merge (runs r23 and r26). Its scan chains are new.

Release 2.2 is release 2.1 with five faults mended (Spearmint-TSA specification, Known errata of releases
1.0 to 2.1) in a new layout of the same die, pads, bond pads and package. For the host it differs in a
stale count that never takes out a lane whose chip keeps sending, in lanes that go stale and acquire again
when their markers stop pairing or when another lane's buffer is full, in words counted in DROP_RX during
BIST, and in a first hit about nine sync periods (321 us) after ``rst_n`` or a core reset. Its scan
chains are new. Its hand-off views come from ``make gated-views`` into ``build/gated/views``.

Release 3.0 is release 2.2's function with lane buffers of 1,024 hits, which absorb 328 us of lag, on
release 1.0's die, pads, bond pads and package, so a board and package built for release 1.2 take it. Its
lock and first hit after a reset take longer (Spearmint-TSA interface, Release 3.0), its scan chains are
new, and its hand-off views come from ``make deep-views``. Releases 2.2 and 3.0 are the ones built and
delivered, release 2.2 on the compact die and release 3.0 on the 2,744 um die.

Die and pads
============

The die of releases 1.0 to 1.2 is 2,744 x 2,744 um with the seal ring inside it, and the core is
2,001 x 2,003 um; release 2.0's is 2,485 x 2,485 um with the same pads in the same order (Releases). It
has 68 pads: 54 signal pads, 10 core supply pads and 4 I/O supply pads. Readout ports 0 and 1 and ``clk_rd``
sit on the west side, ports 2 and 3 on the north, the output port and ``out_pause`` on the east, and the
core clock, reset, test, SPI, sync and flag pads on the south. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each pad's position, cell and bond pad coordinates are listed in Spearmint-TSA
pinout.

Supplies and power-up
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - supply
     - pads
     - cell
     - voltage at the slow, typical and fast corner
   * - VDD
     - 5 (north 2, east 1, south 2)
     - ``sg13g2_IOPadVdd``
     - 1.08, 1.20, 1.32 V (core)
   * - VSS
     - 5, paired with VDD
     - ``sg13g2_IOPadVss``
     - 0 V
   * - IOVDD
     - 2 (west 1, east 1)
     - ``sg13g2_IOPadIOVdd``
     - 3.0, 3.3, 3.6 V (pads)
   * - IOVSS
     - 2, paired with IOVDD
     - ``sg13g2_IOPadIOVss``
     - 0 V

Timing is closed at the kit's three corners: slow (1.08 V core, 3.0 V I/O, 125 C), typical (1.20 V,
3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C). Every supply pad must be connected on the board. The power
grid and its static drop budget of 1.6 % at the workload's power count on all ten core supply pads. The
west side has none and is already the part of the core furthest from one.

The design asks for no order between the core and I/O supplies. It only needs ``rst_n`` held low until
both supplies are up and ``clk_core`` and ``clk_rd`` run. ``rst_n`` resets every register asynchronously
and needs no clock to do so, and while it is low every output is low, ``out_clk`` included. The testbench
holds it low for 300 ns. ``test_mode``, ``scan_en`` and ``scan_in[2:0]`` must be tied low in operation,
and ``spi_sclk`` must be low and ``spi_cs_n`` high when ``rst_n`` rises.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 24 23 40

   * - clock
     - frequency
     - source
     - drives
   * - ``clk_core``
     - 115 MHz (8.695 ns), 25 MHz (40 ns) in test modes
     - board oscillator, tester in test modes
     - core data path, SRAMs, registers, and every tree in test modes
   * - ``clk_rd``
     - 50 MHz (20 ns)
     - readout clock of the module, common with the readout chips' ports
     - lane receivers, FIFO write sides, ``sync_out`` and the flags
   * - ``spi_sclk``
     - up to 10 MHz (100 ns)
     - SPI host
     - SPI frame logic. It runs only during frames and idles low
   * - ``out_clk``
     - ``clk_core`` / 2, so 57.5 MHz
     - toggle register in the output port
     - forwarded with ``out_data`` and ``out_valid``

``clk_core``, ``clk_rd`` and ``spi_sclk`` are mutually asynchronous and need no phase relation. The
constraints define each with a 50 % duty cycle and add 250 ps of setup and 50 ps of hold uncertainty.
The core clock sets the global time scale, because ``core_time`` counts 22.2609 ticks of 0.390625 ns per
core cycle, so an error in its frequency appears in every corrected time. The tracking loop measures each
readout chip's oscillator against it, and the rate estimate covers about +-1,950 ppm.

The SPI target needs ``clk_core`` running to complete a register access. In test modes two clock muxes
feed the readout and SPI trees from ``clk_core``, and the tester holds ``clk_rd`` and ``spi_sclk`` low.

Reset and start-up
==================

``rst_n`` asserts every reset at once. The core and readout domains release through their own two-flop
reset synchronizers, two edges of their clock after ``rst_n`` rises, and the SPI frame logic releases
when ``spi_cs_n`` falls. The reset controller then resets both sides of the crossings, waits until the
``clk_rd`` side reports its reset through a synchronizer, holds four more core cycles and releases
everything together. A sweep of 256 core cycles then clears the edge buffers. STATUS.reset_busy reads 1
until both are done, a little over 2.2 us after ``rst_n`` rises, most of it for the sweep.

#. Apply the supplies with ``rst_n`` low and start ``clk_core`` and ``clk_rd``.
#. Release ``rst_n`` with ``spi_sclk`` low. SPI frames whose ``spi_cs_n`` falls after ``rst_n`` rose
   are accepted at once, and ID reads 0x53544101.
#. Configure over SPI as needed. The reset values suit a standard module, and all four lanes start
   enabled. Disable any lane whose readout chip is absent and hold its inputs low.
#. Sync pulses start with the first sync request after the crossings leave reset. Each enabled lane
   acquires on its own, and the first hits follow about nine sync periods (321 us) plus the chip's lag
   after ``rst_n`` (17 periods in release 3.0), because the first marked pulse waits eight periods. Hits
   are dropped and counted until the lane locks. ``flag_lock`` rises when every enabled lane is locked, and hits flow once a lane
   has joined the merge.

A host can restart parts of the chip through request bits in CTRL. Every write to CTRL also writes
``lane_enable`` from bits 3:0, so a request must carry the lane bits that are to stay enabled. The
values below keep all four lanes.

.. list-table::
   :header-rows: 1
   :widths: 17 13 45 25

   * - request
     - CTRL write
     - what restarts
     - finished when
   * - core reset
     - 0x0000010F
     - the whole core data path, the loops (all lanes acquire again), ``core_time``, the sync schedule and
       both sides of the crossings. It waits for a hit boundary, and ``out_clk`` stops low meanwhile
     - STATUS.reset_busy reads 0
   * - readout reset
     - 0x0000020F
     - the lane receivers and both sides of the hit FIFOs and sync toggles. The loops, the time base and
       the output port run on
     - STATUS.reset_busy reads 0
   * - memory BIST
     - 0x0001000F
     - see Memory BIST below
     - STATUS.bist_done reads 1

Neither reset touches the registers, the counters or the ALARM bits. A readout reset suits a readout
chip that has been reset itself. It loses up to four words per hit FIFO and any word in assembly, and a
sync pulse due during the reset is not sent. A reset request written while a reset sequence runs is
carried out as a second sequence after the first, so a host should wait for STATUS.reset_busy to read 0
before it writes the next one. What each reset clears and keeps is listed in Spearmint-TSA
specification, section Resets.

Board timing
============

Every figure below is taken at the chip's pins, against the rising edge of the named clock at its own
pin, with 5 pF on every output. The board's clock skew, trace delays and the far end's setup and hold
must fit inside them.

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 12 34

   * - ports
     - reference
     - max
     - min
     - at the board
   * - ``hitN_data[3:0]``, ``hitN_valid`` (inputs)
     - ``clk_rd`` rising, ``clk_rd`` pin
     - 9.0 ns
     - 2.0 ns
     - Each input changes no earlier than 2.0 ns and is settled no later than 9.0 ns after a rising edge.
       The chip samples it at the next rising edge.
   * - ``out_data[15:0]``, ``out_valid`` (outputs)
     - ``out_clk`` rising, ``out_clk`` pin
     - 7.5 ns
     - -1.0 ns
     - Valid at least 7.5 ns before each rising edge of ``out_clk`` and held at least 1.0 ns after it.
   * - ``sync_out``, ``flag_lock``, ``flag_alarm`` (outputs)
     - ``clk_rd`` rising, ``clk_rd`` pin
     - 8.0 ns
     - 0.0 ns
     - Launched on a rising edge, valid at least 8.0 ns before the next rising edge and held until it.
   * - ``spi_cs_n``, ``spi_mosi`` (inputs)
     - ``spi_sclk`` rising, ``spi_sclk`` pin
     - 45 % of the period (45 ns)
     - 0.0 ns
     - Settled no later than 45 % of the period after a rising edge, and held until the next rising
       edge, at which the chip samples them.
   * - ``spi_miso`` (output)
     - ``spi_sclk`` rising, ``spi_sclk`` pin
     - 45 % of the period (45 ns)
     - 0.0 ns
     - Launched on a rising edge, valid at least 45 % of the period before the next rising edge and held
       until it.
   * - ``rst_n``, ``out_pause`` (inputs)
     - none
     - none
     - none
     - Asynchronous. The path from the pin to the first register is bounded by one core period.

The output registers load only on the core edge at which ``out_clk`` falls, so the data change half a
word period (8.7 ns) before the rising edge that samples them. The constraints move the hold check of
these ports one core cycle later for that reason. The SPI budgets use the rising edge of ``spi_sclk`` for
both directions, in mode 0 with ``spi_miso`` launched on the rising edge (Spearmint-TSA specification,
section SPI timing). ``spi_cs_n`` must fall at least half an ``spi_sclk`` period before the first rising
edge and stay high for at least 50 ns between frames.

The input timing assumes that each input is driven like the output of the kit's ``sg13g2_buf_4``, and
the output timing a load of 5 pF on every output.

Sync pulse and flags
====================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - meaning
   * - ``sync_out``
     - High for one ``clk_rd`` cycle every 4,096 core cycles (35.62 us), to all four readout chips. While
       any enabled lane is acquiring, at most one pulse in eight periods comes 16 ``clk_rd`` cycles
       (320 ns) late to mark a launch. No pulse is left out.
   * - ``flag_lock``
     - High while every enabled lane is locked and at least one lane is enabled.
   * - ``flag_alarm``
     - High while any ALARM bit is set, which happens when a lane goes stale and leaves the merge and,
       from release 1.1 on, when a lane's sorter drops a hit as late. It stays high until the host clears
       the bits over SPI. With release 1.0 only a stale lane raises it.

Both flags cross from the core through a two-flop synchronizer into ``clk_rd``. In test mode
``sync_out`` and the two flags carry the scan outputs instead.

Output port and pause
=====================

Each hit leaves as four 16-bit words, one per ``out_clk`` period and most significant first, with
``out_valid`` high on the first word only. The word layout is given in Spearmint-TSA interface, section
Output port. The receiver samples ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``.
``out_clk`` runs whenever the core data path is out of reset, whether or not hits are sent, and stops low
during ``rst_n``, a core reset and BIST. At 8 core cycles per hit the port carries at most 14.375 Mhit/s.

``out_pause`` lets the receiver hold the port. It is asynchronous and passes a two-flop synchronizer on
``clk_core``, so it takes effect two to three core cycles after it reaches the synchronizer. The port
looks at it only at a hit boundary, so a hit is never cut. After ``out_pause`` rises, the hit in progress
is finished and at most two more hits start. A receiver must therefore still have room for eleven words
when it raises ``out_pause``, which are the three words left of a hit in progress and two whole hits.
After ``out_pause`` falls, sending resumes at the next hit boundary after the same synchronizer delay.
``out_pause`` is ignored while the data path is in reset.

While the port is paused, hits collect first in the output FIFO, which holds 512 hits (41 us at the full
input rate of 12.39 Mhit/s), and then in the lane buffers, which hold 512 words each (164 us at full
rate). A pause of more than about 200 us at full rate therefore overflows the hit FIFOs, and the lost
words are counted in DROP_RX.

Memory BIST
===========

The memory BIST runs March C- at speed on all ten SRAMs at once, in functional mode at 115 MHz, and
passes only when all ten pass. It takes every lane out of the merge, holds the core data path in reset
and keeps ``out_valid`` low, and the data path is reset again when it ends. Held hits are lost, and
words that arrive during the run overflow the hit FIFOs and are counted in DROP_RX, so BIST is best run
at start-up or with the readout stopped.

#. Write CTRL with bit 16 set and the lane bits (0x0001000F for all four lanes). A start written while a
   run is in progress is ignored.
#. Poll STATUS until ``bist_done`` (bit 18) reads 1. The run takes about 45 us. It waits 20 core cycles
   for the hit boundary and the data path reset, makes 5,120 March operations at one per core cycle and
   takes a few cycles to enter and leave.
#. Read BIST. ``done`` and ``pass`` must both read 1 and ``fail_mask`` 0.
#. Wait for the lanes to acquire again (within ten sync periods plus the lag, 18 in release 3.0).
   ``flag_lock`` is low until then.
   STATUS.reset_busy reads 1 during the run and the sweep of the edge buffers that follows it.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 64

   * - register
     - bits
     - field
     - meaning after a run
   * - STATUS (0x02)
     - 17
     - bist_busy
     - 1 while the run lasts
   * -
     - 18
     - bist_done
     - 1 once a run has finished, cleared by the next start
   * -
     - 19
     - bist_pass
     - 1 when the last run passed on all ten SRAMs
   * - BIST (0x09)
     - 9:0
     - fail_mask
     - one bit per failing SRAM: bits 3:0 the lane buffers, 7:4 the edge buffers, 9:8 the output banks
   * -
     - 16, 17
     - done, pass
     - as STATUS.bist_done and STATUS.bist_pass

The results keep their values through core and readout resets until the next start, and ``rst_n``
clears them.

Scan test
=========

The chip has three scan chains of 3,280 flops each, stitched by placement in the layout. In release 1.0
all 9,840 flops of the logic are on the chains (the spare cells' flops are not), and no chain inverts
its data. Release 1.1 makes its four late bits from spare flops, so 4 of its 9,844 flops are on no
chain, and the chains and their lengths are those of release 1.0. Release 1.2 keeps these cells and
chains. Release 2.0 puts every one of the 9,844 flops on the chains: 3,281, 3,281 and 3,282 flops, listed
in ``tb/scan_chains_compact.txt``. Each of its chains ends on the register that drives its shared
output in function (``sync_out``'s register, and the last stages of the two flag synchronizers), so
that the output shows the same register in test mode as in function. Release 2.0 shifts 3,282 cycles
where the steps below say 3,280. Release 2.1's chains hold 3,282, 3,283 and 3,283 flops
(``tb/scan_chains_gated.txt``) and end as release 2.0's do, so it shifts 3,283 cycles. Its clock gates
are open while ``scan_en`` is high, so every flop shifts. In capture a gate follows its functional
enable, and a flop behind a closed gate keeps the value it was shifted, which the patterns must expect.
The chains start at ``scan_in[2:0]`` and end at the scan-out muxes in front of ``sync_out`` and the
flags, which switch over while ``test_mode`` is high. Patterns must be generated from the final
netlist (``build/layout/final.v``, ``build/eco1/layout/final.v`` for release 1.2 and
``build/compact/layout/final.v`` for release 2.0 and ``build/gated/layout/final.v`` for release 2.1),
because the chain order comes from placement.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - chain
     - scan input
     - scan output
     - length
   * - 0
     - ``scan_in[0]``
     - ``sync_out``
     - 3,280 flops
   * - 1
     - ``scan_in[1]``
     - ``flag_lock``
     - 3,280 flops
   * - 2
     - ``scan_in[2]``
     - ``flag_alarm``
     - 3,280 flops

Where a chain passes from one clock tree to another, a lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_*``) sits in front of the next flop. It is open only while the launching clock is low, so
the next tree may capture up to half a period late without a hold miss. The latches add no shift
cycles. The tester runs the chip as follows:

#. Hold ``test_mode`` high for the whole test, ``rst_n`` high, and ``clk_rd`` and ``spi_sclk`` low. Clock
   the chip at 25 MHz on ``clk_core``. In test mode every internal reset is ``rst_n`` alone, so a bit
   shifted into a reset request cannot reset a chain, and ``rst_n`` may change only while ``clk_core`` is
   stopped.
#. Shift with ``scan_en`` high for 3,280 cycles, which loads all three chains in parallel. ``scan_en``
   also opens every clock gate.
#. Capture with ``scan_en`` low. Every flop then loads its functional data from ``clk_core``.
#. Shift the result out on ``sync_out``, ``flag_lock`` and ``flag_alarm`` while the next pattern shifts
   in.

Capture and shift use the same tester timing, against the rising edge of ``clk_core`` at its pin with a
40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - timing in capture and shift
   * - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, hit inputs, ``spi_cs_n``, ``spi_mosi``
     - change no earlier than 10 ns (25 % of the period) after a rising edge and are settled by 16 ns
       (40 %)
   * - ``sync_out``, ``flag_lock``, ``flag_alarm``, ``out_data[15:0]``, ``out_valid``, ``spi_miso``
     - valid 16 ns before the next rising edge and held until it, so they are strobed between 24 ns and
       40 ns after an edge
   * - ``clk_rd``, ``spi_sclk``
     - held low
   * - ``rst_n``
     - changed only with ``clk_core`` stopped
   * - ``out_pause``
     - not timed to the test clock, so it is held steady

The late input edge gives the inputs a hold time that covers the insertion delay of the clock tree, so
they do not race it. ``out_clk`` has no tester timing. Its register sits on a chain like the others, so
during shift the pin carries chain data rather than a clock.

Known limits
============

These limits of releases 2.2 and 3.0 concern the board and the host:

* Four full readout ports carry 12.5 Mword/s, of which markers take 0.112 Mword/s, so at most
  12.39 Mhit/s can be offered. The merge and the output port send up to 14.375 Mhit/s.
* A lane tolerates little disorder from its readout chip. A word may arrive behind at most three later
  words of its lane, and by less than ``disorder_bound`` (4,096 ticks or 1.6 us at reset). Otherwise it
  is dropped and counted in DROP_ORDER, and from release 1.1 on it also sets the lane's late bit in ALARM.
* The lane buffers absorb 164 us of lag between lanes at full rate (328 us in release 3.0). A chip that
  stops holds the others back until its lane goes stale, 142 to 178 us after its last word at the reset
  ``stale_limit`` of 3, or at once when another lane's buffer fills first, so a stop costs only its own
  lane.
* A lane locks within ten sync periods (356 us) plus its lag after ``rst_n``, a core reset, BIST, a stale
  event or being enabled (18 periods in release 3.0), and its hits are dropped and counted until then.
* LOOP.ki_shift above 17 makes the tracking loop unstable at the default ``kp_shift`` of 2.
* Corrected times are 36 bits of 0.390625 ns and wrap every 26.8 s, so the receiver has to extend them.
* The output pads (``sg13g2_IOPadOut16mA``) drive the 5 pF board load beyond their Liberty capacitance
  limit of 2.1 pF at the slow corner. Their delay is taken from the pads' own tables, which reach 15 pF.
* The SPI logic has no reset synchronizer, because ``spi_sclk`` may be stopped. Its release relies on
  ``rst_n`` rising with ``spi_sclk`` low and on the first ``spi_sclk`` edge coming half a period after
  ``spi_cs_n`` falls. The read data reach the SPI side a dummy byte after the request, which relies on
  ``clk_core`` running. The crossing check accepts both on these written reasons alone, so the board
  must keep to them.
* The SPI input budget assumes ``spi_mosi`` and ``spi_cs_n`` settle within 45 % of the period after the
  rising edge. A host that changes ``spi_mosi`` on the falling edge, as many mode 0 hosts do, settles
  later than that at a 50 % duty cycle, so its timing is not covered by the checks.
