r21: chain files, fill-aware timing and the compact die's figures of c9
=====================================================================

The three layouts were built again in ``build/`` on a new machine from commit 57e7a8b onward: release
1.0 with ``make gds``, release 1.2 with ``make eco1-gds`` and the compact die with ``make compact-gds``.
Each final DEF came out byte for byte as in r20 (MD5 ``378eecfd``, ``40d3b791`` and ``6778bb96``), so
every figure below is of the released layouts, c9 for the compact die. The excerpts are in
``r21_checks/``, and the router's global-route excerpt is in ``tools/logs/r21_groute_compact.txt``.

Chain files
-----------

The bench's test-mode run now reads the chain file that ``+chains=FILE`` names. Without the plusarg the
RTL run stopped with ``ERROR the test-mode run names no chain file (+chains=FILE)``, and with a file
that does not exist with ``ERROR cannot read the chain file tb/nofile.txt``; both ended BENCH FAIL.
``make chain-file-probe`` then ran the test-mode run on both final netlists with both files
(``r21_checks/chain_file_probe.txt``, 11 s in all):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - final netlist
     - chain file
     - outcome
   * - release 1.0
     - ``tb/scan_chains.txt``
     - BENCH PASS, 3,280 flops a chain as listed
   * - release 1.0
     - ``tb/scan_chains_compact.txt``
     - BENCH FAIL, every chain out after 3,280 cycles where 3,281 or 3,282 is listed
   * - compact die
     - ``tb/scan_chains_compact.txt``
     - BENCH PASS, 3,281, 3,281 and 3,282 flops as listed
   * - compact die
     - ``tb/scan_chains.txt``
     - BENCH FAIL, chains out after 3,281, 3,281 and 3,282 cycles where 3,280 is listed

Sign-off's gate-level runs of the compact configuration (``--only gatesim``, 20 minutes on 4 jobs) then
passed ``test=testmode,chains=scan_chains_compact.txt`` on the synthesized and the final netlist from
all four starts, and failed only because the pending row of the test-mode run had nothing left to
hold (``r21_checks/gatesim_compact.txt``). The row was removed.

Timing with the fill counted
----------------------------

``make fill-timing`` extracts the final database with the router's extractor, which reads the fill as
neighbouring metal, scales the result by 1.12 and 0.88 as sign-off's parasitic corners do, and times each
mode at the slow and at the fast corner in a session of its own. Each layout took about 10 s. Worst slack
of each (``r21_checks/fill_timing_*.txt``), with sign-off's from r20 and r17:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - worst path
     - release 1.0
     - release 1.2
     - compact die (c9)
   * - setup, slow corner, with fill
     - +0.066 ns (func), +0.127 ns (BIST)
     - +0.033 ns (``reg_rdata[16]``)
     - +0.245 ns
   * - setup, slow corner, sign-off
     - +0.275 ns
     - +0.275 ns
     - +0.414 ns
   * - hold, fast corner, with fill
     - +0.046 ns (capture and shift), +0.110 ns (func)
     - +0.046 ns, +0.110 ns
     - +0.089 ns (capture and shift), +0.107 ns (func)
   * - hold, fast corner, sign-off
     - +0.062 ns
     - +0.062 ns
     - +0.091 ns

All three meet setup and hold in every mode on this reading, so no layout needed a further change. For
release 1.0 the reading equals that of its own final stage (+0.066 ns setup, +0.110 ns hold in func),
which closes on the filled database. The same extraction with the fill shapes removed first (a copy of
the script for this measurement only, ``r21_checks/nofill_timing_*.txt``) read +0.129 ns on release 1.0
and +0.292 ns on the compact die, so the fill costs the worst path 0.06 and 0.05 ns; the rest of the
distance to sign-off is the router's extractor (run r19). Release 1.2's +0.033 ns is the least margin of
any configuration, on the register read path that its ECO touched.

The check was seen to fail three ways: on the routed database before fill (``FLW-0080 ... holds no metal
fill``), on a result with a negative slack written into a copy of the compact folder (``missed on the
filled layout: func setup at the slow corner: -0.0120 ns``) and on a copy with one result file removed
(``missing .../bist_fast.txt``).

Compact die, figures of c9
--------------------------

- Global route of the tree stage's database (``make compact-groute``): demand 562,439 tracks against
  4,780,927 of raw capacity (11.8 %) and 2,799,148 after the layer adjustments (20.1 %), Metal2 the
  fullest at 33.8 % of its adjusted capacity; 60 gcell edges over their adjusted capacity by 80 tracks,
  all within their raw capacity. The routing stage's first route read 69 edges by 91 tracks.
- Density over the die (``make compact-density``, ``r21_checks/density_compact.txt``): Activ 35.79 %,
  GatPoly 15.61 %, Metal2 37.36 % of which the ring fill is 3.32 points, and Metal4 26.30 % in its
  least 800 um window (windows stepped by 100 um).
- SRAM read paths at the slow corner on the final stage's parasitics, which are sign-off's (``make
  data-paths`` with the compact settings, ``r21_checks/data_paths_compact.rst``): lane heads +0.646 to
  +0.880 ns, bank reads +0.991 and +1.201 ns, as in r20, and the edge buffers +1.677, +1.485, +1.238 and
  +1.187 ns (EB0 to EB3), each worst bit ending on the BIST comparator, 44 to 163 um from the SRAM pin to
  the first cell.
- Output registers and skew (``make compact-output-skew``, ``r21_checks/output_skew_compact.txt``): the
  seventeen registers stand at x 2,051 to 2,097 um, six of them 155 to 277 um from their pad cells, and
  the latest arrivals of ``out_data`` and ``out_valid`` spread 0.294, 0.391 and 0.383 ns about the fall of
  ``out_clk`` at the slow, typical and fast corners.
- Clock tree: root buffer at (373, 370) um, the trunk through (648, 828) and (886, 1,149) um.

DRC with the kit's extra rules
------------------------------

``signoff run CONFIG --only drc`` without the release flag runs the kit's deck with its extra rules. Each
run had its own ``--out`` and 4 jobs, and they ran one after the other with no release run beside them.
Neither needed more patience.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - layout
     - rules
     - markers
     - run time
   * - release 1.2 (``build/eco1/layout/final.gds``)
     - 863 and density
     - 0
     - 3,221 s (54 minutes)
   * - compact die, c9
     - 863 and density
     - 0
     - 2,601 s (43 minutes)

Both noted the 785 Pad.fR markers inside the kit's pad cells, where a bond pad meets its I/O cell, as
not counted, and the kit's SRAMs, pads and bond pads as black boxes (``r21_checks/drc_*.txt``). Run r16
had stopped the same run on release 1.2 after 2 hours 18 minutes on the previous machine; this machine
finished it.

Not run
-------

The fill-aware timing reads the database's fill, not the Metal2 fill that the compact GDS adds over the
pad ring's fillers and corners. The output skew uses the latest arrivals with the late derating on data
and clock, and no early arrival. The edge buffers' table gives each read bit's worst path to any
endpoint, which in func is the BIST comparator, so the edge units' own registers (+1.574 ns or more) are
not its worst.
