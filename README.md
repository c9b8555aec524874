# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau
on three FP32 fused multiply-add lanes. It is one flat ASAP7 block of about 58,000 cells and 14 SRAM macros,
at 900 MHz at the slow corner, on a metal stack cut to seven layers. The chip holds twelve of them.

![Placed layout](doc/layout.png)

*Placed layout (commit 9704517): store banks north and south in the west, tag macros in the west middle,
output FIFO macros in the east, the M7 straps of the power grid over everything.*

## Status

The design is **not signed off**. The RTL, the model and the testbench are complete at full size, and the flow
runs through placement with timing met. Clock tree, routing and the whole sign-off run are open. Every figure
below names the run and commit that made it, and `signoff/pending` lists every check that is not met yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +46.0 ps after placement, ideal clocks | `make place`, 9704517 |
| Bicubic lane-cycles per vertex | <= 224 | 182.2 (60.72 cycles, 3 lanes) | testbench `workload`, 79fb269 |
| Triangle lane-cycles per vertex | <= 128 | 116.0 (38.66 cycles, 3 lanes) | testbench `workload`, 79fb269 |
| Cells | about 50,000 (ceiling 100,000) | 58,473 synthesized | `make synth`, 79fb269 |
| Outline | 1.6 : 1 at 48% start | 237.2 x 148.5 um die, 48.00% | `make place`, 9704517 |
| Strap share M6 / M7 | <= 30% | 17.0% / 7.0% | `make flow-check`, 9704517 |
| SLVT share | <= 25% | 3.0% | `make place`, 9704517 |
| Insertion delay / skew at SS | <= 350 / 80 ps | open | |
| Static IR drop per rail | <= 3% | open | |
| No shape above M7 | none | open | |
| RTL coverage, lines / branches | >= 90% | 97.8% / 97.2% | `signoff --only coverage`, 576186d |
| Mutants caught | sign-off bars | passed, 2 survivors of 50 | `signoff --only mutants`, 79fb269 |
| Equivalence, placed netlist to RTL | proved | proved, 2,265 points | `make equiv`, 21f5e41 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `patch_evaluator.sv` is the top |
| `model/` | bit-exact reference model in Python, the case generator and the microprogram generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, generated cases, four-state and scan benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the seven-layer technology script and the layout stages, in OpenROAD commands |
| `scripts/` | the project's own checks and the per-factor sweep |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

You need the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator, Python 3.11, KLayout's
Python module (`$PYTHON_EXE`), the sign-off command `signoff`, and the four tools named in
[tools/README.rst](tools/README.rst) for synthesis, layout, four-state simulation and equivalence. `build/` is
created on first use; a link to a cache folder works too.

The test command, which CI runs, is:

    bash .ci/run

It runs the model's self-tests, the unit benches, the sign-off command's function checks (lock, design,
testbench, mutants, coverage), the flow through placement with its floorplan check, the equivalence check of the
placed netlist, and the sign-off command's early checks on the placed design.

Other targets: `make place` (synthesis to scan-stitched placement), `make gds` (to the final GDS), `make
handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), and `make signoff` (everything from a clean
checkout, the whole sign-off run and the project's own checks). A stage is redone only when the content of its
inputs changes.

## Sign-off

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator.toml` on top of the
locked limits. Only its verdict SIGNOFF PASS signs the block off. The project's own scripts cover what the
command does not measure: the four-state reset run, the scan shift through every chain, the SLVT share, the
outline and utilization, insertion delay and skew, the strap share and the absence of shapes above M7.
