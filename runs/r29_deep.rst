Run r29: release 3.0's whole sign-off run on layout d2
======================================================

The sign-off command's whole run of release 3.0 on layout d2 of run r27, from the working tree at commit
c5322e3 (the RTL, constraints and layout of d2), without the release flag and with ``--record``::

    signoff run signoff/spearmint_deep.toml -j 10 --record --out build/signoff/r29_deep

Without the release flag the DRC runs the kit's deck with its extra rules, so this run is also the one
DRC with the extra rules on release 3.0's GDS. Scratch bench runs on three threads went on beside it, and a CI trial
from 42 minutes in. The bench change that kills mutant 108 (run r28) came after the run had started, so it ran the bench
without it.

It took 1 hour 59 minutes and ended SIGNOFF FAIL. 28 checks passed, and the DRC failed two global density
rules of the kit's deck (``r29_deep/verdict.txt``, ``r29_deep/decks.txt``)::

    FAIL  drc          3 of 5 items passed, 7155 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1372.00, 1372.00) in spearmint_chip
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1372.00, 1372.00) in spearmint_chip
    SIGNOFF FAIL spearmint-deep (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The deck's density step read GatPoly at 14.75 %, Metal2 at 33.86 % and Activ at 37.14 % of the die (least
35 %). The four deep lane buffers take 1.53 mm2 of macros against release 1.0's 1.07 mm2, and the macros
are black boxes with neither layer in their views, so 0.46 mm2 of the die that held cells, fill cells and
Metal2 fill in release 1.0 now holds neither. The deep flow kept release 1.0's fill rules, which have no
front-end fill tile, and release 1.0 itself passes both rules only with its smaller macros. The fix for the
next layout is the compact die's front-end fill tile, which trades Activ for GatPoly, and its smaller Metal2
fill shapes, with Activ watched against its least of 35 %. Both misses stand in ``signoff/pending``. Every
other rule of the deck, the extra rules among them, gave no marker, and LVS was clean.

Timing is closed in every mode at the slow and fast corners on sign-off's own extraction::

    func and bist, slow:     setup +0.700 ns (edge unit 0 res_new_lane[0] -> track_loop edge_sum[51]), hold +0.291 ns
    func and bist, fast:     setup +0.885 ns, hold +0.095 ns (track_loop probe_time[21] -> g_lane[0].marked_q[21])
    capture and shift, slow: setup +14.625 ns, hold +0.291 ns
    capture and shift, fast: setup +18.948 ns, hold +0.095 ns

The command's exception check lists the four multicycle lines of ``constraints/deep/func.sdc`` and
``bist.sdc`` as "not proved here, and so in need of the project's proof or assertion". Their assertions
are the RTL's ``read_after_read`` and ``head_read_edge``, which run in every bench run on the RTL and
which the read probe shows failing on a wrong lane buffer (run r28). Its equivalence check again leaves
54 of 33,142 compare points, the rate multiply's, on 20,000 random cycles.

Power and drop on the peak workload (633.3 to 958.4 us of the workload run, whose lanes lock later than
release 2.1's):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, g3 (run r26)
     - release 3.0, d2
   * - power at the slow corner
     - 45.248 mW
     - 47.395 mW
   * - static drop, VDD
     - 0.41 % (4.44 mV)
     - 0.31 % (3.37 mV)
   * - static drop, VSS
     - 0.41 % (4.42 mV)
     - 0.28 % (3.06 mV)

The power by unit is in ``r29_deep/power_units_peak.txt`` (``flow/gated/power_units.py``), beside release
2.1's in ``r26_release/power_units_peak.txt``.
The deep build draws 2.15 mW more than release 2.1, most of it in the clock tree (8.51 against 7.64 mW,
its trunk is longer on the larger die), the SRAMs (4.30 against 3.94 mW, the deep macro's read and write
energy is 68 and 86 pJ against 56 and 66 pJ), the spare cells and the sync generator, whose history of 16
doubles its launch-time registers. The power before the lanes join was not measured on release 3.0.

Memory peaked at 24.7 GB with the CI trial beside it (``r29_deep/memory.txt``). The run's excerpts are in
``r29_deep/`` (``make deep-excerpts``).
