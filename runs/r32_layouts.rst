Run r32: layouts g5 and d5, the ECO stage judged with the fill counted
====================================================================

Run r31 left one miss in each release. Layout g4 of release 2.2 passed sign-off at +0.020 ns of setup but
read -0.251 ns on lane 3's write pointer with the metal fill counted, and layout d4 of release 3.0 failed
the electrical check on edge buffer 3's ``A_MEN`` (0.710 ns of slew against 0.595 ns). Both causes were
traced on the routed databases, and the flow got one change for each. Every stage ran at eight threads
from the same netlists as run r31 (md5 235efbf8 and 1840565e).

Lane 3's write pointer on g4
----------------------------

The router's path report on g4 with the fill counted put 3.08 ns of the path into wire, against 10 ps on
ideal wires, and 0.17 ns into adverse skew. The path runs from the merge's ``last_sent_q`` through the join
compare into lane 3's write pointer logic, which is spread 500 um along the channel between lanes 2 and 3,
and two one-drive gates drive most of that wire:

::

  _041040_/Y  sg13g2_nand2_1    561 um, 4 loads   0.940 ns (slew 1.134 ns)
  _041041_/Y  sg13g2_nand2b_1   505 um, 5 loads   0.985 ns (slew 0.871 ns)

On the same database and parasitics, ``repair_timing -setup`` with 100 units of area per period tried
sizing and buffering and took every step back, so the slack stayed at -0.251 ns. Replacing ``_041041_``
by hand with a ``nand2b_2`` brought that endpoint to +0.02 ns. A scripted pass that sizes up the drivers of
nets over 100 um on every path short of the margin, and keeps a size only where the endpoint gains and no
other path falls below it, changed 25 cells and took the worst slack with the fill counted from -0.251 to
+0.132 ns, still on the unchanged routes.

Edge buffer 3's ``A_MEN`` on d4
-------------------------------

The pin is driven by ``rebuffer7048``, an ``inv_2`` placed 245 um away, and 240 um of the net runs on
Metal1 below the macro row. Design repair reported the pin in every round and changed nothing. Four
other SRAM inputs stood above 0.40 ns, the highest ``A_BIST_EN`` of edge buffer 1 at 0.520 ns.

Changes
-------

- Each routed repair round sizes up the drivers of long nets on late paths, as above, after the
  resizer's setup repair.
- Each round gives every SRAM input with more than 0.45 ns of slew, three quarters of its limit, a
  ``buf_4`` beside the pin outside the macro, so that the long wire stays on the old driver.
- The ECO stage of releases 2.2 and 3.0 extracts with the router's extractor and the fill in place after
  each round, judges setup, hold and the limits on that reading with 0.1 ns of setup margin, and
  extracts the final database again as sign-off does.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - g4 / d4 (run r31)
     - g5 (release 2.2)
     - d5 (release 3.0)
   * - route stage, first and last routed reading
     - -0.396 / +0.105 ns (g4)
     - -0.396 / +0.259 ns
     - +0.864 / +0.864 ns
   * - drivers sized up, SRAM inputs buffered (route stage)
     - none
     - 5, 2
     - 0, 5
   * - ECO stage with the fill counted
     - not judged so
     - -0.015 ns, +0.105 ns after one round
     - +0.653 ns, no round
   * - setup / hold, sign-off's slack check
     - +0.020 / +0.105 ns, +0.864 / +0.104 ns
     - +0.288 / +0.105 ns
     - +0.864 / +0.101 ns
   * - timing with the fill counted, func / BIST setup
     - -0.251 / -0.026 ns (g4)
     - +0.105 / +0.133 ns, hold +0.109 ns
     - +0.653 / +0.653 ns, hold +0.094 ns
   * - electrical check
     - d4: ``A_MEN`` 0.710 ns, failed
     - 37 of 37
     - passed, with the four pending rows of d4 reported as empty

The sign-off figures in the table are the command's slack, electrical and clocks checks alone
(``--only``), which were run first and agree with the whole runs below.

Sign-off with ``--record``
--------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` from commit d942bdb ran the project checks of both
releases (``make gated-checks`` and ``make deep-checks``, with the probes and the control, and the
four-state reset simulation of both RTLs), then both sign-off runs side by side on 7 jobs each, then the
timing with the fill counted against each run. Both runs ended ``SIGNOFF PASS`` with 29 checks, frozen,
rebuilt, levels, faults and record not applicable, and wrote their figures to ``signoff.csv``.

::

  spearmint-gated  setup +0.288 ns, hold +0.105 ns, 45.08 mW, IR 0.46 % / 0.39 %, 48,408 cells synthesized
  spearmint-deep   setup +0.864 ns, hold +0.101 ns, 47.47 mW, IR 0.32 % / 0.29 %, 48,243 cells synthesized
  both             electrical 37 of 37, DRC with the extra rules 0 markers, LVS 26 of 26, bench 17 of 17

These runs used the bench of run r31, so their mutant figures are r31's (28 of 30 and 19 of 20 for
release 2.2, 28 of 30 and 17 of 20 for release 3.0).

Surviving mutants
-----------------

The bench then got a check for each survivor that the pins can show. Each check was seen to fail with its
mutant applied by hand to a copy of the assembled RTL, and the sign-off command's mutant check, run alone
on the new bench, catches mutants 15 and 101 in both releases and 99 in release 3.0 (29 of 30 and 20 of 20
in release 2.2, 29 of 30 and 19 of 20 in release 3.0):

- 15, a lane buffer's ``head_valid`` held at 1 in the merge's tie order. The mutant sits on lanes 1 and 3,
  which the old tie phase (lanes 0 and 1 only) never met. The quiet run now has all four chips share one
  counter and acquire at one mark, and sends one true time on every lane: the hits must leave in lane
  order within 60 us and a second lane 0 hit of that time within 5 us.
- 101, the probed history slot taken as valid. The young-history check of the acquire run was written
  for releases without the first-mark wait and no longer left an invalid entry. TIMEBASE is now loaded so
  that every entry holds a launch half a period after the first mark, and a readout reset with
  ``clk_rd`` stopped leaves two pulses unsent, so one entry still holds a loaded launch at the lock.
- 99 (release 3.0), ``echo_accepted`` held at 1. Chip 3's markers in the spi run came 265 us late, the
  oldest of eight launches; the lag now grows by a period for each launch kept beyond eight.

Two survivors are equivalent from the pins, by the following reasoning and a passing bench with each
mutant applied, not by a proof:

- 17, bit 29 of the SPI write data inverted on the ``spi_sclk`` edges after a write. The core copies the
  write data within about three core cycles (26 to 35 ns) of the edge that completes the write, and the
  next rising edge comes 100 ns later at the fastest legal ``spi_sclk``. In test mode two more edges pass
  before the copy and the bit is back. The ``wrap`` and ``testmode`` runs write TIMEBASE bit 29 as 1 and
  read it back.
- 103 (release 3.0), a sorter's ``newest_valid_q`` never reset. Every reset that reaches the sorter also
  resets the merge, and the lane is flushed until it locks again, at least 17 periods later; the flush
  clears the flag before a word can enter. The sign-off command proves the same mutant equivalent in
  release 2.2, whose sorter and flush are the same, and leaves it undecided in release 3.0.
