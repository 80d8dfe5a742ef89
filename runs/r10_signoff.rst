r10: whole sign-off run with the new bench
==========================================

This run repeats the whole sign-off of the r09 layout after the bench change of ``r09_mutants.rst``:
the test-mode run now checks each scan chain's length, and new checks in existing runs catch six more
mutants. It read the same layout build as r09, and the RTL and the constraints are those of r09. The run took
about two hours on 8 cores, 118 minutes of it in DRC while another run shared the machine, and wrote
``signoff.csv``::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    SIGNOFF PASS spearmint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.275 ns in func and BIST at the slow corner and hold slack +0.062 ns in capture and
shift at the fast corner. DRC counts no marker. It notes 785 markers inside the kit's pad cells, where a
bond pad meets its I/O cell, which it does not count. Power on the workload is 55.6 mW, and the worst
static drop is 0.40%.

The gate simulations pass on the synthesized and the final netlist, the test-mode run on the final
netlist among them::

    PASS  gatesim      24 of 24 items passed

The mutant check caught 28 of 30 mutants over all modules and 18 of 20 in control logic (r09: 26 and
14). Four survive, with the reasons in ``r09_mutants.rst``: ``hit_sorter`` line 125, ``spi_target``
line 112, ``track_loop`` line 205 and ``edge_unit`` line 174. None of them was shown to be equivalent,
and no run reaches them, so they stand as known weaknesses of the bench.

Coverage is 98.1% of lines and 97.4% of branches. Not checked in this run: the project's own checks of ``make signoff`` ran on the same layout before the run
(clock insertion delay and skew at three corners, spare cells, the floorplan check, the chain lengths
against the final netlist, the scan shift through every chain and the four-state reset simulation, all
passing), not inside it.

A fresh clone's ``make gds``, in a build folder of its own, rebuilt the same synthesized netlist, final
DEF and final Verilog byte for byte, and a GDS whose records differ only in the dates of the library and
structure headers (296 of 17,361,458 records), so ``make signoff`` on a clean checkout reaches the layout
that this run signed off.
