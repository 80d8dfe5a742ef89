r07: the fixes of r06, whole sign-off run again
=============================================

The r06 fixes went in together: tester input timing in the test modes, fill no narrower than 1 um,
design repair after the BIST mode's repair, bond pad views, and the sign-off entries for the lockup
latches, the scan inserted in layout, the crossings and the output pads' board load. The netlist was
synthesized again from the same RTL (56,111 cells). The layout stages took 2 minutes 20 seconds, the
sign-off run 56 minutes on 10 cores.

Sign-off passed 26 groups. Every mode met setup and hold at every corner, the electrical checks passed,
equivalence with the synthesized netlist and with the RTL passed in functional mode, and DRC passed with
no marker (the 785 Pad.fR markers where a bond pad meets its I/O cell are noted and not counted)::

    setup/func/slow_1p08V_125C    +0.305 ns
    hold/shift/fast_1p32V_m40C    +0.082 ns   (worst hold of all modes and corners)
    hold/capture/slow_1p08V_125C  +0.303 ns   (was -2.156 ns in r06)
    drc                           0 markers   (was 121,717)
    ir                            0.41%, 4.43 mV on VDD and VSS

========================  ==============  ==============
figure                    r06             r07
========================  ==============  ==============
setup slack, func slow    +0.503 ns       +0.305 ns
worst hold slack          -2.156 ns       +0.082 ns
DRC markers               121,717         0
failed groups             11              3
power on the workload     55.5 mW         56.3 mW
========================  ==============  ==============

Three groups still failed. The routing check stopped on DRT-0302 (multiple pins on the port clk_core)
and counted 54 ports on TopMetal2: the bond pad placement gives each port a pin on TopMetal2 before the
flow's own Metal5 pin, so every port had two. The floorplan stage now destroys that pin first. The
crossings check reported 2,982 registers reached by rst_n directly in func and BIST. Tracing one of them
(``u_core.g_edge[0].u_edge_unit.check_valid``) back through its reset tree led to an o21ai and an a21oi
into which synthesis had folded the test-mode bypass ``test_mode ? rst_n : dp_run``. As gates, the
constant test_mode no longer cuts the rst_n input, so the check sees the raw reset on every register of
the domain. The seven bypasses now sit on a kit mux behind a ``reset_mux`` wrapper, like the clock muxes.
The bench's test-mode run on the final netlist failed as in r06 and is listed in ``signoff/pending``.
