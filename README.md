# Spearmint-TSA

Spearmint-TSA is a quad-module timestamp aligner and hit merger for timestamping pixel cameras. It sits
behind the four readout chips of a quad pixel-detector module, measures each chip's clock offset and rate
against its own 115 MHz core clock, corrects every hit onto that one time scale, and sends all hits out in
global time order on a 16-bit source-synchronous port. It is a 68-pad chip on IHP SG13G2 with ten SRAMs,
built flat as one level.

<img src="doc/layout.png" width="320" alt="placed chip, run r05">

The picture is the placed chip of run r05: the pad ring, the ten SRAMs in rows along the west and east
core edges, and the logic in the channels between them.

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, words, registers), `doc/integration.rst` and `doc/design_review.rst`.
Run records are in `runs/`.

## Status

The design is not signed off. The chip has been taken through global placement. Clock tree, routing,
fill, GDS and the whole sign-off run have not been run yet, so no target that needs them is met.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | placed WNS +0.108 ns, TNS 0 (ideal clocks) | run r05 |
| setup / hold uncertainty | 250 / 50 ps | in every mode's constraints | `constraints/` |
| hit ports | 9.0 ns max, 2.0 ns min to `clk_rd` | constrained, timed only at placement | run r05 |
| output port | 7.5 ns, hold 1.0 ns to `out_clk` | constrained, timed only at placement | run r05 |
| sync and flags | 8.0 ns to `clk_rd` | constrained, timed only at placement | run r05 |
| SPI | 45% of its period in and out | constrained, timed only at placement | run r05 |
| utilization at RTL freeze | 53% | 52.9% (54.7% after placement repair); RTL not frozen | run r05 |
| cells | about 32,000 placed | 56,022 synthesized, 65,321 placed (missed) | runs r03, r05 |
| clock insertion delay / skew | 3.5 ns / 0.6 ns | not measured (no clock tree yet) | |
| static IR drop | 1.6% per rail at the workload's power | not measured | |
| spare cells | 2% of cell area, every flop within 200 um | not inserted yet | |
| sustained workload | no hit lost or misordered at 12.5 Mwords/s | 0 lost, 0 misordered, 12.5 Mwords/s (12.39 Mhit/s) | bench `test=workload` |
| merge rate | at most 8 core cycles per hit | 8.0 | bench `test=drain` |
| memory BIST | all ten SRAMs pass | 10 of 10 in RTL simulation; final netlist not run | bench `test=bist` |
| DRC and LVS | clean, no waiver | not run | |

Items that the sign-off command fails and that are not yet met are listed in `signoff/pending`.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the reference model's tests,
synthesis, the layout flow through global placement with its floorplan and constraint checks, the
equivalence check of the placed netlist against the RTL, and the sign-off command's early check of the
placed layout.

Other targets: `make synth`, `make floorplan`, `make place`, `make layout`, `make eqcheck`,
`make image`. Everything is built under `build/`, which may be a link to a cache folder; nothing in it
is committed.

## Tools

The project needs the installed sign-off command `signoff` (run as `signoff run signoff/spearmint.toml`),
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, OpenROAD for pictures, Verilator, KLayout and Python 3
with pytest. Synthesis, place and route, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and the step each one runs.
