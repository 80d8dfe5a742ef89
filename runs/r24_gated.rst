Run r24: the first gated layouts of release 2.1
================================================

Release 2.1's RTL (105 new clock gates, the sorters' flush change) was synthesized to 48,227 cells with
9,848 flops and 109 gates, and laid out with release 2.0's floorplan, settings and stage scripts
(``make gated-gds``). Three layouts were built, g1 to g3. Each stage takes under a minute on this
machine, so every layout ran from the floorplan to GDS. Excerpts are in ``r24_gated/``.

g1: release 2.0's settings
--------------------------

The tree was built through the gates with no change to the flow. The clock-gating check on the built
tree (``make gated-gate-check``, ``r24_gated/gate_check_g1.txt``) found every enable met, the least
at an edge unit's queue entry::

    [INFO FLW-0091] clock gates: worst enable slack 1.459 ns at the slow corner
    u_core.g_edge[0].u_edge_unit.g_entry[2].u_entry_gate.u_gate   55   1.459   1.780   2.538

The sign-off power check could not judge the placed database: it stopped with "extraction found no
routed net", since it reads parasitics only from routed wires. It ran instead on the routed database
before fill and ECO, and read 45.055 mW, against 61.622 mW for release 2.0. The final database read
the same, to the microwatt.

The flow ended at +0.123 ns of setup and +0.058 ns of hold, but the fill-aware timing (``make
gated-fill-timing``) missed::

    fill_timing: missed on the filled layout: func setup at the slow corner: -0.1517 ns at
    u_core.g_lane_order[3].u_lane_buf.head_word_q[59]$_DFFE_PP_/D

The path (``r24_gated/worst_path_g1.txt``) starts at ``u_hit_merge.last_sent_q[29]``, through the
compare with the last hit sent, into lane 3's head register. Its launching flop is clocked at 3.083 ns and
the capturing one at 2.675 ns, so the tree took 0.41 ns from it. The skew over all sinks grew from
0.318 ns (release 2.0) to 0.406 ns, because the tree now balances free flops against the gated
subtrees. The fill took 0.30 ns from this path, against 0.05 to 0.17 ns on release 2.0's worst paths.

g2: routed repair to 0.35 ns
----------------------------

The fix is in the flow's settings for this layout only: routed repair now holds 0.35 ns of setup in
sign-off's reading (``GATED_ROUTED_SETUP_MARGIN``), which covers the 0.30 ns the fill takes. Release
2.0's settings are unchanged. The flow then read +0.356 ns and the fill-aware timing +0.108 ns of setup
and +0.059 ns of hold, every mode met. Built twice at eight threads, g2's final DEF was the same byte for
byte (MD5 505f1257).

The sign-off command's whole run on g2 (``r24_gated/signoff_g2.txt``, 52 minutes on 8 jobs)
passed 28 checks and failed two::

    FAIL  crossings    17 of 18 items passed, 217 s
      fail synchroniser/u_core.g_lane_in[*].u_hit_fifo.rd_gray: u_core.g_lane_in[2].u_lane_rx.drop_gray[1]
      to u_core.u_drop_sync.meta[17]: stage 1 of 2 (u_core.u_drop_sync.meta[17]) must feed one flip-flop
      of its own clock and nothing else, and feeds scan_lockup_2_2, u_core.u_drop_sync.stable[17]
    ERROR record       0 of 1 items passed, 0 s
    figures: power_mw=45.054 setup_slack_ns=0.35518 hold_slack_ns=0.057676

The record failure only asks for the configuration's first rows in ``runs/signoff.csv``, which the
release run writes. The crossings failure is a scan chain: the stitcher ends each clock domain's stretch
of a chain wherever placement takes it, and in g2 one stretch ended on a synchronizer's first stage,
whose output then fed the lockup latch into the next domain. The stitcher already kept a first stage
from the end of a chain. It now also keeps one from the end of a domain's stretch, by trading places
with the latest flop of the same domain before it. The change does nothing to a chain that has no such
case, so releases 1.0 and 2.0 rebuild as before.

g3: no first stage before a lockup
----------------------------------

g3 is g2 with the stitcher's fix, from placement on. The chains keep their lengths (3,282, 3,283 and
3,283 flops), so ``tb/scan_chains_gated.txt`` is unchanged, and the crossings check passed all 18 items.
The flow read +0.391 ns of setup and +0.097 ns of hold, the fill-aware timing +0.182 ns of setup (the
correction lane's ``partial_high``) and +0.038 ns of hold (capture and shift, fast corner), every mode
met (``r24_gated/fill_timing_g3.txt``). The clock report gave 2.380 ns of insertion delay and 0.425 ns
of skew at the slow corner, and the worst enable slack was 1.459 ns on g1 and 2.122 ns on g3
(``r24_gated/gate_check_g3.txt``). g3 is the layout of the release run.

Power before and after
----------------------

Sign-off's power check, slow corner, on the peak span (383 to 713 us) and on the span before the lanes
join (10 to 374 us, scratch configurations from ``flow/gated/span_config.py``). Release 2.0 is run r23
on c9, release 2.1 is g2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (mW)
     - 2.0, peak
     - 2.1, peak
     - 2.0, before the join
     - 2.1, before the join
   * - ``power_mw``
     - 61.622
     - 45.054
     - 54.926
     - 29.822
   * - ``clock_power_mw``
     - 11.749
     - 7.561
     - 13.777
     - 7.343
   * - ``sequential_power_mw``
     - 28.766
     - 16.531
     - 35.534
     - 16.915
   * - ``combinational_power_mw``
     - 1.637
     - 1.489
     - 0.844
     - 0.792
   * - ``macro_power_mw``
     - 3.943
     - 3.943
     - 1.073
     - 1.073
   * - ``pad_power_mw``
     - 15.527
     - 15.529
     - 3.698
     - 3.699
   * - ``internal_power_mw`` / ``switching_power_mw``
     - 41.324 / 20.210
     - 27.484 / 17.482
     - 43.320 / 11.520
     - 22.121 / 7.615

By unit (``flow/gated/power_units.py``, logic given to the unit whose flops it reaches first):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - unit (mW)
     - 2.0, peak
     - 2.1, peak
     - 2.0, before the join
     - 2.1, before the join
   * - edge units
     - 6.152
     - 2.091
     - 6.999
     - 2.157
   * - tracking loop
     - 5.796
     - 2.166
     - 5.995
     - 2.364
   * - register file
     - 2.919
     - 0.211
     - 2.888
     - 0.213
   * - sync generator
     - 1.618
     - 0.665
     - 1.606
     - 0.657
   * - hit FIFOs
     - 1.885
     - 1.249
     - 1.876
     - 1.253
   * - BIST
     - 0.588
     - 0.434
     - 0.581
     - 0.422
   * - sorters
     - 0.898
     - 0.873
     - 5.858
     - 0.231
   * - correction lane, lane buffers (free)
     - 3.220, 2.864
     - 3.182, 2.875
     - 3.190, 3.152
     - 3.178, 3.160
   * - clock tree, leaf / upper
     - 8.425 / 3.314
     - 5.345 / 2.081
     - 9.894 / 3.859
     - 5.189 / 2.023
   * - clock gates
     - 0.007
     - 0.133
     - 0.021
     - 0.128
   * - spare cells
     - 1.298
     - 1.132
     - 1.298
     - 1.132

The peak span lost 16.6 mW, 4.95 mW below the target of 50.0 mW, and within run r23's estimate of 40 to
45 mW. The gated units lost 12.2 mW and the tree 4.3 mW. Before the lanes join the sorters' flush change
saves another 5.6 mW. The gates' load rates are in ``r24_gated/load_rates_peak.txt``: 0.0002 for the
tracking loop, 0.007 to 0.027 for the edge units, 0.016 for the FIFO slots and at most 0.108 (the sent
counter) in the register file.

Bench, coverage and mutants
---------------------------

On release 2.1's RTL the bench passed all 17 items, coverage read 99.089 % of lines and 98.126 % of
branches, and the mutant check caught 28 of 30 and 19 of 20 in control logic (``signoff run
signoff/spearmint_gated.toml --only lock,design,bench,mutants,coverage``, and the same in the whole run
on g2). Three mutants survived.

* Survivor 17 inverts ``hold_wdata[29]`` in the SPI target, as in every release, and is argued in
  ``r12_mutants.rst``.
* Survivor 103 takes the reset off lane 2's ``newest_valid_q`` in its sorter. Every reset that the flop
  misses also resets the merge, so the lane's flush is high until it locks again, at least a sync period
  later. The sorter's gate gives two edges right after the reset, both load 0 through the flush branch,
  and nothing outside the sorter reads the bit while flush is high. The pins showed no difference in any
  of the twelve runs from an all-ones start. The mutant is equivalent, but the prover did not finish in
  its time.
* Survivor 0 inverts ``newest_valid_q``'s next state in lane 1's sorter. Release 1.0's bench caught it
  with the rejoin phase of the wrap run (run r12). In release 2.1 the sorter's gate gives three edges
  after a flush ends instead of two, and the mutant flips the bit on each, so the stale bit is clear when
  the first word arrives and that phase no longer sees it. A lane's first word after a rejoin reaches the
  sorter at least four cycles after flush falls, so the stale case cannot happen there. The mutant still
  changes the function while a lane is joined: its threshold is valid only every other cycle, so releases
  by age come one cycle later, and hits leave the pins one word slot (17.4 ns) later in four of the
  bench's runs, which the bench does not time to the cycle. A word more than ``disorder_bound`` out of
  order would also be sent instead of being dropped and counted. This was shown at the sorter's ports in
  a unit bench, and argued, not simulated, at the pins. The bench is locked for this release, so no test
  was added. It is a listed weakness, and the test that would catch it is a word more than
  ``disorder_bound`` behind its lane's newest, three or more cycles after it, which must be dropped as
  late.

No mutant that only holds a gate open was drawn in this run.
