================================
Spearmint-TSA integration notes
================================

Spearmint-TSA keeps the previous aligner's pinout, so the quad-module board is reused. It is a 68-pad
chip, about 2.3 mm square with its seal ring, with 54 signal pads, 10 core supply pads and 4 I/O supply
pads. Timing and registers are given in Spearmint-TSA interface.

Pinout
======

Positions count from the first corner named for each side. Pads are 80 um wide. Buses are listed in
pad order, so ``hit0_data[3:0]`` means bit 3 at the lower position.

.. list-table:: West side, south to north
   :header-rows: 1
   :widths: 10 30 20

   * - pos
     - pad
     - cell
   * - 1
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 2
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 3 to 6
     - ``hit0_data[3:0]``
     - ``sg13g2_IOPadIn``
   * - 7
     - ``hit0_valid``
     - ``sg13g2_IOPadIn``
   * - 8 to 11
     - ``hit1_data[3:0]``
     - ``sg13g2_IOPadIn``
   * - 12
     - ``hit1_valid``
     - ``sg13g2_IOPadIn``
   * - 13
     - ``clk_rd``
     - ``sg13g2_IOPadIn``

.. list-table:: North side, west to east
   :header-rows: 1
   :widths: 10 30 20

   * - pos
     - pad
     - cell
   * - 1 to 4
     - ``hit2_data[3:0]``
     - ``sg13g2_IOPadIn``
   * - 5
     - ``hit2_valid``
     - ``sg13g2_IOPadIn``
   * - 6
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 7
     - VSS
     - ``sg13g2_IOPadVss``
   * - 8 to 11
     - ``hit3_data[3:0]``
     - ``sg13g2_IOPadIn``
   * - 12
     - ``hit3_valid``
     - ``sg13g2_IOPadIn``
   * - 13
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 14
     - VSS
     - ``sg13g2_IOPadVss``

.. list-table:: East side, south to north
   :header-rows: 1
   :widths: 10 30 20

   * - pos
     - pad
     - cell
   * - 1
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 2
     - VSS
     - ``sg13g2_IOPadVss``
   * - 3 to 10
     - ``out_data[15:8]``
     - ``sg13g2_IOPadOut16mA``
   * - 11
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
   * - 12
     - ``out_valid``
     - ``sg13g2_IOPadOut16mA``
   * - 13 to 20
     - ``out_data[7:0]``
     - ``sg13g2_IOPadOut16mA``
   * - 21
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 22
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 23
     - ``out_pause``
     - ``sg13g2_IOPadIn``

.. list-table:: South side, west to east
   :header-rows: 1
   :widths: 10 30 20

   * - pos
     - pad
     - cell
   * - 1
     - ``clk_core`` (south-west corner slot)
     - ``sg13g2_IOPadIn``
   * - 2
     - ``rst_n``
     - ``sg13g2_IOPadIn``
   * - 3
     - ``test_mode``
     - ``sg13g2_IOPadIn``
   * - 4
     - ``scan_en``
     - ``sg13g2_IOPadIn``
   * - 5 to 7
     - ``scan_in[2:0]``
     - ``sg13g2_IOPadIn``
   * - 8
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 9
     - VSS
     - ``sg13g2_IOPadVss``
   * - 10
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
   * - 11
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
   * - 12
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
   * - 13
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
   * - 14
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 15
     - VSS
     - ``sg13g2_IOPadVss``
   * - 16
     - ``sync_out``
     - ``sg13g2_IOPadOut16mA``
   * - 17
     - ``flag_lock``
     - ``sg13g2_IOPadOut16mA``
   * - 18
     - ``flag_alarm``
     - ``sg13g2_IOPadOut16mA``

Supplies
========

The core runs from VDD and VSS (five pads each: two pairs on the north side, two on the south and one on
the east) at the kit's core voltage, and timing is closed down to 1.08 V. The pads run from IOVDD and
IOVSS (two pads each, on the west and east sides) at the kit's I/O voltage. Every core supply pad must be
connected on the board, because the static drop budget assumes all ten. The west edge has no core supply
pad and is the part of the die furthest from one.

Clocks
======

``clk_core`` (115 MHz) and ``clk_rd`` (50 MHz) are free-running and need no phase relation. ``spi_sclk``
runs at up to 10 MHz and only during frames. ``out_clk`` is ``clk_core`` divided by 2 and goes with the
output data, so the receiver samples ``out_data`` and ``out_valid`` on its rising edge. In scan modes
``test_mode`` is high and ``clk_core`` runs at 25 MHz. In operation ``test_mode``, ``scan_en`` and
``scan_in[2:0]`` must be tied low.

Reset and start
===============

#. Apply the supplies with ``rst_n`` low and start ``clk_core`` and ``clk_rd``.
#. Keep ``rst_n`` low for at least four ``clk_rd`` cycles, then release it. The domains release in turn
   through their own synchronizers, and STATUS.reset_busy falls when the crossings are out of reset.
#. Configure over SPI as needed. The reset values suit a standard module, and all four lanes start
   enabled.
#. The chip sends sync pulses and each lane acquires on its own within about ten sync periods (356 us).
   ``flag_lock`` rises when every enabled lane is locked, and hits start to flow.

A readout reset (CTRL bit 9) restarts the lane receivers and the crossings without disturbing the loops,
for example after a readout chip has been reset. A core reset (CTRL bit 8) restarts the whole data path
and needs a new acquisition. Neither touches the registers or the counters.

Board load
==========

Every output is budgeted for 5 pF of board load. Output budgets are given at the pad with that load,
against the pin of the clock that goes with the port (``out_clk`` for the output port, ``clk_rd`` for
``sync_out`` and the flags, ``spi_sclk`` for ``spi_miso``).

Flags
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - meaning
   * - ``sync_out``
     - one ``clk_rd`` cycle per sync pulse, every 35.62 us, to all four readout chips. A pulse delayed by
       320 ns marks a launch for a lane that is acquiring.
   * - ``flag_lock``
     - every enabled lane is locked
   * - ``flag_alarm``
     - a lane went stale and left the merge. It stays high until the ALARM bit is cleared over SPI.
   * - ``out_valid``
     - the first of the four words of a hit
