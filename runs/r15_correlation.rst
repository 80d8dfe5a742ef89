r15: why the flow reads timing worse than sign-off
==================================================

Since r09 the flow's reading of the final layout has been 0.04 to 0.54 ns worse than sign-off's on setup
in func and BIST, and 1.4 to 2.0 ns worse in capture and shift. In the release 1.1 ECO (r13) the flow's
timer, reading sign-off's own parasitics, put the path from STATUS into ``reg_rdata[16]`` at +0.211 ns
where sign-off put it at +0.358 ns. This run traces both differences to their parts on the release 1.0
layout and the ECO layout, and measures a set of timing settings that reads as sign-off does. No layout was
built. The RTL, the constraints and both layouts are those of r13 and r14.

What was run
------------

Sign-off's slack check on the release 1.0 final layout (``build/signoff/corr_slack``, 4 jobs, 8 minutes)
read the same figures as r10::

    PASS  slack        78 of 78 items passed, 468 s
    figures: period_ns=8.695 setup_slack_ns=0.27493 hold_slack_ns=0.061785

For the ECO layout we used sign-off's parasitics and timing of run eco_full2, whose input is the same
database. The flow's timer then timed the final database of each layout in every mode, with one setting
changed at a time. ``flow/correlate.py`` compares each reading with sign-off's slack on sign-off's 20
worst setup endpoints of a mode at the slow corner and 20 worst hold endpoints at the fast corner. Its
new option ``--ports`` counts the output ports too, which the script had left out. In capture and shift
those are the 20 worst endpoints, and there the release flow reads 2.6 to 2.7 ns worse, not the 1.4 to
2.0 ns of the register endpoints alone. ``flow/net_parasitics.py`` compares the resistance, capacitance
and Elmore delay of nets in two SPEF files.

Settings that agree
-------------------

Both timers read the same constraint files. The 5% derates (early and late, on cells and on nets, clock and
data alike), the uncertainty of 0.25 ns for setup and 0.05 ns for hold, the ``sg13g2_buf_4`` driver at every
input and the 5 pF board load are set there, and sign-off's ``effective.sdc`` shows them unchanged. Both
time on-chip variation with pessimism removal on the same pin. The SRAM and I/O views are the same files at
each corner (sign-off's copies of the SRAM views equal the kit's, which the flow reads), and the bond pad's
view holds no arc and no capacitance. Timing both corners in one session, as the flow does, reads the same
as one corner a session, as sign-off does (to 1 ps).

With sign-off's parasitics and sign-off's standard-cell Liberty, the flow's timer reads every path between
flip-flops to within 1 ps of sign-off, clock latency and pessimism removal included
(0.162 ns removed by both on ``head_word_q[25]``). Derates, pessimism removal, uncertainty and port settings
therefore account for none of the difference.

Causes
------

**Standard-cell Liberty.** The flow reads the kit's ``libs.ref`` files (revision 0.1.4) and sign-off reads
the copies in the flow platform (revision 0.1.3). The newer tables are 2 to 4% slower per stage (a
``sg13g2_buf_1`` on the ``reg_rdata[16]`` path takes 0.325 ns against 0.313 ns). This is the 3% that r09
put down to the timer. It is all of the ECO's difference: with the platform's Liberty the flow's timer reads
+0.357 ns on sign-off's parasitics, against sign-off's +0.358 ns.

**Pad nets.** The nets from each I/O cell to its bond pad and port carry no wire. The router's extraction
gives each of these 54 nets 1.81 pF at the slow corner from the pin shapes of the pad and the bond pad.
Sign-off's extraction writes no parasitics for a net without wire, so its timer reads the pad's Liberty pin
capacitance alone, which already holds the pad's metal. On ``hit3_valid`` the input pad's delay is 2.61 ns
in the flow and 0.91 ns at sign-off, and every output pad drives 1.8 pF more than the 5 pF board load. This
is nearly all of the difference in capture and shift, where the worst paths start or end at ports. In func
and BIST the clock pad is common to both ends of the worst paths, so it cancels there.

**Metal fill.** The router's extraction counts the fill as neighbouring metal, and sign-off's does not.
Sign-off's extractor, run on sign-off's copy of the layout with and without the fill, wrote the same file.
Fill adds 35.5 pF (4.6%) to the router's nominal extraction (807.5 against 771.9 pF).

**Extraction.** Without the fill and the pad nets, the router's extraction still holds 2.8% more
capacitance than sign-off's (771.9 against 751.1 pF) and 8% more on the median net. A two-pin net gets
about 0.18 fF more, and each further pin about 0.08 fF, while large nets such as the clock tree's come out
0 to 1% lower. Resistance agrees to 0.5% (13.65 against 13.71 Mohm). The extra capacitance adds 2 to 5 ps
per stage on chains of short nets (``write_pointer_q[8]``, 30 stages, 0.10 ns). The extractor's options for
the reach of coupling, the depth of context and the coupling threshold move the total by at most 1.6%.

**Timer.** On the same Liberty and parasitics the flow's timer gives the SRAM data outputs a slower edge
(0.112 ns against 0.089 ns on ``A_DOUT[25]``, from the load-indexed transition table), which costs 10 to
12 ps on the SRAM read paths. On paths that a lockup latch launches on the falling clock edge, it removes
0.061 ns of clock pessimism where sign-off removes 0.118 ns (``drop_count[7]`` through SCD in capture).

Parts of the difference
-----------------------

Each column is the change in setup slack (ns) when the flow takes over that part of sign-off's reading,
in the order given. "Timer" is what remains with sign-off's Liberty and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 8 8 8 8 8 9

   * - endpoint (mode)
     - flow
     - Liberty
     - pad nets
     - fill
     - extraction
     - timer
     - total
     - sign-off
   * - ``head_word_q[25]`` of lane 3 (func)
     - +0.168
     - +0.036
     - 0
     - +0.046
     - +0.014
     - +0.012
     - +0.107
     - +0.275
   * - ``lane_groups[31]`` (func)
     - +0.229
     - +0.058
     - 0
     - +0.020
     - +0.021
     - +0.010
     - +0.110
     - +0.339
   * - ``horizon_adv_q`` of lane 1 (func)
     - +0.127
     - +0.195
     - 0
     - +0.109
     - +0.056
     - 0
     - +0.359
     - +0.486
   * - ``write_pointer_q[8]`` of lane 1 (func)
     - +0.066
     - +0.263
     - 0
     - +0.063
     - +0.101
     - +0.001
     - +0.428
     - +0.493
   * - ``scale_span[9]`` (func)
     - +0.150
     - +0.216
     - 0
     - +0.088
     - +0.075
     - +0.001
     - +0.381
     - +0.531
   * - ``flag_lock`` (capture)
     - +12.381
     - +0.029
     - +2.482
     - +0.219
     - -0.026
     - -0.003
     - +2.702
     - +15.083
   * - ``shift[0]`` of lane 3 from ``hit3_valid`` (capture)
     - +15.704
     - +0.216
     - +1.543
     - +0.082
     - +0.061
     - -0.001
     - +1.902
     - +17.606
   * - ``drop_count[7]`` through SCD (capture)
     - +16.861
     - +0.038
     - +1.341
     - +0.011
     - +0.003
     - +0.057
     - +1.450
     - +18.311
   * - ``reg_rdata[16]`` (func, ECO layout)
     - +0.035
     - +0.147
     - 0
     - +0.138
     - +0.037
     - +0.001
     - +0.323
     - +0.358

Func and BIST share their worst paths. Shift reads as capture on these endpoints. On hold the release flow
reads 8 to 31 ps worse than sign-off, nearly all of it from the Liberty.

A flow that reads as sign-off
-----------------------------

We timed the release 1.0 final layout with three settings that a later flow can take:

- the standard-cell Liberty of the flow platform at both corners, which sign-off reads;
- the extraction without the metal fill;
- no parasitics on nets that carry no wire, so that the pads are timed by their Liberty.

``flow/correlation_parasitics.tcl`` writes such parasitics from a database and leaves the database as it
was. ``make endpoints`` then read them with ``SLOW_LIBS`` and ``FAST_LIBS`` pointing at the platform's
standard-cell files. Flow less sign-off (ns), on sign-off's 20 worst endpoints of each mode, output ports
included:

===========================  ================  ================  ================  ================
reading                      func setup        BIST setup        capture setup     shift setup
===========================  ================  ================  ================  ================
release flow                 -0.428 to -0.058  -0.381 to -0.058  -2.701 to -2.596  -2.701 to -2.596
settings, own extraction     -0.101 to -0.009  -0.076 to -0.009  -0.026 to +0.029  -0.026 to +0.029
settings, sign-off's RC      -0.012 to 0       -0.012 to 0       -0.001 to +0.005  -0.001 to +0.005
===========================  ================  ================  ================  ================

Hold is within 5 ps either way in every mode with both parasitics (the release flow reads -0.031 to -0.008
ns). On sign-off's parasitics the settings bring every mode within 0.012 ns. On the 20 worst register
endpoints of capture, which lie behind the ports, the lockup latch's path stays 0.057 ns pessimistic from
the timer alone. On the router's own extraction, func keeps three endpoints outside 0.05 ns
(``write_pointer_q[8]``, ``scale_span[9]`` and ``horizon_adv_q`` at -0.101, -0.076 and -0.055 ns) and BIST
the last two. On the ECO layout the settings read ``reg_rdata[16]`` at +0.320 ns from the router's
extraction and +0.357 ns from sign-off's.

The remaining part is the extractor's extra capacitance on short nets, and no single capacitance scale
removes it, since the long nets need none. With the corners' scales lowered from 1.12 and 0.88 to 1.105 and
0.868, func still reads ``write_pointer_q[8]`` 0.055 ns worse and capture reads ``flag_lock`` 0.059 ns
better than sign-off. At 1.09 and 0.856 func comes within 0.028 ns and ``flag_lock`` reads 0.088 ns better.
The extractor's older engine (e6c046fa) without fill reads func to -0.064 ns and capture to +0.041 ns. So
with the router's extraction the flow can come within about 0.1 ns of sign-off on the worst endpoints,
pessimistic on logic paths, and within 0.05 ns only where it reads sign-off's extraction. The routed setup
margin of 0.05 ns and hold margin of 0.03 ns cover the 0.029 ns and 0.005 ns by which the settings read
better than sign-off.

Checks
------

``flow/correlate.py --within 0.05`` fails when the flow reads any compared endpoint more than 0.05 ns
from sign-off, and it failed on the release flow's reading (``setup: the flow reads 0.428 ns from
sign-off, more than 0.050``). With ``--ports`` it failed on a report with the output ports taken out
(``20 of sign-off's worst endpoints are not in the flow's report, first flag_lock``), and it still fails
on a line it cannot read. ``flow/net_parasitics.py`` failed on a SPEF with a cut capacitance line
(``unreadable line: 7 *2:6``), on an unknown capacitance unit and on a net that one file lacks.
``flow/correlation_parasitics.tcl`` stopped with FLW-0071 when given ``&`` as the slow corner's scale,
which ``sed`` writes into the unit line. Its other runs reported ``54 nets without wire left out``
on both layouts, and its slow corner file holds the same parasitics as an extraction with the fill
destroyed by hand and the pad nets cut from the file (equal totals over all 69,958 nets).

Not checked
-----------

The typical corner was not compared. No layout was built with the settings, so their effect on repair,
area and run time is not known. We did not find out whether the kit's revision 0.1.4 of the standard-cell
Liberty or the platform's 0.1.3 is nearer to silicon, nor what the fill adds in silicon, which neither
extraction now counts (r09 measured about 4%). Why the router's extractor adds capacitance for each pin,
and which timer removes the right pessimism on paths between opposite clock edges, were not traced
further. The SRAM output slew was compared on one path only.
