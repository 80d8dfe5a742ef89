r06: first full pass to GDS and the first whole sign-off run
===========================================================

The r05 netlist went through lockup latches, reset and clock trees, spare cells, routing, antenna repair,
decap and filler cells, metal fill, extraction, the seal ring and the GDS merge, and then through the
whole sign-off run in the four modes at the slow, typical and fast corners. The layout stages take about
two minutes on 8 threads, the sign-off run 51 minutes on 8 cores, most of it in the DRC deck.

The flow's own figures after fill and extraction were::

    slow corner: worst setup slack 0.481 ns, worst hold slack 0.346 ns
    fast corner: worst setup slack 0.980 ns, worst hold slack 0.110 ns
    clk_core insertion delay 2.455 ns (slow), 1.098 ns (fast); skew 0.282 ns (slow), 0.135 ns (fast)
    spares: 53 groups, 2.57% of the standard-cell area; farthest flop 171 um from a group

Sign-off passed 19 groups, among them bench, mutants, coverage (98.1% of lines, 97.5% of branches),
LVS, antennas, the power grid, power (55.5 mW on the workload) and static IR drop (0.41%, 4.4 mV,
against 1.6%). Setup was met in every mode and corner (+0.503 ns in func at the slow corner), and func
and BIST hold too (+0.118 ns at the fast corner). It failed these, each for the cause given:

==============  ==============================================================  ===================================
group           first lines of the report                                      cause
==============  ==============================================================  ===================================
slack           hold/shift/slow -2.156 ns, scan_in[1] to ``...markers_rejected``  test inputs changed at the clock
                removal/capture/slow -0.616 ns, spi_cs_n to ``bit_count``         edge at the pad, racing a 2.6 ns
                                                                                 tree; 3,739 endpoints, all from
                                                                                 input ports
electrical      capacitance ``u_pad_flag_alarm/pad`` 5000 fF (at most 2095)     board load beyond the output
                slew ``u_pad_spi_miso/pad`` 2.084 ns (at most 1.2)              pads' Liberty limits; one SRAM
                slew ``...u_macro/A_BIST_MEN`` 0.644 ns (at most 0.476)         BIST pin left after BIST repair
drc             M1Fil.a1, M2Fil.a1, M3Fil.a1: 121,717 markers                  metal fill shapes of 0.6 um, under
                                                                                 the 1.0 um minimum
routing         DRT-0302 multiple pins on bterm clk_core;                      each port had a pin on the I/O
                54 nets above Metal5                                            cell and one on the bond pad, on
                                                                                 TopMetal2
structure       5 latches not listed                                           scan lockup latches
equiv, rtl      9,821 registers' next states differ                            scan not yet declared as inserted
crossings       4,145 crossings with no entry                                  crossings not yet listed
macros          bondpad_70x70 needs a lib and a model                          the platform's bond pad has none
gatesim         final/test=testmode: scan_in 000 reaches the outputs as 001    the bench expects the RTL's
                                                                                 scan placeholder, not chains
record          no row in the run table                                        run without --record
==============  ==============================================================  ===================================

The scan shift simulation through the final netlist passed (3,344 random bits through three chains of
3,280 flops, 10,032 bits checked), and so did the four-state reset simulation.

Fixes for r07: the tester drives inputs from 25% of the 40 ns test period (10 ns) after the edge and has
them settled by 40%, which the specification's clocking section now states and the test-mode port entry
holds; each signal port is one pin on Metal5 over its bond pad; fill shapes are at least 1 um wide; design
repair runs again after the BIST mode's repair; the bond pad has its own Liberty and model; the sign-off
configuration lists the lockup latches, the scan as inserted in layout with scan_en and test_mode held
at 0, the crossings by scheme, and the output pads' board load.
