r09: timing read as sign-off reads it, and the ECO stage
========================================================

Run r08 missed setup by 0.079 ns on two endpoints and left five pins over the slew limit and one hold
buffer over the load limit, although the layout's own routed report had read +0.014 ns. This run finds
why the flow and sign-off disagreed, makes the flow read the routed layout as sign-off does, and adds an
ECO stage on the filled database. The RTL and the constraints are those of r08.

Why the flow read better than sign-off
--------------------------------------

The +0.014 ns came from the routing stage, before metal fill. The flow's own report on the filled layout
of r08 read -0.230 ns on the same path, so the fill alone cost the path 0.24 ns by the router's
extraction. Three differences between the flow's parasitics and sign-off's were found on the r08 layout:

- The platform's wire values set every cut layer to 2 ohms a via in the database, where the technology
  LEF and sign-off's extraction have 20 (4 on TopVia1, 2.2 on TopVia2). The resistors of all nets summed
  to 3.25 Mohm in the flow's extraction and 13.5 Mohm in sign-off's. With the LEF's vias the router's
  extraction gives 13.48 Mohm.
- Sign-off scales the extracted capacitance by 1.12 at the slow corner (maximum RC) and by 0.88 at the
  fast one (minimum RC), and the flow read the nominal extraction at both.
- The flow's routed repair ran before fill, and nothing repaired the filled layout. Sign-off's extractor
  does not see the fill (512.3 pF grounded and 241.8 pF coupled on the r08 layout with and without it),
  while the router's adds about 4% (795 to 831 pF nominal).

Two differences remain and make the flow pessimistic. The router's extraction gives about 10% more
capacitance than sign-off's on the same layout, and its timer reads about 3% more delay on every stage
of a path from the same parasitics. On the r08 path the router's timer read -0.347 ns from sign-off's
own SPEF files, where sign-off read -0.079 ns.

What changed in the flow
------------------------

Extraction now restores the LEF's cut resistances, and so do the global-route estimates. Each extraction
is written once and copied for each corner with the capacitance unit scaled by 1.12 and 0.88, and each
corner reads its own copy (``flow/parasitics.tcl``). Repair on routed wires runs in rounds until setup
meets 0.05 ns, hold 0.03 ns and no core cell's pin breaks a slew or load limit
(``flow/routed_repair.tcl``). Each round repairs setup, then slew and load with 10% of each limit in
hand, then hold in func and BIST, then moves the new hold buffers next to the pins they delay and repairs
slew and load again. The r08 load miss was a hold buffer placed at its driver, where it took the whole
net. Legal placement, incremental global route, antenna diodes, decap in every row gap, detailed route and
fillers follow.

The final stage is split in two. The fill stage (``make fill``, ``5_fill.odb``) lays the metal fill and
times the filled layout. The ECO stage (``make eco``, ``final.odb``) reads that database and its
parasitics, and while the margins are missed it takes the fill out, runs a repair round, lays the fill
again and extracts. It writes the hand-off views, and the GDS is streamed from them. Spare cells stay
under dont_touch, and the routing layers stay Metal1 to Metal5.

In this run the routing stage took two rounds and the ECO stage one::

    [INFO FLW-0099] worst setup slack -0.171 ns, worst hold slack -0.062 ns, 5 pins over a slew or load limit
    [INFO FLW-0099] worst setup slack 0.068 ns, worst hold slack 0.012 ns, 0 pins over a slew or load limit
    [INFO FLW-0099] worst setup slack 0.068 ns, worst hold slack 0.100 ns, 0 pins over a slew or load limit
    (fill)
    [INFO FLW-0099] worst setup slack -0.037 ns, worst hold slack 0.110 ns, 0 pins over a slew or load limit
    [INFO FLW-0098] filled layout short of its margins, ECO round 1
    [INFO FLW-0099] worst setup slack 0.066 ns, worst hold slack 0.110 ns, 0 pins over a slew or load limit

Correlation
-----------

``make endpoints`` times the final database with the flow's corner parasitics, and ``flow/correlate.py``
compares it with sign-off's slack on sign-off's 200 worst endpoints of a mode, setup at the slow corner
and hold at the fast one (flow less sign-off, in ns)::

    mode  check  ends  sign-off worst  flow worst  mean diff  most optimistic  most pessimistic
    func  setup   200           0.275       0.066     -0.179           -0.038            -0.538
    func  hold    200           0.121       0.110     -0.014           -0.002            -0.028
    bist  setup   200           0.275       0.127     -0.174           -0.038            -0.538
    bist  hold    200           0.121       0.110     -0.014            0.003            -0.028
    capture setup 200          17.606      15.704     -1.820           -1.425            -1.996
    capture hold  200           0.062       0.046     -0.017            0.003            -0.031
    shift setup   200          17.606      15.704     -1.896           -1.425            -1.996
    shift hold    200           0.062       0.046     -0.017            0.003            -0.031

On setup the flow is pessimistic at every one of these endpoints, so closing at its 0.05 ns margin
leaves at least that at sign-off. On hold it is within 3 ps either way, and the routed hold margin of
0.03 ns covers that. The script fails when one of sign-off's endpoints is missing from the flow's
report, as it did when the flow listed only 200 paths per group.

Results
-------

The whole sign-off run on the ECO stage's output (``build/signoff/r09``, 10 cores, 112 minutes, most
of them in DRC while another run shared the machine) ended ``SIGNOFF OPEN``, with 28 groups passed and
only the bench's old test-mode run on the final netlist open, which the bench change of the same day
replaces (``r09_mutants.rst``)::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    SIGNOFF OPEN spearmint (not signed off): 28 passed; open: gatesim

================================================  ==============  ==============
figure                                            r08             r09
================================================  ==============  ==============
setup, func and BIST, slow corner (sign-off)      -0.079 ns       +0.275 ns
setup, flow's reading of the final layout         -0.230 ns       +0.066 ns
hold, worst mode and corner (sign-off)            +0.067 ns       +0.062 ns
pins over the slew limit / over the load limit    5 / 1           0 / 0
placed cells, utilization (sign-off)              75,165, 57.5%   74,470, 57.3%
power on the workload, slow corner                55.7 mW         55.6 mW
static IR drop, worst rail                        0.41%           0.40%
DRC markers, LVS                                  0, clean        0, clean
clk_core skew, own script, slow corner            0.249 ns        0.273 ns
================================================  ==============  ==============

The worst hold is in capture and shift at the fast corner, which the flow does not repair on its own
(func and BIST only), and which held its margin as before. The skew figure of r09 is read with the slow
corner's own extraction, which r08's was not (``r09_clock_skew.rst``).

Not checked
-----------

The flow's pessimism on setup may cost area, but the routed layout has fewer cells than r08's, so we did
not measure it further. Why the router's extraction gives 10% more capacitance than sign-off's, beyond
the fill, and where its timer's 3% comes from, was not looked into. The correlation covers the four modes,
setup at the slow corner and hold at the fast one, not the typical corner. In the test modes the flow reads
setup 1.4 to 2.0 ns worse than sign-off, always pessimistic and 15 ns from the limit, and the cause was
not looked into.
