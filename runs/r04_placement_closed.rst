r04 and r05: placed setup closed
================================

At SORT_DEPTH 4 with the BIST compare split, placement (r04) showed::

    clk_core: 68 failing endpoints, worst -1.990 ns, total -39.465 ns
    clk_out:  17 failing endpoints, worst -3.549 ns, total -54.541 ns

The clk_core paths all ended in the tracking loop's engine (``phase``, ``evt_rejected``). They started at
the edge-residual accumulator, went through its select and arithmetic shift, the 19-bit residual sum, its
magnitude and the compare against the residual limit, all in the cycle that ends the launch search. One
gate on the way drove a long wire for 2.06 ns. The limit compare and the residual register now read the
error registered at the end of the search, a cycle later. The engine serves one marker at a time, so the
only cost is one more cycle per update.

The clk_out ports fail only because the forwarded clock is ideal before the tree. Its edge really comes
through its own divider flop and the same 16 mA pad into 5 pF as the data, so the two cancel once clocks
propagate. The placement stage now sets that path's delay, 3.9 ns (0.32 ns clock to output and 3.58 ns
of pad at the slow corner, read off the data path of ``out_data[3]``), as the forwarded clock's source
latency until the tree is built. Sign-off does not see this setting.

==========  ==========  ===========  ================  ===============
run         WNS (ns)    TNS (ns)     failing points    placed cells
==========  ==========  ===========  ================  ===============
r04         -3.549      -94.006      85                65,683
r05         +0.108      0            0                 65,321
==========  ==========  ===========  ================  ===============

r05 meets the placed-setup aim (no worse than -0.43 ns, 5% of the period) with scan flops, the clock
gates, 5% derates and 250 ps of uncertainty. The equivalence check proves its netlist equal to the RTL
in functional mode. The die is 2,744 um with a 2.00 mm core at 52.9% (54.7% after placement repair).
Placement, repair and the congestion estimate take about 15 s on 8 threads.
