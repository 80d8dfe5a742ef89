r12: power and static drop on the peak workload
===============================================

The specification limits the static drop at the peak workload's power, but it did not say which bench
run gives that activity. With no ``[power]`` window the sign-off command takes the run named after the
workload and counts all of it. In r11 that was the whole ``workload`` run of 766 us, of which only about
340 us ran at full rate with the lanes joined. The first 374 us pass before the lanes join, and the last
53 us drain the chip and turn the lanes off. The run also set a cluster rate of 0.5 on every edge, but
only about 9 % of its hits were edge hits. The bench leaves a cluster out while either chip has two
words waiting, and it counted every half still to be sent, those for later slots too. With a chip lag of
5 us that leaves room for about two clusters per chip in each lag, whatever the rate. A scratch copy
with a rate of 1 and the old rule still had only 409 of 4,092 hits on an edge.

What changed
------------

The workload run sets a cluster rate of 1 on every edge and ``cluster_every_slot``, under which the
backlog rule takes off the chip's own slots until the new half falls due. Every slot that a marker
leaves free then carries a cluster half. The run prints ``peak_start_ns`` and ``peak_end_ns``, from one
8 us read interval after the bench sees all four lanes joined to the start of the drain, and the
sign-off configuration names the run and this span (``[power]`` ``workload``, ``from_ns``, ``to_ns``).
The run fails when fewer than 98 % of the hits offered in the span lie on an edge. On a scratch copy of
the bench with r11's cluster settings the check failed as intended::

    713300.0 ns 372 of 4092 hits offered in the power window on an edge
    713300.0 ns ERROR edge clusters fill fewer than 98% of the hit slots in the power window
    BENCH FAIL

With the change the run passes, and the edge units drop nothing at this load::

    713300.0 ns 4092 of 4092 hits offered in the power window on an edge
    759250.0 ns EDGE_DROP 0
    FIGURE peak_start_ns 383300
    FIGURE peak_end_ns 713300
    BENCH PASS

The other eleven runs print the same logs as before. ``signoff run signoff/spearmint.toml --only
design,bench`` passes all 17 items, and the twelve runs take 21.0 s of simulation (22.3 s before),
within the bench's 40 s.

Results
-------

``signoff run signoff/spearmint.toml --only power,ir -j 3 -D layout=build/layout --out
build/signoff/peak_ir`` on the released 1.0 layout took 17 minutes. The activity comes from the
workload run on the final netlist, which passed there too::

    PASS  power        5 of 5 items passed, 445 s
            note: activity is counted from 383300 to 713300 ns of the run's 759250
    PASS  ir           2 of 2 items passed, 1019 s
    figures: power_mw=61.802
    drop/VDD  0.365 % (at most 1.6), 3.94 mV at _047005_ (1541.39, 1579.71)
    drop/VSS  0.38306 % (at most 1.6), 4.14 mV at clkbuf_leaf_433__000618_ (812.044, 1364.2)

To separate the two changes we ran the same two checks four more times, from scratch configurations
in the build folder that differ from ``signoff/spearmint.toml`` only in the bench file and the span.
The first repeats r11 exactly. Core cells are the total less the pads and the SRAMs, from
``power/instances.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 15 15 18

   * - figure
     - r11 bench, whole run
     - r11 bench, peak span
     - new bench, whole run
     - r12: new bench, peak span
     - new bench, 10 to 374 us (lanes out)
   * - power
     - 55.6 mW
     - 60.2 mW
     - 56.6 mW
     - 61.8 mW
     - 55.3 mW
   * - pads
     - 8.7 mW
     - 14.9 mW
     - 9.1 mW
     - 15.5 mW
     - 3.7 mW
   * - SRAMs
     - 2.1 mW
     - 3.2 mW
     - 2.4 mW
     - 3.9 mW
     - 1.1 mW
   * - core cells
     - 44.9 mW
     - 42.1 mW
     - 45.1 mW
     - 42.3 mW
     - 50.5 mW
   * - VDD, worst point
     - 4.20 mV, 0.389 %
     - 3.87 mV, 0.358 %
     - 4.23 mV, 0.392 %
     - 3.94 mV, 0.365 %
     - 5.04 mV, 0.467 %
   * - VSS, worst point
     - 4.29 mV, 0.398 %
     - 4.05 mV, 0.375 %
     - 4.34 mV, 0.402 %
     - 4.14 mV, 0.383 %
     - 4.97 mV, 0.460 %

Power rises from 55.6 to 61.8 mW, 4.5 mW of it from the span and 1.6 mW from the denser clusters. The
drop falls, because the drop check leaves the pads' own current out, and the pads take more than the
whole rise (8.7 to 15.5 mW). The core cells draw less at the peak than while lanes are out of the merge.
A lane that is out is flushed in every cycle, which keeps its sorter's clock gate open. The four sorters
and their clock buffers (the gated nets ``_000643_`` to ``_000646_``) take 8.1 mW with every lane out
and 0.7 mW at the peak. So the largest static drop comes before the lanes join, 5.04 mV (0.467 %) on
VDD. That is 28 % over the peak's drop on VDD and 20 % on VSS, and within the limit of 1.6 %.

Not checked
-----------

Only the power and ir checks ran on the layout, and no whole sign-off run. Gate simulation, coverage
and mutants were not run on the changed bench. The workload run passed on the final netlist inside the
power check's own simulation, and the other runs are unchanged. The record check will fail until a run
with ``--record``. ``runs/signoff.csv`` holds 55.6289 mW, 11 % below the new figure, and a trial
``--only design,bench,record`` reported that ``bench_peak_start_ns`` and ``bench_peak_end_ns`` are not
in it. The sign-off check judges the peak span only, so the drop with the lanes out stands in this
record and in the specification, not in a check. Power is at the slow corner alone, without glitches
(the power check's note), and no dynamic drop was analysed.
