r09: scan chains in the test-mode run, and the surviving mutants
================================================================

The bench's test-mode run used to check that ``scan_in`` reaches ``sync_out``, ``flag_lock`` and
``flag_alarm`` at once in test mode. That holds for the RTL and the synthesized netlist, where the
scan-out muxes take ``scan_in`` directly, but not for the final netlist, where three chains of 3,280
flops lie between them, so the gate simulation of the final netlist failed (runs r06 to r08). The run
now shifts with ``scan_en`` high. Every chain gets a flush of zeros as long as the longest chain plus
16 bits, a one as marker and 256 pseudo-random bits, and the run searches for the delay at which that
whole stream comes out, in either polarity. It passes only at a delay of 0, which means no chain, or
at exactly the length and polarity that ``tb/scan_chains.txt`` lists. The port checks rest during the
shift, because the shift moves random bits through the output port's flops, and ``rst_n`` is pulsed
before the rest of the run.

``tb/scan_chains.txt`` is written by ``tests/scan/scan_chains.py --write``, which traces each chain back
from its scan-out mux to its ``scan_in`` pad, and its first line names the script and the netlist.
``make scan-chain-data`` writes it from ``build/layout/final.v``, and ``make check-scan-chain-data``
fails when the file no longer matches that netlist. With a length changed by hand the check failed as
it should::

    scan_chains: tb/scan_chains.txt lists ['0 3280 0', '1 3280 0', '2 3281 0'],
        build/layout/final.v has ['0 3280 0', '1 3280 0', '2 3280 0']

On the three netlists the run reads::

    RTL, synthesized:  scan chain 0: scan_in reaches its output directly, no chain in this netlist
    final:             scan chain 0: 3280 flops, as listed
    final, 3279 listed for chain 1:
                       ERROR scan chain 1: out after 3280 cycles, inverted 0; 0 or 3279, inverted 0, expected

The shift takes 6,897 cycles (60 us at 115 MHz). The test-mode run now takes 6 to 10 s of gate
simulation on the final netlist, and the twelve RTL runs take 16.1 s together.

Mutants
-------

The mutant check before this run caught 26 of 30 mutants over all modules and 14 of 20 in control
logic, exactly the bars. Six survivors now fail a run, each through a new check in an existing run.
Four still survive. None of them is strictly equivalent, but each changes the outputs only under
conditions that the specification excludes or that no run can reach, as the table says.

While looking at the sorter survivor we found that the chip models never sent a lane's hits out of
order. Each hit was up to 300 ns early, less than the 320 ns between words, so no sorter ever had to
reorder a word. The wrap run now sends hits up to 900 ns early, which puts a word behind at most two
later words of its lane, within the specification's three.

.. list-table::
   :header-rows: 1
   :widths: 5 14 5 30 46

   * - mutant
     - module
     - line
     - change
     - now
   * - 0
     - ``hit_sorter`` (lane 1)
     - 125
     - next value of ``newest_valid_q`` inverted after the flush branch
     - survives. The bit is set during a flush and toggles with the sorter's gated clock afterwards, so
       ``newest_q`` holds the last inserted time instead of the latest and the threshold is valid every
       other cycle. Both make the age release later, never earlier, and the release of a full sorter is
       unchanged, so the set and the order of hits sent stay the same and only the cycle in which a word
       leaves the sorter moves, which the specification does not fix. The one early release is in the
       first cycle after a flush, from the newest time before it. That takes a lane that rejoins with times
       earlier than its own before the flush, after a step back of core time, and its first words are
       then behind ``last_sent`` and dropped while the lane is joining in either case.
   * - 6
     - ``lane_rx`` (lane 0)
     - 58
     - register ``tainted`` inverted
     - caught by ``test=testmode``. The inverted bit toggles in every cycle of a word, so a cut counts
       only when the next word starts an even number of cycles in. Port 1's words are cut after five
       nibbles, which lands on an even count. Port 0 now gets a word cut after six, and DROP_RX of lane 0
       must read 1.
   * - 9
     - ``reset_ctrl``
     - 125
     - bit 2 of ``state_next`` inverted in WAIT_RELEASE, which returns to IDLE before the release is seen
     - caught by ``test=resets``. In the readout reset with ``clk_rd`` stopped, ``clk_rd`` now gives two
       edges and stops again, and ``reset_busy`` must stay high until the release reaches the rd side.
   * - 16
     - ``spi_target``
     - 112
     - ``hold_wdata[29]`` inverted where no write edge loads it, so it toggles on every other
       ``spi_sclk`` rising edge
     - survives. The core loads ``hold_wdata`` within four core cycles of the write edge (35 ns at
       115 MHz), before the next ``spi_sclk`` rising edge at 10 MHz or slower. In test mode the SPI logic
       runs on ``clk_core`` and the bit has toggled exactly twice when it is loaded. Only bit 29 of
       TIMEBASE uses it. An odd number of edges before the load needs ``spi_sclk`` faster than the core
       or the core clock stopped during an access, which the SPI section of the interface excludes.
   * - 94
     - ``spi_target``
     - 36
     - ``rst_n`` stuck at 1 in the frame reset ``rst_n & ~cs_n``
     - caught by ``test=resets``. ``rst_n`` now cuts a DISORDER write after five edges while
       ``spi_cs_n`` stays low, the host clocks on to the 40th edge, and DISORDER must keep its reset value.
   * - 97
     - ``reset_ctrl``
     - 161
     - ``pending_core`` set in every cycle outside IDLE
     - caught by ``test=resets``. A second readout reset request now waits behind the first, and
       ``out_clk`` must keep running through the second sequence, which the mutant makes a core reset.
   * - 98
     - ``sync_gen``
     - 139
     - ``hist_marked`` written in every cycle, which copies the newest launch's mark into the oldest
     - caught by ``test=spi``. Chip 3's markers now come 265 us late and so belong to the oldest of the
       eight launches kept. Every lane must lock within ten periods and its lag, with MARKERS 0.
   * - 100
     - ``sync_gen``
     - 149
     - ``hist_time`` written in every cycle except the echo's, so the oldest entry holds the present time
     - caught by ``test=spi``, as 98.
   * - 101
     - ``track_loop``
     - 205
     - ``hist_valid`` stuck at 1 in the history search
     - survives. Entries are invalid only in the eight echoes after a core reset or ``rst_n``, which
       return every lane to ACQ0. The marked search also needs ``hist_marked``, which is cleared with
       ``hist_valid``. A lane reaches ACQ1 at the earliest at the second marked launch, eight periods
       after the first, when all eight entries have been written again unless two sync pulses were lost
       to readout resets. Even then the stale time must fall between the marked launch and the next, or
       within half a period of a marker.
   * - 108
     - ``edge_unit`` (edge 1)
     - 174
     - ``lookup_valid`` set instead of cleared while ``bist_en`` is high
     - survives. In functional mode ``bist_en`` rises 20 cycles after the BIST start, the data path reset
       is asserted within the hit boundary wait of at most eight cycles, and it is held until
       ``bist_hold`` falls, four cycles after ``bist_en``. The reset therefore wins in every cycle the
       branch could act (coverage lists the branch as not reached). In test mode the data path reset is ``rst_n``, and a BIST
       run there would leave the last looked-up hit pending. That entry matters only if a facing hit
       later falls within the edge window of its time, which needs core time stepped back onto it.

==========================================  ==================  ==================
check                                       before              after
==========================================  ==================  ==================
mutants over all modules                    26 of 30 (86.7%)    28 of 30 (93.3%)
mutants in control logic                    14 of 20 (70.0%)    18 of 20 (90.0%)
gate simulation, final/test=testmode        failed              passed
RTL simulation of the twelve runs           23.0 s              16.1 s
coverage, lines / branches                  98.1% / 97.4%       98.1% / 97.4%
==========================================  ==================  ==================

The mutant figures are from
``signoff run signoff/spearmint.toml --only mutants -j 6 --out build/signoff/bench_m``, the same command
with ``--out build/signoff/bench_m0`` on the bench before the change. Both simulation times were
measured while other runs shared the machine.

The gate simulation passed all twelve runs on the synthesized and on the final netlist, from three
random starts and from all ones. The pending row for ``gatesim:final/test=testmode`` now has nothing
failing under it, and the sign-off command asks for its removal. The final netlist was read while the
layout was being rebuilt, so ``make check-scan-chain-data`` has to be run again on the next one.
