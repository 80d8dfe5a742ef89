r08: reset muxes, one pin a port, and the RTL freeze
====================================================

Two changes followed r07. The seven test-mode reset bypasses are kit muxes behind the new ``reset_mux``
wrapper, and each port keeps a single pin, on Metal5 over its bond pad. The netlist has 56,049 cells. The
bench, the mutants and coverage passed on the new RTL, and the placed netlist is equivalent to it in
functional mode. The layout stages took about two minutes, and the sign-off run 55 minutes on 12
cores. This is the run at the RTL freeze.

The project's own figures on the final layout::

    clk_core insertion delay 2.185 ns (slow), 0.948 ns (fast); skew 0.249 ns (slow), 0.110 ns (fast)
    8,578 sinks, 20 of them SRAM clock pins, measured from the clk_core pad
    spares: 57 groups, 2.74% of the standard-cell area; farthest flop 169 um from a group
    utilization at placement: 52.9% (55,971 netlist cells and the SRAMs over the core), 54.5% placed
    scan shift through every chain of the final netlist: 3,344 random bits through three chains of 3,280 flops, 10,032 bits checked, SCAN PASS

The reset muxes cleared the crossings check's reset failures in the core (2,982 registers in r07). What
was left were the SPI registers, which rst_n and a high spi_cs_n reset with no synchronizer because
spi_sclk may be stopped. They have an entry of their own now, with that reason, and the crossings check
passed on this layout in a run of its own after the whole run.

The routing check passed with the single Metal5 pins. Setup, though, came out worse than in r07 on the
same constraints::

    fail setup/func/slow_1p08V_125C: -0.078756 ns, u_core.g_lane_order[2].u_lane_buf.count_q[0]$_DFFE_PN0P_/Q
         to u_core.g_lane_order[2].u_lane_buf.evt_join_drop_q$_DFF_PN0_/D; 2 of 20364 endpoints miss
    fail slew/func/slow_1p08V_125C: 5 pins over; worst _083929_/A 2.874 ns (at most 2.5)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold18282/X 313.6 fF (at most 300)

The layout's own final report read +0.014 ns for the same corner, so the flow stopped short of its 0.05 ns
margin and sign-off's extraction took the rest. The slew and load misses sit on nets that the timing
repair on the extracted, routed layout changed, and that stage runs no design repair after it. Both are
for a scripted ECO on the routed database, and stand in ``signoff/pending`` until then.

Everything else passed: bench, mutants (86.7%), coverage (98.1% of lines, 97.4% of branches), equivalence
with the synthesized netlist and with the RTL, routing, antennas, the power grid, LVS, and DRC with no
marker counted. Hold was met everywhere, +0.067 ns at worst (shift and capture, fast corner). Power on
the workload is 55.7 mW, and the static drop 0.41% (4.41 mV) on VSS and 0.39% on VDD, whose worst point
is at (1198, 923) um on Metal1, in the central channel.

====================================  ==============  ==============
figure                                r07             r08
====================================  ==============  ==============
setup slack, func slow                +0.305 ns       -0.079 ns
worst hold slack                      +0.082 ns       +0.067 ns
routing check                         failed          passed
crossings, reset of the core          2,982 fail      passed
DRC markers                           0               0
utilization (placed, sign-off)        57.1%           57.5%
static IR drop, worst rail            0.41%           0.41%
====================================  ==============  ==============

Not run here: the bench's test-mode run passes on the RTL and the synthesized netlist but not on the final
netlist, whose scan outputs come from the chains (listed in ``signoff/pending``).
