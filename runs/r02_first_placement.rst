r02: first placement
====================

The first full netlist (SORT_DEPTH 8) went through the floorplan, power grid, scan insertion and global
placement. The die came out at 2,801 um, set by the core: 52.9% utilization with 63,616 cells needs a
2.06 mm core, and the bond pads and seal-ring space add 140 um a side to the pad ring.

Two groups failed setup::

    clk_out:  17 failing endpoints, worst -3.341 ns, total -53.8 ns   (out_data*, out_valid)
    clk_core:  2 failing endpoints, worst -0.37 ns                     (u_mbist fail mask)

The clk_core paths ran from an SRAM's read data (6.8 ns after the clock for the 512x64 macro) through the
64-bit compare of the memory BIST into its fail mask in the same cycle. The compare was split: byte
groups are compared and registered first, and the mask takes their OR a cycle later.

The clk_out paths are an artefact of ideal clocks and are treated in r04.

Not checked in this run: hold, clock tree, routing. The receivers lie 0.06 to 2.3 mm from their pads,
against the plan's 200 um; no placement fence holds them yet, and this stays open.
