r11: release 1.0
================

The release run built the chip from a clean clone of commit a20a432 with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release`` once, end to end. That builds synthesis, the layout to GDS with
its clock and spare-cell checks, the floorplan check, the chain lengths against the final netlist, the
pinout document against the layout, the hand-off views, the scan shift and the four-state reset
simulation, and then runs ``signoff run signoff/spearmint.toml --release`` as its last step. The whole
target took 72 minutes on 8 cores (4,306 s), while a trial of the CI run shared the machine for 14 minutes of it. The
sign-off command ended::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS spearmint: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` says release true, with no check left unrun and nothing pending. The record check found
every main figure within 2% of ``signoff.csv`` from r10. The synthesized netlist, the final database,
DEF and Verilog are byte for byte those of the r09 layout that r10 signed off.

The excerpts in ``r11_release/`` were written by ``make excerpts EXCERPTS_NAME=r11
EXCERPTS_OUT=runs/r11_release`` from this run, and each file says what it read:

=================  ====================================================================================
file               contents
=================  ====================================================================================
``timing.txt``     worst setup and hold path of each mode at the slow and fast corners
``ports.txt``      each port's worst setup and hold slack in every mode at the slow and fast corners
``clock.txt``      insertion delay and skew of ``clk_core`` at each corner, from the project's script
``ir.txt``         static drop per rail with its worst point; maps in ``ir_VDD.png``, ``ir_VSS.png``
``layout.txt``     die, core, cells, utilization, wire, power, and the spare-cell check
``decks.txt``      DRC and LVS items and notes
``verdict.txt``    the sign-off command's summary lines
=================  ====================================================================================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r10
     - r11 (release)
   * - setup slack, func and bist, slow corner
     - +0.275 ns
     - +0.275 ns
   * - hold slack, capture and shift, fast corner
     - +0.062 ns
     - +0.062 ns
   * - DRC markers
     - 0, 863 rules
     - 0, 591 rules
   * - LVS
     - clean
     - clean, 183,312 instances, 71,726 nets, 58 ports
   * - static drop, worst rail
     - 0.40 %
     - 0.40 % (VSS, 4.29 mV)
   * - power on the workload
     - 55.6 mW
     - 55.6 mW
   * - coverage, lines and branches
     - 98.1 %, 97.4 %
     - 98.1 %, 97.4 %
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - gate-level bench runs
     - 24 of 24
     - 24 of 24, with the new checks of the drain and BIST runs

Port slacks in ``ports.txt`` come from the project's timer script (``flow/port_slacks.tcl``) on the
final database with this run's own extracted parasitics, because the sign-off tables list only each
endpoint's worst path. In func and bist the least setup slack is +1.027 ns on the output port, +4.688 ns
on the hit inputs, +3.823 ns on sync and flags and +48.8 ns on SPI. The least hold slack is +0.589 ns
(SPI) and +1.257 ns (hit inputs).

What was not checked, or checked less than in r10: with ``--release`` on a design of over 10,000 cells,
the sign-off command ran the kit's DRC deck without its extra rules (591 rules, where r10 ran 863 on
a GDS that differs from this one only in its header dates). The drc note says so. The 785 Pad.fR markers
inside the kit's pad cells are noted and not counted, as in r10. The four surviving mutants of
``r09_mutants.rst`` still survive. The BIST run time is not measured. No DRC or LVS was run on the
hand-off views themselves, only on the GDS that the GDS view copies.
