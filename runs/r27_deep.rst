Run r27: the first layouts of release 3.0 on release 1.0's die
==============================================================

Release 3.0's RTL (deep lane buffers read in two cycles, history of 16, marks 16 periods apart, the
full-buffer stale rule) was synthesized to 48,703 cells with 10,180 flops, 857,598 um2 of cells and
1,525,545 um2 of SRAM (netlist MD5 da62061e), and laid out on release 1.0's die with ``make deep-gds``.
Before the RTL was ready, a provisional netlist (release 2.1's RTL with 1,024-word lane buffers, 47,920
cells, function not checked) tried the floorplan and the flow end to end. Every stage takes under five
minutes here, so each layout ran from the floorplan to GDS at eight threads.

Floorplan
---------

The die (2,744 um), the pad ring, the port pins and the core (2,000.64 x 2,003.40 um) are read from
release 1.0's floorplan database, and every macro takes the slot of its release 1.0 namesake, found by
query. The lane buffers abut the west and east core edges with their pins facing the merge channel.

.. list-table::
   :header-rows: 1

   * - macros (west / east)
     - x (um)
     - y (um)
     - orientation
   * - edge 0 / edge 3
     - 371.52 / 1775.52
     - 2086.56
     - R0
   * - edge 2 / edge 1
     - 371.52 / 1775.52
     - 1803.06
     - MX
   * - lane 0 / lane 1
     - 371.52 / 1587.36
     - 1383.48
     - R0
   * - lane 2 / lane 3
     - 371.52 / 1587.36
     - 759.78
     - MX
   * - bank 0 / bank 1
     - 371.52 / 1587.36
     - 559.44
     - R0

The strips are 164.72 um (north), 164.72 (edge band), 83.12 and 81.56 (back to back), 287.24 (merge
channel) and 192.78 (south), 288 um less in all than release 1.0's. The macro stack is 1,189.26 um and
the floorplan rule's least height 1,709.26 um of 2,003.40. Utilization is 63.2 % at synthesis and 68.3 %
in the final layout (68,952 placed cells), checked with the pad ring against release 1.0's by
``flow/deep/check_deep.py``.

d1: release 2.1's settings
--------------------------

At placement the density by strip (``flow/deep/strips.py``) was 55.8 to 62.0 %, the north strip 60.4 /
60.9 / 61.0 % (west, centre, east) and the merge channel 61.5 / 61.8 / 61.3 %, and the picture showed an
even fill, so nothing was changed before routing. The global route left 159 gcell edges over their
adjusted capacity, every one with free tracks (tightest 98 %), at the inner top corners of lanes 2 and 3
and in the centre gap beside the lane logic, the same pattern that the provisional netlist had routed
with no DRC. Detailed routing took 246 s to 0 markers, and the flow ended at +0.697 ns of setup and
+0.087 ns of hold. Two of the project's checks failed. The clock-route check found the clock net
``clknet_9_1__f__000621_`` with 6 um of wire over edge buffer 3, against its allowance of 5 um for pin
access. The fill-aware timing missed hold in capture and shift at the fast corner by 0.0044 ns, from
``u_core.alarm_core`` to ``u_flag_sync.meta[1]/D``.

The hold miss is a test-mode path. In capture and shift the readout tree hangs off the core tree through
``u_rd_clock_mux`` and reaches the readout domain's synchronizer first stages 0.26 ns after the core flops
that feed them. In func and bist these paths are crossings with no hold check, and the flow repaired hold
in func and bist only, so nothing repaired them. Four such paths were under +0.02 ns with the fill
counted. The clock wire was a 6.3 um hop onto Metal5 at x 1778.40, 2.9 um inside edge buffer 3. The net
routed straight in the route stage's first iterations, and the repair round, which moved its driver and
leaves, rerouted it with the hop. A Metal5 blockage over the SRAMs is not possible, because 61 signal nets
(27,600 um) cross them on Metal5.

d2: the deep ECO stage
----------------------

The fix is a stage script of the deep build's own (``flow/deep/eco.tcl``, chosen by ``ECO_STAGE_SCRIPT``,
whose default keeps ``flow/eco.tcl`` for every other build). It reads func, capture and shift each as a
mode of its own, with slow and fast scenes and each scene's parasitics, so the flow's repair round and its
margins cover the scan modes. After the repair rounds it routes again every clock net that has wire over
an SRAM it has no pin on, with the fill out, and lays the fill again. One round added 62 hold buffers,
and one clock net was routed again.

.. list-table::
   :header-rows: 1

   * - ns
     - d1
     - d2
   * - setup, func and bist, slow (sign-off's extraction)
     - +0.697
     - +0.697
   * - hold, capture and shift, fast
     - +0.014
     - +0.095
   * - hold, func and bist, fast
     - +0.087
     - +0.095
   * - fill counted: setup bist / func, slow
     - +0.463 / +0.498
     - +0.463 / +0.498
   * - fill counted: hold, capture and shift, fast
     - -0.0044
     - +0.094
   * - clock insertion / skew, slow
     - 2.603 / 0.524
     - 2.603 / 0.542
   * - typical
     - 1.641 / 0.331
     - 1.641 / 0.344
   * - fast
     - 1.091 / 0.216
     - 1.091 / 0.225

The skew grew by 9 to 18 ps because the straight clock net reaches edge buffer 3's clock pins earlier.
Spares are 52 groups, 2.54 % of the cell area, farthest flop 173 um, and the route has 0 DRC markers and
no antenna violation. ``make deep-checks`` passed on d2: the GDS, the floorplan rules, spares, clock
routes, constraints, the chain file (3,393, 3,393 and 3,394 flops), the pinout against release 1.0's
document, the views, the scan shift, the clock-gating check (least enable slack +1.389 ns), every mode's
timing with and without the fill, the read paths and the chain-file probe. The final DEF's MD5 is
ed7c3517.

Read paths
----------

``make deep-read-paths`` times the lane buffers' reads on d2's own extraction at the slow corner, with the
deep constraints and with release 2.1's, which time them in one cycle (``r27_deep/read_paths_d2.txt``)::

    constraints         head registers (func)      BIST compares (bist)
    deep, multicycle    +6.828 to +7.287 ns        +6.721 to +7.492 ns
    one cycle           -1.867 to -1.408 ns        -1.974 to -1.203 ns

Hold is the same in both, +6.95 ns and more, at the edge of the read. The one-cycle figures are worse than
the design review's estimate of -0.63 ns because this layout never had to close those paths in one cycle.

The power check of the sign-off command on the first routed database, before fill (d1's ``4_route``),
read 47.4 mW on the peak workload against the goal of 50.0 mW.

The Makefile's rules for a layout's final database and GDS now stand aside when the layout folder is
the release 1.2 ECO's, which has its own in ``eco/eco.mk``. Run r26 noted the duplicate rule, and
``make -n`` of any target with the ECO's folder no longer warns of an overridden recipe.

Not run here: the sign-off command's whole run on d2 (run r29), and the DRC deck with its extra rules.
