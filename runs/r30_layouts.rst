Run r30: the mends of releases 2.2 and 3.0, layouts g4 and d4
=============================================================

Release 2.2's and release 3.0's RTL took the mends of the five errata of releases 1.0 to 2.1 (the stale
count, the lost pairing of a locked lane, the correction lane held in the data path reset, and errata D2
and D4 in release 2.2). The bench got a check for each, and both releases were laid out again: layout g4
of release 2.2 on the compact die with release 2.1's flow, and layout d4 of release 3.0 on release 1.0's
die, which also took the compact die's fill. Every stage ran at eight threads.

Fill of release 3.0 (layout d3)
-------------------------------

Layout d3 is d2's netlist with the compact die's fill, to test the fix of run r29's density misses before
the RTL changed: the front-end tile that trades Activ for GatPoly, the smaller Metal1 and Metal2 shapes
and the Metal2 fill over the pad ring's fillers and corners (3.75 % of the die). The project's density
script read Activ 35.36 %, GatPoly 17.46 % and Metal2 38.63 % on its GDS, and the flow's timing stayed at
+0.697 ns of setup and +0.095 ns of hold. Activ keeps only 0.36 points over its least 35 %.

Pre-mend failures of the new checks
-----------------------------------

The new checks ran on the RTL before the mends, with release 2.1's sizes and with release 3.0's. Every
one failed, among them:

::

  quiet   ERROR full rate at stale limit 1: ALARM 0f after 4 periods, no lane stale expected
  quiet   ERROR markers-only lane 0 at stale limit 2: ALARM 01 after 8 periods, no lane stale expected
  resets  ERROR every chip stopped at stale limit 1: lane 0 stale 21.9 to 31.9 us after its chip's last word, 72.2 to 107.8 us expected
  acquire ERROR lost pairing: ALARM 00 5.8 us after the fourth marker after the counter changes, 0C expected
  wrap    ERROR lane 1 delivered no hit on the new time base within 638.7 us of a TIMEBASE write
  bist    ERROR lane 0: 312 bad words around BIST, 193 in DROP_BAD, 0 in DROP_RX, all but one expected
  lag     ERROR core reset behind a lag of 97 us: first hit 85.5 us after the core reset, none before 9 periods (320.5 us) expected
  lag     ERROR lane 1 DROP_RX moved from 2 to 48 while lane 0's stopped chip held the merge

With the mends both releases pass 17 of 17 bench items. Three phases of the quiet run needed the bench's
sequencing to follow the new waits: the stale meeting phase, the equal-horizon phase (chip 0 back to
markers only, every lane joined, and 60 us for the tie hits to leave behind the other lanes' backlog) and
the stale windows.

A trial that counted the stale ticks only while the lane was empty, which the review of the mends
suggested (case M2) so that a stopped chip's lane would keep its words, made lanes that stop together go
stale one after another, each well after the stated wait, and the stale meeting phase found it. The count
steps at every tick again, and the interface states that a stopped chip's lane loses what it holds.

Layout g4 (release 2.2)
-----------------------

Synthesis gave 48,432 cells with 9,869 flops, 21 flops and about 230 cells more than release 2.1. The
first ECO stage left two misses that the project's checks found:

::

  fill_timing: missed on the filled layout: bist setup at the slow corner: -0.0768 ns at
    u_core.g_edge[1].u_edge_unit.u_buffer.g_256x48.u_macro/A_BIST_DIN[0]
  clock routes: 1983 clock nets, 1 with wire over an SRAM beyond its pins, 11 um in all
    clknet_leaf_0__000649_: 11 um over u_core.g_edge\[2\].u_edge_unit.u_buffer.g_256x48.u_macro

The BIST path is ``bist_data`` broadcast through 38 buffers to all ten SRAMs. It read +0.260 ns on
sign-off's extraction and lost 0.337 ns to the fill, because the routed repair took the BIST mode only to
the placement margin of 0.05 ns while the main mode got the routed margin of 0.35 ns. The routed rounds
now repair the extra modes to the routed margin and count their setup in the rounds' convergence
(``flow/routed_repair.tcl``, ``flow/extra_modes.tcl``). The clock net is a trunk net of the gated tree that
ran along the top edge of edge buffer 2, inside its outline on Metal5 beside a strap. Release 3.0's ECO
stage, which release 2.2 now takes, routes such a net again; it came back 17 um, then 26 um inside, so the
stage now blocks the crossed SRAM's outline on the crossed layer for that second route and removes the
blockage afterwards (``flow/deep/eco.tcl``).

::

  fill-aware timing: setup and hold met in every mode at the slow and fast corners
  bist setup slow 0.0726 u_core.g_edge[1].u_edge_unit.u_buffer.g_256x48.u_macro/A_BIST_DIN[0]
  clock routes: 1983 clock nets, 0 with wire over an SRAM beyond its pins

Layout d4 (release 3.0)
-----------------------

Synthesis gave 48,416 cells in sign-off's count, with 10,201 flops. The flow ended at +0.388 ns of setup
and +0.076 ns of hold (capture and shift, fast corner), with 55 spare groups (2.69 %, farthest flop
171 um) and chains of 3,400, 3,400 and 3,401 flops; its checks passed, the read paths with the multicycle
among them. The DRC with the kit's extra rules on d4's GDS read the global densities in
``r30_layouts/deep_drc.txt`` and failed only on the two pending rows of run r29, which no longer failed
and were removed:

::

  Activ      Density % = 35.36%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 17.47%  [Min = 15.00%]
  Metal2     Density % = 38.89%  [Min = 35.00%,  Max = 60.00%]

Sign-off's layout checks (size to exceptions, LVS among them, without bench, DRC, mutants and goals) ran
on g4 and d4 before the stale count was put back and passed 21 of 21 on each: setup +0.403 and +0.389 ns,
hold +0.105 and +0.075 ns, 45.19 and 47.64 mW.

Layouts after the stale count went back
---------------------------------------

Both layouts were made again from the new netlists. The ECO stage's second route of a clock net had made
release 2.2's worst path -0.006 ns, so the stage now routes such nets before its repair rounds and again
after them if a round puts one back (``flow/deep/eco.tcl``). Layout d4 then ended at +0.864 ns of setup
and +0.104 ns of hold, met the fill-aware timing, and its checks passed (``make deep-checks``, 431 s).

Layout g4 did not close. Its route stage stopped 0.10 to 0.11 ns short of the routed margin of 0.35 ns,
on lane 3's write pointer, and the ECO stage ended at -0.023 ns:

::

  u_core.u_hit_merge.last_sent_q[14] -> u_core.g_lane_order[3].u_lane_buf.write_pointer_q[8]   -0.023 (VIOLATED)
    clock network delay 2.613 ns at the launch, 2.282 ns at the capture
    _041040_ (sg13g2_nand2_1)  0.122 pF  slew 1.131 ns  0.940 ns
    _041041_ (sg13g2_nand2b_1) 0.092 pF  slew 0.865 ns  0.988 ns
  RSZ: further steps gained less than they cost

The join compare against ``last_sent`` in the merge, 400 um from lane 3's buffer, drives the lane's
write pointer through two one-drive gates with long wires, and the gated tree clocks ``last_sent_q``
0.33 ns later than the lane buffer's free-running registers. Sized up by hand in a scratch session, the
two gates gained 0.13 ns, and lane 3's macro enable (+0.13 ns), ``out_word_q`` (+0.15 ns) and lane 3's
head (+0.23 ns) came next, so the region is short by more than two gates. The resizer's area per period
was raised to 20 and to 100, and the ECO stage ended at +0.004 and +0.020 ns; the fill then takes about
0.25 ns (``make gated-fill-timing`` read -0.249 ns on the first). Layout g4 is signed off as it stands in
run r31 and the fill-aware miss stands in ``signoff/pending``.

Not checked here: the DRC with the extra rules ran on d4 before the stale count went back, and run r31
runs it again on the final d4.
