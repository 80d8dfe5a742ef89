r16: the late-drop alarm held to Metal1 to Metal3, with its fill laid again
==========================================================================

Release 1.1 (r13) changed two masks more than a metal-only ECO on Metal1 to Metal3 should. The old next
state of ``alarm_core``, ``_004251_``, lost the register's D pin and was routed again whole, so its
segments on Metal4 and Metal5 and their vias went with it. The fill that the new wires displaced was
cleared and not laid again. And sign-off counted 95 rerouted nets where the ECO changes 94. Release 1.2
mends all three on the same release 1.0 database, with the same spares, the same 45 gates and the same
RTL and bench patches.

The cut of ``_004251_``
------------------------

``_004251_`` runs from its driver (an ``or4_1`` at 1260, 635 um) over Metal3 and Metal4 to the
``a21oi`` beside it, and from there over Metal4 and a Metal5 trunk of about 500 um to the D pin of
``alarm_core`` at 892, 414 um. The ECO takes that pin onto the new net ``eco1_alarm_core_next`` and gives
``_004251_`` two new loads, the A1 and S pins of the mux ``spare_2_87`` at 1080, 429 um.

``eco/late_alarm_edit.tcl`` now treats a net that loses a pin and has wire on Via3 or above as cut
rather than rerouted. It keeps the whole wire and lists the Via1 onto each lost pin.
``eco/cut_vias.py`` takes that via out of the edited DEF, with what is stacked on it at the same point
on Metal2: the Metal2 patch and the Via2. The first run took out the Via1 alone, and the router then
found no clean way onto the D pin under the Metal2 patch (a spacing fault to ``drop_order[7]`` on
Metal1). With the stack gone, the short Metal3 piece under the Via3 stays, at 0.148 um2 against the
0.144 um2 minimum area of Metal3. The new pins join the old wire by a branch, as on a net that only
gains loads: 127 um of Metal2 and 164 um of Metal3 from the Metal3 segment beside the ``a21oi``.

``r16_eco12/region.png`` shows the changed nets and the cells they join, the stub among them, drawn by
``make eco1-image``. So the old wire from that segment to the D pin stays on the net as a stub, about 600 um on Metal3 to
Metal5. A floating piece was not needed. A stub keeps the same net in LVS, and it adds no antenna area
to the new gates before the driver joins, because the driver reaches it over Metal4 at the ``a21oi``
end. The router's own check reports the stub's 16 open ends as dead ends, which no rule of the kit
counts, and LVS in the release run r17 was clean.

Fill
----

``eco/late_alarm_finish.tcl`` still clears fill within twice a layer's spacing of every new shape
(591 shapes on Metal2, 431 on Metal3, 7 on Metal1). It now lays fill again, with the flow's own fill
rules cut down to Metal1 to Metal3 (``eco/fill_rules.py``), in every 20 um tile that a new wire or a
cleared shape touches: 261 tiles, filled as 73 runs along their rows. The fill step keeps clear of the
fill that stays, so no new shape overlaps an old one, and it added 556 shapes on Metal2, 195 on Metal3
and 8 on Metal1, none above Metal3. ``make eco1-fill-density`` measures drawn metal and fill together in
those tiles from the two GDS files:

===========  ================  ==============  ===============
layer        release 1.0 (%)   cleared (%)     refilled (%)
===========  ================  ==============  ===============
Metal1       42.7              42.7            42.8
Metal2       26.9              25.4            26.6
Metal3       27.9              27.4            27.8
===========  ================  ==============  ===============

"Cleared" is the ECO layout with its new wires and without the new fill. The new wires themselves make
up most of what the clearing lost.

What changed on which layer
---------------------------

``make eco1-layers`` counts the wire, via and fill shapes that differ between the release 1.0 DEF and
the ECO's. Release 1.2 changes Metal1 to Metal3, Via1 and Via2 and nothing else. Release 1.1 had also
taken 4 shapes off Metal4, 6 off Metal5 and 4 vias each off Via3 and Via4.

=========  ===============  ==============  ==============  =============
layer      wire shapes out  wire shapes in  fill out        fill in
=========  ===============  ==============  ==============  =============
Metal1     73               80              7               8
Via1       129              189             0               0
Metal2     251              776             591             556
Via2       116              517             0               0
Metal3     86               482             431             195
=========  ===============  ==============  ==============  =============

The ``[frozen]`` table of ``signoff/spearmint_eco1.toml`` now holds Via3 to TopMetal2 with no exception,
and sign-off's frozen check passed all 15 items (ports, pins, pin order, outline, placement, base layers,
clock tree and the eight held layers) in run eco12_quick.

The 95th rerouted net
---------------------

Sign-off counted 95 rerouted nets again. Its own copies of both layouts in the frozen check's folder
(start and final DEF and Verilog) differ on exactly the 94 nets of the ECO's list, in wires and in
connections, and on nothing else but the fill. A copy of the ECO layout with release 1.0's fill put back
(run diag_fill, frozen check only) gave a count of 94. So sign-off counts the changed fill as one
rerouted item, as it did in release 1.1, where the fill was only cleared. The goal on ``nets_rerouted``
stays at 95, now with that cause in its reason. ``make eco1-rerouted`` holds the layouts to the ECO's
own list: the nets that differ must be exactly those that the ECO lists (it failed on a list with one
net taken out).

Timing
------

Slack on sign-off's own timer and extraction (``timing/MODE/CORNER/sta.tsv``) at the two changed
endpoints, setup at the slow corner and hold at the fast corner, in func. BIST reads the same, and the
test modes have 31 to 38 ns of setup on both:

=====================================  ==============  ==============  ==============
endpoint                               release 1.0     release 1.1     release 1.2
=====================================  ==============  ==============  ==============
``alarm_core`` D, setup                +6.409 ns       +6.016 ns       +5.642 ns
``alarm_core`` D, hold                 +0.439 ns       +0.426 ns       +0.425 ns
``reg_rdata[16]`` D, setup             +1.127 ns       +0.358 ns       +0.358 ns
``reg_rdata[16]`` D, hold              +0.285 ns       +0.417 ns       +0.417 ns
=====================================  ==============  ==============  ==============

The path into ``alarm_core`` runs through ``_004251_``, and its stub and branch cost 0.37 ns against
release 1.1, with 5.6 ns left. The path into ``reg_rdata[16]`` does not pass ``_004251_`` and is as in
release 1.1. The release 1.0 and 1.2 columns are the release runs of r17 (run eco12_quick read the same), and
release 1.1 is run eco_full2 of r13.

Checks
------

Run eco12_quick (``--only frozen,antenna,slack,electrical``): frozen 15 of 15, antenna passed, slack 78
of 78 with setup +0.275 ns and hold +0.062 ns as before, electrical 37 of 37. Run eco12_drc ran DRC with
the kit's extra rules, density included. Its well, front-end, back-end and density parts ended with no
marker but the 785 Pad.fR markers inside the pad cells, which sign-off notes and does not count, and the
density part found no window under or over its limits. The part with the kit's extra rules had run for
2 hours 18 minutes on one core and had not ended when this record was written, so DRC with all 863
rules is not judged on release 1.2. The release run r17 ran every check, LVS among
them. ``eco/cut_vias.py`` failed on a cut list that named the wrong via, ``eco/fill_density.py`` on a window
that it could not read, and ``eco/layer_changes.py`` on a via that it did not know.

Not done
--------

The kit's extra DRC rules on the release 1.2 layout (above). 
The stub's 16 dead ends stay in the router's own check report beside the two overlaps of r13. The
density of the new fill was judged by the deck over its own windows, and by us only in the 20 um tiles
above.
