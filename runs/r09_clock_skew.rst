r09: what the sign-off clock skew figure measures
=================================================

The sign-off command reports ``clock_skew_ns`` as 0.663 ns, while ``flow/clock_report.tcl`` reads 0.249 ns
at the slow corner and the specification allows 0.6 ns. No layout was built for this record. We read the
sign-off run of the current layout in ``build/signoff/t0`` (parasitics, slack, clocks and electrical
only), whose setup and hold figures are those of r08, and timed the same layout again with the sign-off's
libraries and extraction where its files keep too little. The figure is not the tree skew that the
specification limits. Measured as the specification means it, clk_core skew is at most 0.295 ns on this
layout, or 0.333 ns if the test-mode sinks are counted.

How the figure is made
----------------------

For every mode and corner the timing check writes one ``sink`` line per register clock pin into
``timing/MODE/CORNER/sta.tsv``. ``clock_skew_ns`` is the largest spread, latest less earliest, of these
values for any clock in any mode at any corner. It is a reported figure only. The clocks check does not
judge it, and it is not recorded in ``runs/signoff.csv``. Each value is the arrival of the pin's active
edge, counted from the same edge of the clock at its port and taken midway between the early and the late
arrival. For a flop that is the rising edge. For the scan lockup latches (``sg13g2_dllrq_1``, enabled
while ``GATE_N`` is low) it is the falling edge, on which the latch opens. Macros are left out, so the 20
SRAM clock pins are not sinks here, and neither are clock gates or dividers.

Only arrivals enter the figure, so clock uncertainty and reconvergence pessimism are not in it. The 5%
derates are in the early and late arrivals but cancel at the midpoint. At the slow corner in capture
mode, with the constraints' derates, we get::

    spare_4_158/CLK         rise  early 2.069792  late 2.345047  midpoint 2.207420   (sta.tsv 2.206796)
    scan_lockup_0_1/GATE_N  fall  early 2.698711  late 3.044764  midpoint 2.871738   (sta.tsv 2.869845)

A session with the derates set to 1.0 agrees with ``sta.tsv`` within 4 ps at every sink, in func and
capture at all three corners.

Where 0.663 ns comes from
-------------------------

Taking latest less earliest over every ``sta.tsv`` gives the figure in ``report.json``
(``"clock_skew_ns": 0.663049``)::

    0.663049 shift   slow_1p08V_125C clk_core 10129 sinks: spare_4_158/CLK 2.206796 .. scan_lockup_0_1/GATE_N 2.869845
    0.663049 capture slow_1p08V_125C clk_core 10129 sinks: spare_4_158/CLK 2.206796 .. scan_lockup_0_1/GATE_N 2.869845
    0.607787 func    slow_1p08V_125C clk_rd    1460 sinks: ...rd_level_sync.meta[0]$_DFF_PN0_/CLK 2.536397 .. scan_lockup_0_1/GATE_N 3.144184
    0.607079 func    slow_1p08V_125C clk_core  8558 sinks: spare_4_158/CLK 2.206796 .. scan_lockup_1_2/GATE_N 2.813875

So the figure is clk_core in the capture and shift modes at the slow corner. It is measured between the
falling edge at the lockup latch ``scan_lockup_0_1/GATE_N`` and the rising edge at the spare flop
``spare_4_158/CLK``. That latch sits on the readout tree. In func and BIST it is a clk_rd sink, and in
the test modes clk_core reaches it through ``u_core.u_rd_clock_mux``.

Most of the gap is in the clk_core pad cell, which passes the falling edge far later than the rising one.
These are late arrivals without derates at the slow corner in capture mode, with the sign-off's
extraction::

    u_pad_clk_core/pad       rise 0.283  fall 0.235
    u_pad_clk_core/p2c       rise 0.409  fall 1.006
    scan_lockup_0_1/GATE_N   rise 2.185  fall 2.900
    spare_4_158/CLK          rise 2.233  fall 2.819

At the pad cell's output the falling edge is 0.60 ns behind the rising one, and every sink in the chip
inherits that. The spare flop's own falling edge is 0.59 ns behind its rising one. On the rising edge the latch comes 0.05 ns before the spare flop. The
0.607 ns of func and BIST has the same cause, with ``scan_lockup_1_2`` on clk_core.

What the specification limits
-----------------------------

The specification (Floorplan, Clock trunk) gives "0.6 ns of skew to every sink, the SRAM clock pins
included". It names no mode, corner, edge or derate. We read it as the flow does. The limit applies to
the spread of the rising edge's arrival over every clock pin that clk_core drives in functional mode, at
every corner, without derates, uncertainty or reconvergence. That is 8,578 pins. 8,558 of them belong to
flops and latches, the spares and the three lockup latches on clk_core among them, and 20 are the SRAM
pins ``A_CLK`` and ``A_BIST_CLK``. The tree is balanced for the rising edge, on which every clk_core flop
captures and every lockup latch closes. The delay that the falling edge gains comes from the pad, not the
tree, and the pulse-width checks time it. On-chip variation is left to the timing checks, which apply
their own derates.

``flow/clock_report.tcl`` takes these pins and the late rising arrival with the derates set to 1.0.
Without the 20 SRAM pins they are exactly the sign-off's func sinks. Taking the early arrival instead
moves the spread by 1 ps at the slow corner and 8 ps at the fast one. The script differs from the
definition in two ways. It runs at the slow and fast corners only, and it reads the router's
``final.spef`` at both of them instead of an extraction for each corner. With the sign-off's extraction
the same measure is larger, but still well below the limit.

======================================================  ========  ========  ========
skew of clk_core (ns)                                   slow      typ       fast
======================================================  ========  ========  ========
sign-off sinks, func and BIST                           0.607     0.393     0.258
sign-off sinks, capture and shift (``clock_skew_ns``)   0.663     0.445     0.300
``flow/clock_report.tcl`` as run, router's parasitics   0.249     not run   0.110
specification, sign-off parasitics, func                0.295     0.182     0.128
specification, sign-off parasitics, test modes          0.333     0.186     0.128
======================================================  ========  ========  ========

At the slow corner the spread in func runs from ``u_core.g_lane_order[3].u_lane_buf.u_sram.g_512x64.u_macro/A_CLK``
(2.223 ns from the port) to ``u_core.g_lane_order[0].u_lane_buf.head_word_q[48]$_DFFE_PP_/CLK``
(2.518 ns). The last row counts the readout and SPI trees too (10,149 pins), which clk_core drives in
capture and shift. The limit holds even then. clk_core skew as the specification defines it does not
exceed 0.6 ns at any corner of this run.

The script brought to the definition
------------------------------------

Both differences were then removed. ``flow/clock_report.tcl`` now runs at the typical corner as well, and
reads at each corner that corner's copy of the extraction (capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off scales it). On the layout of the closure run (``runs/r09_closure.rst``)
it reads::

    corner slow: 8578 sinks, 20 of them SRAM clock pins
    insertion delay 2.328 ns at u_core.g_lane_order[0].u_lane_buf.head_word_q[48]$_DFFE_PP_/CLK (limit 3.50)
    skew 0.273 ns (limit 0.60)
    corner typ: 8578 sinks, 20 of them SRAM clock pins
    insertion delay 1.469 ns at u_core.g_lane_order[0].u_lane_buf.head_word_q[48]$_DFFE_PP_/CLK (limit 3.50)
    skew 0.170 ns (limit 0.60)
    corner fast: 8578 sinks, 20 of them SRAM clock pins
    insertion delay 0.988 ns at u_core.g_lane_order[0].u_hit_sorter.threshold_q[8]$_DFF_PN0_/CLK (limit 3.50)
    skew 0.121 ns (limit 0.60)

The specification's definition of skew (Floorplan, Clock trunk) now names the sinks, the edge, the
corners and what is left to the timing checks.

Not checked
-----------

The earlier sign-off figure of 0.72 ns is not explained, because that run's report is not kept. The rise
and fall arrivals above come from our own timer sessions on ``build/layout/final.odb`` with the sign-off's
libraries and per-corner extraction, because ``sta.tsv`` keeps only the active edge. Those sessions left
54 nets without parasitics, but they match ``sta.tsv`` within 4 ps at every sink. BIST and shift were not
timed again, since the sign-off gives them the same sinks and values as func and capture. The script's
own session puts the clk_core pad input at 2.045 ns where the sign-off has 0.28 ns. That offset cancels in
the skew, but it sets the slew into the pad and so may bear on the insertion delay, which we did not look
into. The 0.6 ns that the pad adds to the falling edge shortens the low phase at every sink. The
pulse-width checks pass, and nothing further was checked.
