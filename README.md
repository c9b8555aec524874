# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau
on three FP32 fused multiply-add lanes. It is one flat ASAP7 block of 58,459 synthesized cells and 14 SRAM
macros, at 900 MHz at the slow corner, on a metal stack cut to seven layers. The chip holds twelve of them.

![Routed layout](doc/layout.png)

*Final layout of commit 9d6e863 (`make doc-pictures`): store banks S0 to S7 north and south in the west, tag
macros T0 and T1 in the west middle, the lanes east of the store columns, output FIFO macros F0 to F3 at the east
edge. The unit, congestion and IR-drop maps are in `runs/layout_maps.rst`.*

## Status

**Signed off.** The whole sign-off run at commit 9d6e863 (run 13, `make signoff SIGNOFF_OPTIONS=--record`) gave
SIGNOFF PASS (28 checks passed, 6 not applicable), and every own check of `make signoff` passed on the same final
layout; see `runs/closure_signoff.rst`. Its figures are the record in `runs/signoff.csv`. That layout has the
frozen outline as settings, the bus pins in bit order, M6 straps of 0.544 um, scan chains restitched by clock-tree
leaf and hold repair by need. The hand-off views (`make handoff`) were tried in a top-level trial (`make trial`,
`runs/top_trial.rst`), which reached every pin, joined every supply strap and met every interface at SS and FF.
Release 1.0 is commit 1f893d4: there the whole sign-off with `--release` gave SIGNOFF PASS (29
passed, the record check among them), and `make signoff` from a fresh clone with an empty build folder rebuilt the
same final DEF, byte for byte, gave SIGNOFF PASS and passed every own check in 37 minutes (runs 14 and 15). See
`doc/release_notes.rst`. The table's figures are those of run 13, which runs 14 and 15 repeated.

RTL freeze: the RTL is frozen at commit 79fb269. Later RTL changes need a reason from a report, a review or a
failing test. The outline is frozen with it (237.222 x 148.500 um).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.111 ns, functional / shift | slack >= 0 | +44.0 ps / +384.8 ps | sign-off `slack`, 9d6e863 |
| Hold at FF, both modes | slack >= 0 | +4.1 ps | sign-off `slack`, 9d6e863 |
| Hold at SS, both modes | slack >= 0 | +24.8 ps | sign-off `slack`, 9d6e863 |
| Insertion delay at SS | <= 350 ps | 282.3 ps (sign-off mean arrival 237.5 ps) | `scripts/clock_report.tcl`, 9d6e863 |
| Skew at SS, registers and macro clock pins | <= 80 ps | 70.7 ps (sign-off 34.5 ps at registers) | `scripts/clock_report.tcl`, 9d6e863 |
| Static IR drop, VDD / VSS | <= 3% | 1.76% / 2.12% | sign-off `ir`, 9d6e863 |
| Strap share, M6 / M7 | <= 30% | 26.9% / 7.0% | `scripts/strap_share.tcl`, 9d6e863 |
| No shape above M7, final and hand-off GDS | none | none | `scripts/check_gds_layers.py`, 9d6e863 |
| DRC and LVS | no error beyond a stock block's | pass, with DRC run on 72 of the die's 360 windows (47,411 markers in 13 rules that stock blocks break too, not judged) and LVS tracing the GDS's metal and vias to the cells' pins with no device extracted and the SRAM macros as black boxes | sign-off `drc`, `lvs`, 9d6e863 |
| SLVT share | <= 25% | 1.74% | `scripts/slvt_share.py`, 9d6e863 |
| Outline | frozen, 35,227 to 35,228 um2 | 237.222 x 148.500 um die (35,227.5 um2), 48.00% starting utilization | sign-off `goals`, `scripts/check_floorplan.py`, 9d6e863 |
| Bicubic lane-cycles per vertex | <= 224 | 182.16 (60.72 cycles, 3 lanes) | testbench `workload`, 9d6e863 |
| Triangle lane-cycles per vertex | <= 128 | 115.98 (38.66 cycles, 3 lanes) | testbench `workload`, 9d6e863 |
| Cells | about 50,000, at most 100,000 | 58,459 synthesized, 64,580 placed (742 hold buffers) | sign-off `size`, `make hold-report`, 9d6e863 |
| Coverage, lines / branches | >= 90% | 99.65% / 99.57% | sign-off `coverage`, 9d6e863 |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | sign-off `mutants`, 9d6e863 |
| Power on the workload | (reported) | 91.3 mW at SS | sign-off `power`, 9d6e863 |

Open items and known weaknesses:

- A patch edge that the neighbouring patch runs in the other direction can differ in the last bit (design
  review case C3). Edges run in the same direction, and every corner, are exact.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the required
  figures, which apply to the sustained workload (`doc/factor_figures.csv`).
- Quads at uniform factors 44 to 63 send a few vertices twice (19 in all), where the cache set function puts a
  strip point with two live row points. The reference model predicts each one.
- SRAM timing and power rest on the kit's typical-only macro views, so every path that touches a macro is an
  estimate.
- Hold at FF has 4.1 ps of slack. A top level that times the block flat may read hold inside it a few ps
  worse, so it should check the block's paths once flat. The skew of the project's clock report, 70.7 ps of the
  80 ps allowed, comes from the macro clock pins, which now hang one tree level above their leaves.
- The project's own equivalence step (`make equiv`, run by CI) proves the outputs, the macro pins and the clock
  gates of the placed netlist, but pairs no register, so it lets the RTL start in any state that matches. The
  sign-off command's `rtl` check pairs every register and leaves 471 of 50,244 points on random runs. `make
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
  after its vertex was accepted. See `runs/mutant_survivors.rst`.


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

It checks that the four tools are on PATH, then runs the model's self-tests, the unit benches, the sign-off
command's function checks (lock, design, testbench, mutants, coverage), the flow through placement with its
floorplan check, the equivalence check of the placed netlist, and the sign-off command's early checks on the placed
design. It takes about 15 minutes.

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
