Run r23: where release 2.0's power goes
=======================================

Release 2.1 starts from a measurement of release 2.0's final layout c9, rebuilt from commit f188b0a
(final DEF MD5 6778bb96, r22's). The sign-off power check ran alone on it, once on the
configuration's own span and once on a scratch configuration that differs only in the span::

    signoff run signoff/spearmint_compact.toml --only power -j 6 --out build/signoff/r23_power20
    python3 flow/gated/span_config.py signoff/spearmint_compact.toml 10000 374000 build/prejoin
    signoff run build/prejoin/spearmint_compact.toml --only power -j 4 --out build/signoff/r23_prejoin20

    PASS  power        5 of 5 items passed, 238 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 383300 to 713300 ns of the run's 759250
    figures: power_mw=61.622

The tables by unit come from ``flow/gated/power_units.py`` on each run's ``power/instances.tsv`` and
final netlist, and the rates from ``flow/gated/load_rates.py`` on its activity. Their outputs are in
``r23_measure/``.

Components
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure (mW)
     - peak span, 383 to 713 us
     - before the lanes join, 10 to 374 us
   * - ``power_mw``
     - 61.622
     - 54.926
   * - ``internal_power_mw``
     - 41.324
     - 43.320
   * - ``switching_power_mw``
     - 20.210
     - 11.520
   * - ``leakage_power_mw``
     - 0.089
     - 0.086
   * - ``clock_power_mw``
     - 11.749
     - 13.777
   * - ``sequential_power_mw``
     - 28.766
     - 35.534
   * - ``combinational_power_mw``
     - 1.637
     - 0.844
   * - ``macro_power_mw``
     - 3.943
     - 1.073
   * - ``pad_power_mw``
     - 15.527
     - 3.698

The core's flops and its clock tree take 40.5 of the 61.6 mW at the peak. Logic between the flops takes
1.6 mW, because almost every register holds. The target of 50.0 mW leaves 11.6 mW to recover, all of it
from the flops and the tree, since the pads and the SRAMs carry the bench's traffic.

By unit
-------

Anonymous logic and repair buffers go to the unit whose flops they reach first. The clock tree's leaf
buffers (1,304) and upper levels (313) are apart from the flops.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 14

   * - unit or group
     - flops
     - flops' mW
     - unit's mW
     - change rate
   * - edge units (four)
     - 1,784
     - 5.974
     - 6.152
     - 0.0135
   * - tracking loop
     - 1,630
     - 5.772
     - 5.796
     - 0.0012
   * - correction lane
     - 766
     - 2.900
     - 3.220
     - 0.1305
   * - register file
     - 743
     - 2.916
     - 2.919
     - 0.0047
   * - lane buffers (four)
     - 808
     - 2.757
     - 2.864
     - 0.0258
   * - hit FIFOs (four, readout clock)
     - 1,128
     - 1.799
     - 1.885
     - 0.0167
   * - sync generator
     - 392
     - 1.516
     - 1.618
     - 0.1557
   * - sorters (four, gated)
     - 1,492
     - 0.509
     - 0.898
     - load 0.0815
   * - receivers, merge, output FIFO and port, SPI, BIST, resets, synchronizers
     - 1,019
     - 2.7
     - 3.2
     -
   * - clock tree, leaf / upper levels
     -
     -
     - 8.425 / 3.314
     -
   * - spare cells (1,672, flops clocked)
     -
     -
     - 1.298
     -
   * - SRAMs / pads
     -
     -
     - 3.943 / 15.527
     -

The change rate is the fastest bit's toggle rate over the clock frequency, averaged over the unit's
flops. It is a lower bound of the load rate, because a register can load its own value, and the gates'
own load rates are read from the first gated placement. A flop that holds costs 3.3 to 3.5 uW at the
slow corner (tracking loop 5.772 mW for 1,630 flops), against 1.93 uW from the scan flop's 16.8 fJ a
cycle at the clock pin alone, because the data mux and the clock's internal nodes switch too. A leaf
buffer serves about eight sinks, and the leaf level costs 0.8 uW a sink.

Before the lanes join, each sorter's gate is open in 97 % of the cycles (8 % at the peak), because a
lane out of the merge is flushed in every cycle. The sorters and their logic then take 5.86 mW against
0.90 mW at the peak, which is what the flush change of release 2.1 recovers. The span is not judged by
the target.

What it means for release 2.1
-----------------------------

The registers that the plan gates (tracking loop, edge units, correction lane stages, register file,
sync generator launch slots, BIST, and the hit FIFO slots on the readout clock) hold 5,464 core flops
and 1,024 readout flops, and most of them change in under 2 % of the cycles. At 3.4 uW a held core flop
and 0.8 uW of leaf tree, gating 5,000 core flops at a load rate near 5 % saves about 20 mW, and the FIFO
slots save about 1.5 mW at 50 MHz, against about 1 mW for the gates and their enables. The estimate is
therefore 40 to 45 mW, below the plan's 43 to 47 mW because the measured cost of a held flop is higher
than its clock pin alone. The margin to 50.0 mW before any RTL change is -11.6 mW. Gating alone can
close it, so no other measure is needed. The first gated placement is judged by the same check before
the layout is finished.
