r19: the compact die's last checks, its timing correlation and layout c9
========================================================================

This run finished what r18 left open on the compact die (c7), brought the compact flow's timing to
sign-off's reading, and built the layout c9 that release 2.0 takes. Netlist, floorplan, grid, fill and
constraints are r18's. Each flow run is ``make compact-gds`` on eight threads; each sign-off part ran
with its own output folder.

c7: the checks that compact_full had not ended
----------------------------------------------

``signoff run signoff/spearmint_compact.toml --only drc,ir,gatesim,mutants,goals -j 8`` on c7
(``build/signoff/compact_rest``)::

    FAIL  gatesim      22 of 24 items passed, 1835 s
    PASS  ir           2 of 2 items passed, 2084 s
    PASS  mutants      2 of 2 items passed, 2320 s
    PASS  drc          3 of 3 items passed, 4584 s
    ERROR goals        0 of 7 items passed, 0 s

Goals could not be judged in a run that measured only these checks' figures (``this run measured no
figure die_area_um2``); the release run judges them.

- IR: 0.62 % (6.64 mV) on VDD and 0.58 % (6.25 mV) on VSS at the peak workload, against 1.6 %.
- Mutants: as on release 1.2's RTL, one survivor (``spi_target.sv:112``), which r12 lists.
- Gatesim ``final/test=testmode``: chain 0 came out after 3,281 cycles where the locked bench's chain
  file lists release 1.0's 3,280. This is the expected item (below).
- Gatesim ``final/test=bist``, every seed: ``ERROR sync pulse 46918.2 ns wide`` at 1,016,351 ns. The
  BIST test ends with an excursion into test mode, in which ``sync_out`` carries chain 0's last flop
  (the scan-out mux). On c7 that flop was lane 1's FIFO read-pointer synchronizer bit
  ``u_rd_pointer_sync.stable[2]``, high after traffic. ``sync_out`` rose when test mode began and fell
  when it ended, 46.9 us later, and the bench judges that fall as the end of a functional pulse. Release
  1.0's chain 0 ended by chance on the SPI target's bit counter, which is low again at the end of the
  excursion.
- DRC: the kit's deck with the extra rules and the density deck, no marker counted. The 785 Pad.fR
  markers inside the black boxes, where a bond pad meets its I/O cell, are not counted by sign-off, as
  on releases 1.0 and 1.2.

Peak memory of the machine during this run was 20 GB at 8 jobs, with a layout run beside it.

Fix of the BIST item: with ``SCAN_TAIL_FUNCTION = 1`` (compact die only) each chain ends on the flop
that drives its shared output in function, found through the scan-out mux's functional input and
buffers, where it is a scan flop and no synchronizer's first stage: ``u_sync_gen.sync_out`` for chain 0,
``u_flag_sync.stable[0]`` and ``stable[1]`` for chains 1 and 2. The output then shows the same register
in test mode as in function, and the board sees no level at the end of test mode that function would
not give. On c9 the BIST item passed (below).

Timing correlation of the compact flow
--------------------------------------

``make endpoints`` timed each layout's final database on the flow's own parasitics, and
``flow/correlate.py --count 20 --ports --within 0.05`` compared it with sign-off's slack check of the same
layout, on sign-off's 20 worst endpoints of each mode (setup slow, hold fast, output ports included).
Flow less sign-off, ns (most optimistic to most pessimistic):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - layout, flow settings
     - func setup
     - BIST setup
     - capture setup
     - hold, every mode
   * - c7: kit Liberty, router's extraction with fill and pad nets
     - -0.034 to -0.425
     - -0.034 to -0.425
     - -2.588 to -2.803
     - -0.005 to -0.027
   * - c8: platform Liberty, router's extraction without fill and pad nets
     - -0.042 to -0.132
     - -0.042 to -0.132
     - +0.022 to -0.015
     - +0.005 to -0.001
   * - c9: platform Liberty, sign-off's extraction (open extractor on the DEF)
     - +0.001 to -0.014
     - +0.001 to -0.014
     - +0.011 to -0.001
     - +0.004 to -0.000

Shift reads as capture except on c8, where one shift endpoint read -0.077 ns. c8 took r15's three
settings: the platform's standard-cell Liberty, which sign-off reads; the fill taken out for the
extraction and laid again; the nets without wire left out of the parasitics. Sign-off read c8 at
+0.170 ns setup and +0.071 ns hold, the flow at +0.057 and +0.109.

The rest of c8's difference is the extractor. Sign-off's parasitics step runs OpenROAD's own release
(26Q2) with the kit's extraction rules, which are the platform's file to the byte, on its copy of the
layout read from the DEF. We ran the same commands on c8's final DEF with both programs:

- the router's extractor: 702.21 pF over 69,657 nets (the fill counted, since the DEF holds it);
- the router's extraction in the flow, fill taken out: 666.06 pF;
- OpenROAD's extractor on the same DEF: 649.27 pF, and every net's R, C and Elmore delay equal to
  sign-off's typical file (ratio 1.000 on all three totals, median net C ratio 1.000). It counts no fill
  and writes no parasitics for the 54 nets without wire.

So the 0.08 fF a pin that r15 found is the router's extractor against OpenROAD's, not an option of
either. With ``EXTRACT_AS_SIGNOFF = 1`` the flow writes the layout's DEF and runs OpenROAD's extractor
in a session of its own (``flow/extract_def.tcl``), then times and repairs on that file; a stage stops
(FLW-0075) when the file's net count differs from the layout's nets with wire. Each extraction takes
about 70 s on one thread.

c9: the compact flow with both changes
--------------------------------------

``make compact-gds`` from the floorplan, 10 minutes (route stage 5 minutes, of which 4 in extraction and
repair). The flow read +0.381 ns setup and -0.015 ns hold on its first routed extraction, repaired hold
in one round, and ended at +0.413 ns setup and +0.103 ns hold; the fill and final stages needed no ECO
round. Design area 2,297,215 um2 (c7: 2,294,625 um2).

- Sign-off's slack check (``build/signoff/c9_slack``, 4 jobs, 527 s): setup +0.414 ns, hold +0.091 ns.
- ``make compact-correlate COMPACT_SIGNOFF_RUN=build/signoff/c9_slack``: every mode within 0.014 ns
  (table above). It failed, as it must, against c8's sign-off run: ``setup: the flow reads 0.769 ns
  from sign-off, more than 0.050`` and ``hold: 17 of sign-off's worst endpoints are not in the flow's
  report``.
- Gatesim on c9 (``build/signoff/c9_gatesim``, 7 jobs, 1,150 s): 23 of 24, ``final/test=bist`` passes
  with all ten memories, and only ``final/test=testmode`` fails, as listed in the pending file.
- ``make compact-checks``: floorplan rules on the final DEF, chain data (3,281, 3,281 and 3,282 flops,
  1, 1 and 2 lockup latches), pinout, views (54 pad drivers accepted without parasitics in each corner's
  model) and the scan shift simulation pass.

The test-mode item
------------------

The locked bench reads each chain's length from ``tb/scan_chains.txt``, a fixed path, and passes only at
the listed length. That file holds release 1.0's 3,280 flops a chain, which releases 1.0 and 1.2 need.
The compact chains hold the four late flops as well, 9,844 in three chains, so no single file serves
both, and ``spearmint-compact:gatesim:final/test=testmode`` stands in ``signoff/pending`` with that
reason. The scan shift simulation of the compact final netlist (``make compact-scan-sim``) flushes each
chain at its own length in its place. Because the release bars fail any open item, the compact die cannot
reach SIGNOFF PASS with this bench.

Not done
--------

- The router's extractor was not traced further than the comparison above.
- The typical corner was not compared.
