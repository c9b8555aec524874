# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau
on three FP32 fused multiply-add lanes. It is one flat ASAP7 block of about 59,000 synthesized cells and 14 SRAM
macros, at 900 MHz at the slow corner, on a metal stack cut to seven layers. The chip holds twelve of them.

Release 1.1 makes a vertex on a shared patch edge match its neighbour's bit for bit in both directions, as a
functional ECO on the signed-off layout of release 1.0 (the specification, Shared edges).

![Routed layout](doc/layout_1_1.png)

*Final layout of release 1.1, commit 487f145 (`make eco-pictures`): store banks S0 to S7 north and south in the
west, tag macros T0 and T1 in the west middle, the lanes east of the store columns, output FIFO macros F0 to F3 at
the east edge. The ECO's added and removed cells are drawn in `runs/eco_cells.png`, and the unit, congestion and
IR-drop maps of release 1.0 in `runs/layout_maps.rst`.*

## Status

**Release 1.1 is signed off, on the layout of commit 487f145.** `make eco` takes the source patch `eco/shared_edge.patch` to a
new routed layout on the final database of release 1.0: 2,765 cells added and 429 removed, no cell of 1.0 moved or
resized, pins, outline and clock tree kept but for the listed exceptions. The whole sign-off of its configuration
`signoff/patch_evaluator_eco.toml` (run 19, `--record`) gave SIGNOFF PASS with 29 checks, the frozen check
among them, and every own check of `make eco-checks` passed on the same layout (`runs/eco_shared_edge.rst`).
The shared-edge pair check fails on release 1.0 (129 of 432 pairs) and passes on 1.1 (`runs/shared_edge.rst`).
The hand-off abstract is identical to 1.0's, and the top-level trial passed on 1.1's views
(`runs/eco_handoff.rst`).

**Its release commit is 1a25086.** `make signoff SIGNOFF_OPTIONS=--release` from a fresh clone of 29215fe with an
empty build folder (run 21) rebuilt both layouts byte for byte, gave SIGNOFF PASS for release 1.0 and passed
every own check of both releases, but the ECO's sign-off failed there: a workload name that commit 557e1ab had put
into its configuration matched none of its runs, so power and drop stopped. Commit 1a25086 removes that line, and
on the same fresh build the ECO's whole sign-off with `--release` gave SIGNOFF PASS with 30 checks, the record
check among them (run 22). Later commits change only records and documents. At one of them, bb166ab, `make
signoff SIGNOFF_OPTIONS=--release` from a fresh clone with an empty build folder passed as a whole in 47 minutes:
SIGNOFF PASS for both releases, both final DEFs byte for byte as before, every own check passed (run 23).

**Release 1.0 is signed off at commit 9d6e863** (run 13, SIGNOFF PASS, every own check passed), and its release
commit is 1f893d4: there the whole sign-off with `--release` gave SIGNOFF PASS (29 passed, the record check among
them), and `make signoff` from a fresh clone with an empty build folder rebuilt the same final DEF, byte for byte,
gave SIGNOFF PASS and passed every own check in 37 minutes (runs 14 and 15, `runs/closure_signoff.rst`). The
1.0 configuration gave SIGNOFF PASS again with the current sign-off command at commit 0c66445 (run 18). `make`
still rebuilds the 1.0 database from its frozen RTL and scripts, and the ECO starts from it. See
`doc/release_notes.rst`.

RTL freeze: the 1.0 RTL is frozen at commit 79fb269 and stays as it is. Release 1.1's RTL is 1.0's with
`eco/shared_edge.patch` applied. The outline is frozen with the RTL (237.222 x 148.500 um).

| Target | Required | Release 1.0, layout of 9d6e863 | Release 1.1, layout of 487f145 |
|---|---|---|---|
| Setup at SS, 1.111 ns, functional / shift | slack >= 0 | +44.0 ps / +384.8 ps | +44.2 ps / +384.4 ps |
| Hold at FF, both modes | slack >= 0, 1.1 at least 1.0's | +4.1 ps | +4.2 ps |
| Hold at SS, both modes | slack >= 0 | +24.8 ps | +24.8 ps |
| Insertion delay at SS (`scripts/clock_report.tcl`) | <= 350 ps | 282.3 ps | 287.5 ps |
| Skew at SS, registers and macro clock pins (`scripts/clock_report.tcl`) | <= 80 ps | 70.7 ps (sign-off 34.5 ps at registers) | 76.1 ps (sign-off 44.2 ps) |
| Static IR drop, VDD / VSS | <= 3% | 1.76% / 2.12% | 1.76% / 2.12% |
| Strap share, M6 / M7 (`scripts/strap_share.tcl`) | <= 30% | 26.9% / 7.0% | 26.9% / 7.0% |
| No shape above M7, final and hand-off GDS | none | none | none |
| DRC and LVS | no error beyond a stock block's | pass [1] | pass [1] |
| SLVT share (`scripts/slvt_share.py`) | <= 25% | 1.74% | 2.21% |
| Outline | frozen, 35,227 to 35,228 um2 | 237.222 x 148.500 um (35,227.5 um2) | the same |
| Bicubic lane-cycles per vertex | <= 224 | 182.16 (60.72 cycles, 3 lanes) | 182.16 |
| Triangle lane-cycles per vertex | <= 128 | 115.98 (38.66 cycles, 3 lanes) | 115.98 |
| Shared edges in both directions (`shared_edge`) | match bit for bit but for the listed exceptions | 129 of 432 pairs differ | 0 of 432 differ |
| Cells | about 50,000, at most 100,000 | 58,459 synthesized, 64,580 placed | 59,318 synthesized, 66,916 placed |
| Coverage, lines / branches | >= 90% | 99.65% / 99.57% | 99.67% / 99.59% |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | 93.3% / 100% |
| Power on the workload | (reported) | 91.3 mW at SS | 91.5 mW at SS |

All figures come from the whole sign-off runs (run 13 for 1.0, run 19 for 1.1) and the own checks on the same
layouts, except the shared-edge row, which is the testbench run `shared_edge` on each release's RTL.

[1] DRC ran on 72 of the die's 360 windows, with 47,411 (1.0) and 52,303 (1.1) markers in 13 rules that stock
blocks break too, not judged. LVS traced the GDS's metal and vias to the cells' pins with no device extracted
and the SRAM macros as black boxes.

Open items and known weaknesses:

- Release 1.0 still has design review case C3: a patch edge that the neighbouring patch runs in the other
  direction can differ in the last bit. Release 1.1 removes it but for the exceptions that the specification
  lists (a zero of either sign, non-finite points or overflowing differences, a quad edge against a triangle
  edge, normals, a triangle palindrome edge and a cyclic corner order). Positions away from the edges and
  normals differ in the last bits from 1.0's, and u and v move by one LSB at the points the interface
  specification lists.
- In release 1.1 a triangle's corner order is ready two cycles after setup hands the patch over, which is the
  earliest a group can issue. No hold stops an earlier issue; a simulation assertion checks it in every run.
- The ECO's detailed route of only the changed nets failed in one congested spot, so the whole design was routed
  again on its global routes (29,931 nets). Cells of 1.0 stayed in place, but their wires moved.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the required
  figures, which apply to the sustained workload (`doc/factor_figures.csv`).
- Quads at uniform factors 44 to 63 send a few vertices twice (19 in all), where the cache set function puts a
  strip point with two live row points. The reference model predicts each one.
- SRAM timing and power rest on the kit's typical-only macro views, so every path that touches a macro is an
  estimate.
- Hold at FF has 4.1 ps of slack in 1.0 and 4.2 ps in 1.1. A top level that times the block flat may read
  hold inside it a few ps worse, so it should check the block's paths once flat. The skew of the project's clock report, 70.7 ps (1.0) and
  76.1 ps (1.1) of the 80 ps allowed, comes from the macro clock pins, which hang one tree level above their
  leaves, and in 1.1 also from the ECO's new registers on leaf buffers of their own.
- The project's own equivalence step (`make equiv`, run by CI) proves the outputs, the macro pins and the clock
  gates of the placed netlist, but pairs no register, so it lets the RTL start in any state that matches. The
  sign-off command's `rtl` check pairs every register and leaves 471 of 50,244 points (1.1: 471 of 50,391) on
  random runs. `make
  equiv-fma` proves the 306 of them inside the FMA units register by register; the 165 lane operand, walker and
  sequencer points stay on random runs (`runs/fma_equivalence.rst`).
- The hand-off timing models carry no derate on their clock-to-output arcs and no bound on the reset pins; the
  integration notes say how the port timing table allows for both.
- Two mutants survive (of 50, sign-off `mutants` at d074787), and neither was proved equivalent. One ties the
  release stage of the ring handshake's reset coupling to 0. The ring node raises a request at least one ring cycle
  after it drops its answer to a core reset, so the core always sees the answer fall before the request arrives,
  and the stage never holds anything back. The overlapping ring and core resets at the end of the testbench run
  `reset_ring` pass with and without it, and the equivalence checker left it undecided at the specified clocks. The
  other inverts the write clock of one output FIFO macro. Write enable, address and data come from registers on the
  rising edge, so the falling edge writes the same word to the same entry half a cycle early. No zero-delay
  simulation can show that, because an entry is read at the earliest one cycle after its write and rewritten only
  after its vertex was accepted. See `runs/mutant_survivors.rst`. The same two survive in release 1.1. An extra
  draw with `--seed 2` on the 1.1 sources left seven survivors, for which no test was added
  (`runs/shared_edge.rst`).
- The ECO flow handles changed logic and new registers. A patch that adds or removes a clock gate or a macro, or
  moves a clock gate to another clock, stops its changed-point stage.


## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `patch_evaluator.sv` is the top |
| `model/` | bit-exact reference model in Python, the case generator and the microprogram generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, generated cases, four-state and scan benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the seven-layer technology script and the layout stages, in OpenROAD commands |
| `scripts/` | the project's own checks, the feed points and the per-factor sweep |
| `signoff/` | the sign-off configuration, the locked limits and the feed points |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

You need the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD for pictures, Verilator,
Python 3.11, KLayout's Python module (`$PYTHON_EXE`), the sign-off command `signoff`, and the four tools named
in [tools/README.rst](tools/README.rst) for synthesis, layout, four-state simulation and equivalence. `build/`
is created on first use; a link to a cache folder works too.

The test command, which CI runs, is:

    bash .ci/run

It runs two sequences side by side. The first checks that the four tools are on PATH, then runs release 1.0's
model self-tests, unit benches, the sign-off command's function checks (lock, design, testbench, mutants,
coverage), the flow through placement with its floorplan check, the equivalence check of the placed netlist and
of its FMA units, and the sign-off command's early checks on the placed design. The second writes release 1.1's
patched sources (`make eco-src`) and runs their model self-tests, their unit benches and the sign-off command's
function checks on the ECO's configuration. It passes when all 13 steps pass. In fresh clones with an empty
HOME it passed in 12 minutes at commit 38ffc9d and in 14 minutes at 0b6bab5, on a machine busy with other runs.

Other targets:

| Target | What it builds |
|---|---|
| `make place` | synthesis to the scan-stitched placement |
| `make gds` | the final database, DEF, netlist, SPEF per corner and GDS |
| `make signoff` | everything from a clean checkout, the whole sign-off run (`SIGNOFF_OPTIONS=--record` or `--release` passes options to it) and the project's own checks |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest (see the integration notes) |
| `make trial` | the top-level trial from the hand-off folder alone, outside CI |
| `make reports` | release 1.0's clock arrival, port timing, scan enable, top-level power and pin tables, in a copy of the integration notes in `build/reports/`, and the path record `runs/signoff_paths.rst`, after `make signoff` and `make handoff` |
| `make hold-report` | the hold buffers of the final layout by class, mode and corner |
| `make maps doc-pictures` | the README picture and the unit, congestion and IR-drop maps in `runs/` |
| `make eco-src`, `make eco-synth` | the ECO of release 1.1: the sources with the patches of `eco/` applied, in `build/eco/src/`, and their netlist |
| `make eco` | the ECO's layout on the routed 1.0 database, to its final views and GDS in `build/eco/final/` (see `flow/README.rst`) |
| `make eco-checks` | the project's own checks on the ECO's layout, and the equivalence of its netlist and the patched RTL |
| `make eco-frozen` | the frozen table of the ECO's sign-off configuration, `signoff/patch_evaluator_eco.frozen.toml` |
| `make eco-handoff` | the hand-off folder of release 1.1, `build/handoff_eco/`, from the ECO's final views, with the views and checks of `make handoff` |
| `make eco-abstract-compare` | the comparison of the ECO's abstract and feed points with release 1.0's, which fails on any difference |
| `make eco-trial` | the top-level trial from `build/handoff_eco/` alone, in `build/trial_eco/` |
| `make eco-reports` | the tables of the integration notes from the ECO's layout, models and sign-off run, their change from release 1.0, and the path record `runs/eco_signoff_paths.rst` |

A stage is redone only when the content of its inputs changes.

## Sign-off

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator.toml` on top of the
locked limits. Only its verdict SIGNOFF PASS signs the block off. The project's own scripts cover what the
command does not measure: the four-state reset run, the scan shift through every chain, the SLVT share, the
outline and utilization, insertion delay and skew, the strap share and the absence of shapes above M7, on the
final GDS and on the handed-over copy.

The ECO of release 1.1 is signed off with `signoff/patch_evaluator_eco.toml`, on the same locked limits, with
the patched sources of `build/eco/src/`, the ECO's final views and a frozen table against the 1.0 layout
(`make eco-frozen`). `make eco-checks` runs the project's own checks on the ECO's layout. See `flow/README.rst`
and `runs/eco_shared_edge.rst`.
