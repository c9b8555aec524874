# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau on
three FP32 fused multiply-add lanes. It is one flat ASAP7 block of about 59,000 synthesized cells and 14 SRAM
macros on a metal stack cut to seven layers, and the chip holds twelve of them. Releases 1.0 and 1.1 run at
900 MHz at the slow corner, and release 2.0 is the chip's 1.0 GHz grade of the same function.

![Routed layout of the 1.0 GHz grade](doc/layout_2_0.png)

*Final layout of release 2.0, commit c0d71c4 (`make ghz-pictures`). Store banks S0 to S7 stand north and south in
the west, tag macros T0 and T1 in the west middle, the lanes east of the store columns and output FIFO macros F0
to F3 at the east edge, as in releases 1.0 and 1.1 (`doc/layout_1_1.png`). `runs/eco_cells.png` shows the ECO's
added and removed cells, and `runs/layout_maps.rst` the unit, congestion and IR-drop maps of release 1.0.*

## Releases

**Release 1.0** (release commit 1f893d4) is signed off on the layout of commit 9d6e863 by run 13, and again with
`--release` at the release commit (run 14) and from a fresh clone in 37 minutes (run 15). Its RTL is frozen at
commit 79fb269, and `make` still rebuilds its database byte for byte.

**Release 1.1** (release commit 1a25086) makes a vertex on a shared patch edge match its neighbour's bit for bit
in both directions. It is a functional ECO (`eco/shared_edge.patch`) on the layout of 1.0, which added 2,765
cells and removed 429 without moving or resizing a 1.0 cell and kept the hand-off abstract. Its layout of commit
487f145 is signed off by run 19, again with `--release` at the release commit (run 22), and together with 1.0
from a fresh clone of bb166ab in 47 minutes (run 23).

**Release 2.0** is release 1.1's function on a new layout with `core_clk` at 1.000 ns at SS (0.63 V, 100 C, 5%
OCV), on the outline, pins and feed points of 1.1. Its sources are 1.1's with `grade/1ghz.patch`, which changes
only the core clock's period, and it is built by `make ghz-TARGET` (`flow/grade.mk`) and judged with
`signoff/patch_evaluator_1ghz.toml` on its locked limits. Its layout of commit c0d71c4 passed every layout check
of the whole sign-off (run 30, SIGNOFF OPEN, 24 passed) and every own check, and its abstract equals 1.1's. It is
**not signed off**: the testbench, gate-level, coverage and mutant checks stay open as tool rows in `tb/pending`,
because at 1.000 ns the sign-off command's simulator loses a ring clock edge in run `reset_core`. All twelve runs
pass at 1.000 ns in the four-state simulator on the RTL and the final netlist instead
(`runs/ring_reset_phase.rst`). Release 2.0 is commit c5c904c: `make signoff` with `--release` from a fresh clone
of it (run 31, 71 minutes) rebuilt all three final DEFs byte for byte, passed releases 1.0 and 1.1 again and every
own check, and failed the grade's sign-off on the four tool rows alone. Release 1.1 stays the signed-off release.

| Target | Limit | 1.0 (run 13) | 1.1 (run 19) | 2.0 (run 30) |
|---|---|---|---|---|
| Setup at SS, functional / shift | slack >= 0, `core_clk` 1.111 ns (2.0: 1.000 ns) | +44.0 ps / +384.8 ps | +44.2 ps / +384.4 ps | +24.9 ps / +409.8 ps |
| Hold at FF / SS, both modes | slack >= 0, 1.1 at FF at least 1.0's | +4.1 ps / +24.8 ps | +4.2 ps / +24.8 ps | +6.1 ps / +27.4 ps |
| Insertion delay / skew at SS, registers and macro clock pins (`scripts/clock_report.tcl`) | <= 350 ps / 80 ps | 282.3 ps / 70.7 ps (sign-off skew 34.5 ps at registers) | 287.5 ps / 76.1 ps (sign-off 44.2 ps) | 282.4 ps / 40.2 ps (sign-off 26.2 ps) |
| Static IR drop, VDD / VSS | <= 3% | 1.76% / 2.12% | 1.76% / 2.12% | 1.91% / 2.33% |
| Strap share, M6 / M7 (`scripts/strap_share.tcl`) | <= 30% | 26.9% / 7.0% | 26.9% / 7.0% | 26.9% / 7.0% |
| No shape above M7, final and hand-off GDS | none | none | none | none |
| DRC and LVS | no error beyond a stock block's | pass [1] | pass [1] | pass [1] |
| SLVT share (`scripts/slvt_share.py`) | <= 25% | 1.74% | 2.21% | 3.97% |
| Outline | frozen, 35,227 to 35,228 um2 | 237.222 x 148.500 um (35,227.5 um2) | the same | the same, with 1.1's pins and feed points |
| Lane-cycles per vertex, bicubic / triangle | <= 224 / 128 | 182.16 / 115.98 (60.72 / 38.66 cycles, 3 lanes) | 182.16 / 115.98 | 182.16 / 115.98 |
| Shared edges in both directions (testbench run `shared_edge` on each release's RTL) | match bit for bit but for the listed exceptions | 129 of 432 pairs differ | 0 of 432 differ | 0 of 432 differ |
| Cells | about 50,000, at most 100,000 | 58,459 synthesized, 64,580 placed | 59,318 synthesized, 66,916 placed | 59,053 synthesized, 65,837 placed |
| Coverage, lines / branches | >= 90% | 99.65% / 99.57% | 99.67% / 99.59% | not measured (tool row); RTL is 1.1's |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | 93.3% / 100% | not measured (tool row); RTL is 1.1's |
| Power on the workload | (reported) | 91.3 mW at SS | 91.5 mW at SS | 98.1 mW at SS |

The figures come from the whole sign-off run named in the header and the project's own checks on the same layout.

[1] DRC ran on 72 of the die's 360 windows, with 47,411 (1.0), 52,303 (1.1) and 48,637 (2.0) markers in 13 rules that stock
blocks break too, not judged. LVS traced the GDS's metal and vias to the cells' pins with no device extracted
and the SRAM macros as black boxes.

## Open items

- Release 2.0 is not signed off. Its testbench, gate-level, coverage and mutant checks are tool rows in
  `tb/pending`: the sign-off command's simulator (Verilator 5.046) drops the ring clock's rising edge on which run
  `reset_core` releases a short core reset at 1.000 ns, and a 20-line module with no design shows the same loss.
  The four-state runs of `make ghz-checks` stand in for the testbench and gate-level checks, and release 1.1's
  coverage and mutant figures stand for the same RTL. The grade's own mutant draw is not known, and `--release`
  cannot pass while the rows are open.
- In release 2.0, `vtx_out_ready` still reaches the output skid's clock gate enable, and after the hold repair
  that path is the grade's worst setup path (+24.9 ps at SS). Review case 21's two-entry buffer is the lever,
  tried in run 26 and not adopted (`runs/ghz_closure.rst`).

- Release 1.0 keeps design review case C3 (a shared edge run the other way can differ in the last bit). 1.1
  removes it but for the specification's exceptions, of which non-finite points and a quad edge against a
  triangle edge have no test. Those tests wait for a later release, because the testbench is locked.
- The sign-off `rtl` check leaves 471 compare points of releases 1.0 and 1.1 and 499 of the grade on random runs,
  and still lists them. `make eco-equiv-registers` and `make ghz-equiv-registers-final` prove every register bit
  of the final netlist against the RTL, these points among them, but take an x of the RTL as any value, so reads
  past the end of a lane register file or the constant buffer stay unproved (run record Compare points of the rtl
  check).
- The ECO's route of only the changed nets failed in one congested spot, so all 29,931 nets were routed again on
  their global routes. The cells of 1.0 stayed in place, but their wires moved.
- SRAM timing and power rest on the kit's typical-only macro views, so every path through a macro is an estimate.
- Hold at FF has only a few ps of slack, so a top level that times the block flat should check it again. The
  skew comes from the macro clock pins, one tree level above their leaves, and in 1.1 also from the new
  registers' leaf buffers.
- A triangle's corner order in 1.1 is ready exactly when a group can first issue, which a simulation assertion
  checks in every run and no hardware hold enforces.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the workload's
  figures, and quads at uniform factors 44 to 63 send 19 vertices twice, as the reference model predicts.
- Two mutants survive the default draw in every release, the 1.0 GHz grade's own draw included, and five more a
  second draw on the 1.1 sources (four on the grade's). None of them was proved equivalent, and none changes a
  port in a way the specification rules out (`runs/mutant_survivors.rst`). `make equiv` pairs no register
  (`runs/fma_equivalence.rst`).
- The hand-off models carry no derate on their clock-to-output arcs and no bound on the reset pins, which the
  integration notes (Port timing) allow for.
- The ECO flow stops on a patch that adds, removes or moves a clock gate or a macro.

## Building and testing

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD for pictures, Verilator, Python 3.11,
KLayout's Python module (`$PYTHON_EXE`), the sign-off command `signoff` and the four tools that
[tools/README.rst](tools/README.rst) names with the step each one runs. `build/` is created on first use, and a
link to a cache folder works too. The test command, which CI runs, is:

    bash .ci/run

It runs three sequences side by side, one for each release, and passes when all 23 steps pass. Release 1.0's
runs the model self-tests, unit benches and sign-off function checks, the flow through placement with its
floorplan check, the equivalence of the placed netlist and of its FMA units, and the early sign-off checks.
Release 1.1's writes its patched sources and runs their model self-tests, unit benches and function checks. The
1.0 GHz grade's writes its patched sources, shows that the sources step refuses a patch that touches the
testbench, and runs the layout, equivalence and early checks of 1.0 and the function checks of 1.1 on its own
build folder and configuration. Its function checks end with bench, coverage and mutants open on the tool rows of
`tb/pending`. All 23 steps passed in fresh clones of 9a12cfd and a74009f with an empty HOME in 8 minutes.

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator.toml` (1.1:
`signoff/patch_evaluator_eco.toml`) on top of the locked limits. Only its verdict SIGNOFF PASS signs a release
off. `make signoff` runs it from a clean checkout with the project's own checks (four-state reset, scan shift,
SLVT share, outline, insertion delay and skew, strap share, no shape above M7). `make place`, `make gds`,
`make handoff`, `make trial` and `make reports` build 1.0's placement, final views, hand-off folder, top-level
trial and integration tables, and `make` alone builds the hand-off folders of all three releases. The `eco-` targets do the same for 1.1 and the `ghz-` targets for 2.0. A stage is
redone only when the content of its inputs changes.

## Documents

`doc/` holds the specification, the interface, the integration notes and pin tables of releases 1.1 and 2.0, the
design review and the release notes, which give each release's figures, views and what was not run.
`runs/README.rst` is the run table, `flow/README.rst` describes the layout flow and the ECO, and
`tools/README.rst` gives the tools' versions and which tool runs each step.
