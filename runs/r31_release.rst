Run r31: sign-off of releases 2.2 and 3.0 on layouts g4 and d4
==============================================================

The sign-off command's whole run of each configuration, without the release flag and with ``--record``,
ran side by side from commit f6851ba on 6 jobs (release 2.2, 4,162 s) and 7 jobs (release 3.0, 4,691 s),
with the project checks of ``make gated-checks`` and ``make deep-checks`` beside them. The machine's memory
peaked at 36 of 48 GB. Excerpts are in ``r31_release/gated/`` and ``r31_release/deep/``.

::

  SIGNOFF PASS spearmint-gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL spearmint-deep (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_edge[3].u_edge_unit.u_buffer.g_256x48.u_macro/A_MEN 0.7099 ns (at most 0.5952)
    (the same in bist, capture and shift)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.2, g4
     - release 3.0, d4
   * - setup / hold
     - +0.020 / +0.105 ns
     - +0.864 / +0.104 ns
   * - with the fill counted (own script)
     - -0.251 ns setup (func), -0.026 ns (BIST), hold +0.093 ns: missed
     - +0.653 ns setup, +0.101 ns hold
   * - power on the peak workload
     - 45.08 mW
     - 47.48 mW
   * - static drop
     - 0.46 % VDD, 0.39 % VSS
     - 0.32 % VDD, 0.29 % VSS
   * - cells synthesized / placed, utilization
     - 48,408 / 67,555, 73.7 %
     - 48,243 / 67,651, 68.2 %
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - bench runs
     - 17 of 17, 47 s
     - 17 of 17, 65 s, lag 934 words, 0 lost
   * - DRC with the extra rules, LVS
     - clean, clean
     - clean, clean

Release 2.2's sign-off passes, and the project's timing with the fill counted (``r31_release/gated_fill_timing.txt``)
misses on the lane 3 paths that run r30 traced. Both misses stand in ``signoff/pending`` with their cause.
Release 3.0's ``A_MEN`` of edge buffer 3 is driven by ``rebuffer7048``, an ``inv_2`` 245 um from the pin, over
240 um of Metal1; the ECO rounds reported the pin over its limit and left it. A driver placed by the pin,
or a buffer there, is the fix to try next, in the ECO stage, and the fill-aware miss of release 2.2 needs
the lane 3 paths shortened or the launch clock of ``last_sent_q`` brought earlier.

Surviving mutants:

::

  15 (both): hit_merge.sv:177, a lane buffer's head_valid stuck at 1 in the merge's tie order
  17 (both): spi_target.sv:112, hold_wdata[29] inverted
  101 (control, both): track_loop.sv:209, hist_valid of the probed slot stuck at 1
  99 (control, 3.0): sync_gen.sv:149, echo_accepted stuck at 1
  103 (control, 3.0): hit_sorter.sv:115, a sorter's newest_valid_q never reset

The project checks beside the run: release 2.2's floorplan and scan check, chain file, pinout, views,
scan shift, clock-gating check (+2.212 ns), wrong-enable probe and chain-file probes passed, and its
timing with the fill counted failed as above; release 3.0's ``make deep-checks`` passed in 431 s (mode
timing, fill-aware timing, read paths, chain-file and read probes, the control on release 2.2's RTL). The
four-state reset simulation failed on both RTLs at power-up on the tracking loop's new missed-marker
assertion, which compared with an unknown ``rst_n``; commit 69cf01d mends the assertion, both runs then
pass, and synthesis of the mended RTL gives netlists byte for byte those of this run (md5 235efbf8 and
1840565e).

Not run: the release runs with ``--release``, which compare their figures with the record that this run
wrote; the power before the lanes join.
