Run records
===========

Each row is a run that decided something. Times are at the slow corner (1.08 V, 125 C) with 250 ps
setup uncertainty and 5% derates; placement runs use ideal clocks and placement parasitics. The record
files beside this table give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 9 8 10 7 16 20

   * - run
     - stage reached
     - netlist
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - synthesis
     - SORT_DEPTH 8
     - +0.01 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 63,827 cells, 1.020 mm2
     - `r01_sort_depth`_
   * - r02
     - global placement
     - SORT_DEPTH 8
     - -3.341
     - -54.14
     - not run
     - 1 edge, 1 track
     - not run
     - die 2.801 mm, 52.9%
     - `r02_first_placement`_
   * - r03
     - synthesis
     - SORT_DEPTH 4
     - +0.01 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 56,022 cells, 0.907 mm2
     - `r01_sort_depth`_
   * - r04
     - global placement
     - SORT_DEPTH 4
     - -3.549
     - -94.01
     - not run
     - 16 edges
     - not run
     - die 2.744 mm, 54.5%
     - `r04_placement_closed`_
   * - r05
     - global placement
     - SORT_DEPTH 4
     - +0.108
     - 0
     - not run
     - 16 edges
     - not run
     - die 2.744 mm, 52.9% (54.7% placed)
     - `r04_placement_closed`_

.. _r01_sort_depth: r01_sort_depth.rst
.. _r02_first_placement: r02_first_placement.rst
.. _r04_placement_closed: r04_placement_closed.rst

Overflow is the placement stage's global-route estimate: the count of gcell edges over capacity, each by
one to five tracks, with every layer still showing free tracks overall. No run has reached the clock
tree, so hold is not yet measured.
