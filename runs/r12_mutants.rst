r12: tests for the surviving mutants
====================================

After run r09 the sign-off command's mutant check left four survivors, listed with their reasons in the
r09 record on the surviving mutants (table Mutants). Run r12 adds a phase to three existing runs, one for
each survivor that an input within the specification can reach, and gives the full argument for the
fourth. The bench keeps its twelve runs, which is the most the sign-off command takes, so each test is a
phase of the run whose subject it shares. The RTL is unchanged.

Sorter after a flush (mutant 0)
-------------------------------

With the next value of ``newest_valid_q`` inverted after the flush branch, the bit is set all through a
flush, and the sorter's gated clock then runs two more cycles, which leave it set. The first word after
the flush that is not later than ``newest_q``, the newest time from before the flush, does not update it.
The bit clears, the threshold from the old newest time becomes valid, and the word leaves in the next
cycle. With the insert, the release and the two cycles after it the clock runs four cycles, which leave
the bit set again, so every following word is passed straight through until one arrives out of order and
is dropped as late. The wrap run met this at every join, with ``newest_q`` at 0 after reset and times
just before the wrap, and again after its 1 ms step back. The bench did not see it, because a lane's hits
are required only from the STATUS poll that shows it joined, and after the step back every early word was
dropped behind ``last_sent`` anyway.

The wrap run now ends with a rejoin between ``last_sent`` and the sorters' newest times. The chips send
markers only until every hit is out, so ``last_sent`` stands while each sorter's newest time moves on
with the markers. The lanes leave, core time steps back, and the lanes are enabled just after a sync
pulse, so that the next pulse is marked and they lock at the one after it. Their first hits then lie 0.40
periods after ``last_sent`` and 2.6 periods before the newest marker that the sorters held, and they join
at once::

    1958329.0 ns rejoin between last_sent 0000443de and the sorters' newest time 000087787:
        first hits 00004d2a6 00004d3e4 00004d512 00004d64b

The hits come up to 900 ns out of order, within ``disorder_bound``, so DROP_ORDER must read 0 for every
lane one period after the join. The run also fails when a lane takes more than three periods to join or
when its first hit falls outside that window, so a change of timing cannot quietly skip the case. On a
scratch copy of the RTL with the mutation in lane 1's sorter the run failed as it should::

    1948429.0 ns ERROR lane 1 DROP_ORDER 1 after rejoining between last_sent and its sorter's newest time

Launch history after a core reset (mutant 101)
----------------------------------------------

The r09 argument holds for lanes that are enabled through the reset. They see the first launch, which is
marked, with no marker before it, so they lock only at the tenth, when all eight history entries have
been written again. A lane may however be disabled by the write that requests the core reset and enabled
in the next write (Spearmint-TSA interface, section Registers). Enabled just after the first launch, it
takes that launch's marker as its previous stamp, the second launch is marked, and it locks at the third
marker while five entries are still invalid. Those entries hold the launches of the time base before the
reset, so the acquire run now loads TIMEBASE after each of the eight pulses before the reset, which
records them about 2.5 periods into the new time base, between its second and third launch. The rate
search after the marked launch must skip them. The mutant takes one as the next launch, the spacing comes
out half a period short, and the lanes start acquisition again and lock eight periods later. STATUS must
show all four lanes locked two periods and 15 us after the first launch, and on the scratch copy it did
not::

    1522322.7 ns ERROR STATUS 0000f000: lanes enabled after the first launch of a core reset not locked at its third marker

Edge buffer after BIST in test mode (mutant 108)
------------------------------------------------

In functional mode the core data path reset covers every cycle in which ``bist_en`` is high, as the r09
record says. In test mode the data path reset is ``rst_n``, so a BIST run started there leaves the last
looked-up edge hit in ``lookup_hit`` and, with the mutation, writes it back into the edge buffer after
the sweep. The r09 record took a step back of core time to be the only way to reach that entry. A late
facing hit within ``time_window`` reaches it as well, because the edge unit looks a hit up before its
sorter drops it as late.

The bist run now ends with that case. Lane 2 sends a late edge hit at row 77 of edge 2|3, and just after
the markers of the next pulse ``test_mode`` rises with ``spi_cs_n`` high, which releases the SPI frame
logic. A CTRL write frame on ``clk_core`` starts BIST. The chip stays in test mode until the run has
ended and returns to functional mode half a period after the following pulse, without ``rst_n``, as the
test-mode run does. The chips miss that one pulse, and the lanes stay within the stale limit. Lane 3 then
sends the facing pixel 3,000 ticks after lane 2's hit. With ``edge_shift`` 0 and ``edge_window`` 4,095, a
pair would push the next residual of both lanes past ``residual_limit``. STATUS must show the BIST run
done and passed, ALARM must be 0, and MARKERS must read 0 for every lane after the next pulse. On the
scratch copy::

    1059014.3 ns ERROR lane 2 MARKERS 00010000 after a facing edge hit on the entry that BIST in test mode cleared
    1063964.3 ns ERROR lane 3 MARKERS 00010000 after a facing edge hit on the entry that BIST in test mode cleared

The SPI holding register (mutant 16)
------------------------------------

No input allowed by the specification reaches this mutant, which inverts ``hold_wdata[29]`` on every
rising edge of the SPI clock that is not a write edge. The holding register is loaded on the 40th rising
edge of a write frame. The core synchronizes the write toggle through two flops and loads ``reg_wdata``
from ``hold_wdata`` on the next core edge, which is at most four core cycles (34.8 ns at 115 MHz) after
the 40th edge when the first flop misses the toggle. A read loads ``reg_wdata`` too, but it acts only
with ``reg_wr``, which a write sets on the edge of that load, and bit 29 matters only to TIMEBASE, the
one register that has a bit 29. The mutant changes an output only when the bit has toggled an odd number
of times at that load, and so only when the SPI clock gives a rising edge between the 40th edge and the
load.

* In functional and bist modes the SPI clock is ``spi_sclk``. Its next rising edge comes at least 100 ns
  after the 40th within a frame (up to 10 MHz, Spearmint-TSA interface, section Ports), and more than
  50 ns after it across frames, because ``spi_cs_n`` must stay high for at least 50 ns between frames
  (section SPI). Both are longer than 34.8 ns. An odd count needs ``spi_sclk`` above 28 MHz, frames less
  than 35 ns apart, or a load more than 50 ns after the edge, which means ``clk_core`` below 80 MHz or
  stopped during the access. The interface gives 115 MHz in these modes and requires the core clock to
  run for SPI access.
* In test mode the SPI logic and the core both run on ``clk_core``. The bit toggles on the first and
  second core edge after the write edge and is loaded on the third, so it has toggled exactly twice.
  The test-mode run's TIMEBASE write, whose bit 29 is 1, reads back correctly with the mutation.
* Only a change of clock inside that window gives an odd count: ``test_mode`` rising between the first
  and second core edge after the 40th ``spi_sclk`` edge of a functional write frame, while ``spi_cs_n`` is
  still low. ``test_mode`` is static for the whole mode (section Ports), and the test modes hold
  ``spi_sclk`` low (Spearmint-TSA integration notes, section Scan test), while ``spi_sclk`` is still high in
  that window unless its high phase is shorter than two core cycles (17 ns).

Results
-------

The mutant figures come from ``signoff run signoff/spearmint.toml --only bench,mutants -j 3 --out
build/signoff/mut1``, and those before from the same command with ``--out build/signoff/mut0`` on the
bench before the change. The after run reads::

    PASS  bench        17 of 17 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 734 s
        note: survivor 16 (all): rtl/spi_target.sv:112: u_core.u_spi_target.hold_wdata[29] inverted in
        'if (write_edge) begin', in the logic of u_core.u_spi_target.hold_wdata (Yosys's $mux, pin A, bit 29 of 32)
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)

Mutants 0, 101 and 108 are caught by ``test=wrap``, ``test=acquire`` and ``test=bist``, with the lines
shown above.

==========================================  ==================  ==================
check                                       before              after
==========================================  ==================  ==================
mutants over all modules                    28 of 30 (93.3%)    29 of 30 (96.7%)
mutants in control logic                    18 of 20 (90.0%)    20 of 20 (100%)
survivors                                   0, 16, 101, 108     16
simulated time of the twelve runs           14.02 ms            15.06 ms
simulated time of wrap / acquire / bist     1.65 / 1.09 /       1.98 / 1.59 /
                                            0.87 ms             1.08 ms
RTL simulation of the twelve runs           20.2 s              24.4 s
bench check, mutant check, whole command    122 s, 883 s,       76 s, 734 s,
                                            14 min 45 s         12 min 16 s
==========================================  ==================  ==================

All wall times were measured while other jobs loaded the machine (a load average of about 11 on 15
cores), so they move by more than the change itself. Run one after the other, the old and the new bench
in turn for each run, the twelve runs took 20.1 s before and 22.4 s after, against the bench budget of
40 s. The simulated times do not depend on the load.

Not run
-------

Gate simulation was not run, so the three changed runs are unchecked on the synthesized and the final
netlists, including the BIST in test mode with the scan chains of the final netlist in place. Coverage
and the rest of the sign-off were not run either. In the simulator all twelve runs passed when started
from zeros. From its default four-state start the bist run fails before and after this change in the
same way (assertions at time 0, then lanes that never join), and so do the new wrap and acquire runs,
which was not looked into further.
