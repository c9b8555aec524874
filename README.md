# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau
on three FP32 fused multiply-add lanes. It is one flat ASAP7 block of 58,459 synthesized cells and 14 SRAM
macros, at 900 MHz at the slow corner, on a metal stack cut to seven layers. The chip holds twelve of them.

![Routed layout](doc/layout.png)

*Routed layout from `make gds` at commit 83b26ab: store banks north and south in the west, tag macros in the
west middle, the lanes in the centre and east, output FIFO macros at the east edge.*

## Status

**Signed off.** The whole sign-off run at commit ee3e3eb gave SIGNOFF PASS (29 checks passed, 5 not applicable,
the figures within 2% of `runs/signoff.csv`), and the project's own checks passed on the same final layout; see
`runs/signoff_pass.rst`. `make signoff` in a fresh clone of commit b604080 rebuilt the layout from the RTL
(its final DEF equal byte for byte to the one signed off), gave SIGNOFF PASS again and passed every own check,
in 37 minutes. The hand-off views are built by `make handoff` and have not yet been tried at the
chip's top level.

RTL freeze: the RTL is frozen at commit 79fb269. Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.111 ns, both modes | slack >= 0 | +54 ps | sign-off `slack`, ee3e3eb |
| Hold at FF (and SS) | slack >= 0 | +9.3 ps | sign-off `slack`, ee3e3eb |
| Insertion delay at SS | <= 350 ps | 272.7 ps (sign-off mean arrival 230 ps) | `scripts/clock_report.tcl`, 83b26ab |
| Skew at SS | <= 80 ps | 42.1 ps (sign-off 34.9 ps) | `scripts/clock_report.tcl`, 83b26ab |
| Static IR drop, VDD / VSS | <= 3% | 2.33% / 2.90% | sign-off `ir`, ee3e3eb |
| Strap share, M6 / M7 | <= 30% | 17.3% / 7.0% | `scripts/strap_share.tcl`, ee3e3eb |
| No shape above M7 | none | none | `scripts/check_gds_layers.py`, 83b26ab |
| DRC and LVS | no error beyond a stock block's | pass, with DRC run on 72 of the die's 360 windows (36,762 markers in 14 rules that stock blocks break too, not judged) and LVS tracing the GDS's metal and vias to the cells' pins with no device extracted and the SRAM macros as black boxes | sign-off `drc`, `lvs`, ee3e3eb and abb0eac |
| SLVT share | <= 25% | 2.47% | `scripts/slvt_share.py`, ee3e3eb |
| Outline | 1.6 : 1 at 48% starting utilization | 237.222 x 148.500 um die (35,227 um2), 48.00% | `make place`, 9704517 |
| Bicubic lane-cycles per vertex | <= 224 | 182.16 (60.72 cycles, 3 lanes) | testbench `workload`, ee3e3eb |
| Triangle lane-cycles per vertex | <= 128 | 115.98 (38.66 cycles, 3 lanes) | testbench `workload`, ee3e3eb |
| Cells | about 50,000, at most 100,000 | 58,459 synthesized | sign-off `size`, ee3e3eb |
| Coverage, lines / branches | >= 90% | 99.65% / 99.57% | sign-off `coverage`, 6a4e01e |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | sign-off `mutants`, ee3e3eb |
| Power on the workload | (reported) | 91.5 mW at SS | sign-off `power`, ee3e3eb |

Open items and known weaknesses:

- A patch edge that the neighbouring patch runs in the other direction can differ in the last bit (design
  review case C3). Edges run in the same direction, and every corner, are exact.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the required
  figures, which apply to the sustained workload (`doc/factor_figures.csv`).
- Quads at uniform factors 44 to 63 send a few vertices twice (19 in all), where the cache set function puts a
  strip point with two live row points. The reference model predicts each one.
- SRAM timing and power rest on the kit's typical-only macro views, so every path that touches a macro is an
  estimate.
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

It runs the model's self-tests, the unit benches, the sign-off command's function checks (lock, design,
testbench, mutants, coverage), the flow through placement with its floorplan check, the equivalence check of
the placed netlist, and the sign-off command's early checks on the placed design. It takes about 15 minutes.

Other targets: `make place` (synthesis to scan-stitched placement), `make gds` (to the final GDS), `make
handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), and `make signoff` (everything from a clean
checkout, the whole sign-off run and the project's own checks). A stage is redone only when the content of its
inputs changes.

## Sign-off

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator.toml` on top of the
locked limits. Only its verdict SIGNOFF PASS signs the block off. The project's own scripts cover what the
command does not measure: the four-state reset run, the scan shift through every chain, the SLVT share, the
outline and utilization, insertion delay and skew, the strap share and the absence of shapes above M7.
