# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau on
three FP32 fused multiply-add lanes. It is one flat ASAP7 block of about 59,000 synthesized cells and 14 SRAM
macros on a metal stack cut to seven layers, and the chip holds twelve of them. Three releases are delivered.
Release 1.2 runs at 900 MHz at the slow corner on the outline of the requirements, release 2.2 is the chip's
1.0 GHz grade of the same RTL on the same outline and pins, and release 3.2 runs at 900 MHz on a compact outline
with spare cells and a control of the triangles' winding.

![Routed layout of release 1.2](doc/layout_1_2.png)

*Final layout of release 1.2, built at commit 556531e (`make outline-pictures`, run 61). The store banks stand in
two rows along the north and south edges in the west part, the tag macros in the west middle, and the output
FIFO macros at the east edge. Release 2.2 has the same floorplan (`doc/layout_2_2.png`), and release 3.2 its own
(`doc/layout_3_2.png`).*

## Releases

| Release | Commit | What it is | Status |
|---|---|---|---|
| 1.2 | 6f6d45f (layout 556531e) | release 1.1's function at 900 MHz with the slot check and the core ports' reset mended, laid out anew on the requirements' outline with 1.1's pins and feed points | SIGNOFF PASS (run 61 with `--record`; `--release` in run 62) |
| 2.2 | 6f6d45f (layout 556531e) | release 1.2's RTL at 1.0 GHz, laid out anew on the same outline, pins and feed points | SIGNOFF PASS (run 61 with `--record`; `--release` in run 62) |
| 3.2 | 1c22045 (layout 84fe7de) | CONTROL bit 1 `clockwise` and both mends on the compact outline, with 60 spare-cell groups | SIGNOFF PASS (run 59 with `--record`; `--release` in runs 60 and 62) |

Releases 1.2 and 2.2 are commit 6f6d45f. `make signoff` with `--release` from a fresh clone of it, with an empty
build folder and HOME (run 62, 1 hour 34 minutes, `runs/release_1_2.rst`), rebuilt the final DEFs of 1.2 and 2.2
as built in run 61 (82d96a1c, d75f542f) and 3.2's as released (c40482c3), gave SIGNOFF PASS for all three with
29 checks each, and passed every own check (9 status lines, exit 0). Later commits change records, documents and
the grade's picture target only.

The RTL is frozen at commit 79fb269, and each release is a set of patches applied in order to a copy of it
(`eco/`, `grade/`), laid out in a build folder of its own. The specification's RTL freeze section lists each
release's patches, clock, outline, make targets and sign-off configuration. Release 1.2 is the release on the
requirements' outline, and every target of the requirements is met by it. Release 3.2 departs from the
requirements in its starting utilization and in the outline, pins and feed points that follow from it
(specification, The compact outline). `tb/pending` is empty, so nothing is open at sign-off.

Releases 1.0 (1f893d4), 1.1 (1a25086), 2.0 (c5c904c), 2.1 (519234c), 3.0 (59be00c) and 3.1 (d56a107) are no
longer delivered. They keep two faults of the RTL that all three delivered releases mend. While the triangle port
stalls with the triangle queue full, vertex n + 128 can be presented before a triangle that refers to vertex n,
and the block then stops until a core reset. And `patch_in_ready`, `vtx_out_valid` and `tri_out_valid` fall one
edge after edge K + 2 of a core reset, so one more beat, vertex or triangle can be transferred there. `make`,
`make signoff`, CI and the hand-off no longer build, sign off or run them, and their integration notes have left
`doc/`. A retired release is built and signed off from its own commit. The make files of releases 1.1, 3.0 and
3.1's base stay included, because the delivered flows use their settings and variables (release 3.2 runs on
3.1's base settings, and the pin places of 1.2 and 2.2 were written from 1.1's final DEF by `make
ghz-pin-places`). No target of `make`, `make signoff` or CI runs the ECO of release 1.1 (`flow/eco.mk`,
`flow/eco/`), which runs at commit 1a25086. The metal-only change of 3.1 (`flow/metal_eco.mk` and the files
beside it) is outside the build and runs at commit d56a107.

| Target | Limit | 1.2 (run 61) | 2.2 (run 61) | 3.2 (run 59) |
|---|---|---|---|---|
| Setup at SS, functional / shift | slack >= 0, `core_clk` 1.111 ns (2.2: 1.000 ns) | +49.1 ps / +391.4 ps | +46.0 ps / +247.9 ps | +22.6 ps / +455.5 ps |
| Hold at FF / SS, both modes | slack >= 0 | +6.6 ps / +28.5 ps | +8.0 ps / +22.8 ps | +3.6 ps / +25.2 ps |
| Insertion delay / skew at SS, registers and macro clock pins (`scripts/clock_report.tcl`) | <= 350 ps / 80 ps | 287.1 ps / 66.1 ps | 276.4 ps / 65.6 ps | 268.9 ps / 63.8 ps |
| Static IR drop, VDD / VSS | <= 3% | 1.75% / 2.11% | 1.89% / 2.30% | 2.50% / 2.56% |
| Strap share, M6 / M7 (`scripts/strap_share.tcl`) | <= 30% | 26.9% / 7.0% | 26.9% / 7.0% | 26.2% / 7.0% |
| No shape above M7, final and hand-off GDS | none | none | none | none |
| DRC and LVS | no error beyond a stock block's | pass [1] | pass [1] | pass [1] |
| SLVT share (`scripts/slvt_share.py`) | <= 25% | 2.66% | 4.17% | 1.50% |
| Outline | frozen, 35,227 to 35,228 um2 (3.2: the compact outline's 28,594 um2) | 237.222 x 148.500 um, 48.46% starting utilization, 1.1's pins and feed points | the same | 214.380 x 133.380 um, 59.98% starting utilization, 60.29% with the spares |
| Lane-cycles per vertex, bicubic / triangle | <= 224 / 128 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 with the bit set |
| Cells | about 50,000, at most 100,000 | 59,301 synthesized, 65,287 placed | 58,888 / 65,041 | 59,200 / 66,426 (780 spares) |
| Coverage, lines / branches | >= 90% | 99.74% / 99.64% | 99.74% / 99.64% | 99.74% / 99.65% |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% |
| Power on the workload | (reported) | 91.6 mW at SS | 98.1 mW at SS | 91.6 mW at SS |

The figures come from the whole sign-off run named in the header and the project's own checks on the same layout.
Placed cells leave out taps, fill and decap cells and the macros.

[1] DRC ran on 72 of the die's 360 windows, with 48,112 (1.2) and 46,741 (2.2) markers in 12 rules that stock
blocks break too, not judged; on 3.2's die, 62 of 308 windows with 42,262 such markers. LVS traced the GDS's
metal and vias to the cells' pins with no device extracted and the SRAM macros as black boxes.

## Open items

- Global routing of release 1.2 ends with 82 gcell edges (84 tracks) over their derated capacity after the
  repair, 2.2 with 33 (33 tracks) and 3.2 with 47 (55 tracks), where the plan asks for none. The detailed router
  routes all three with no violation, and no fix was tried (`runs/release_1_2.rst`, `runs/release_3_2.rst`).
- A triangle still being assembled in the walker is left out of the slot check because of the cache's age limit
  (specification, Ordering and reuse), which no test or proof covers on its own.
- The worst setup paths of `patch_in_ready`, `vtx_out_valid` and `tri_out_valid` start at the core reset
  synchronizer, whose output gates them. In release 3.2 `tri_out_valid` has +68.3 ps at sign-off
  (`doc/integration_3_2.rst`). The triangle port group's setup margin at SS is +171.5 ps in 1.2, 122.6 ps less
  than in 1.1, and +127.0 ps in 2.2, 91.0 ps less than in 2.1 (`doc/integration_1_2.rst`,
  `doc/integration_1ghz.rst`).
- In release 2.2 the flow's own extraction reads one path of the setup unit's FMA about 88 ps slower than sign-off
  does, so the ECO stage repaired it with four threshold-voltage swaps that sign-off does not need. The cause was
  not traced (`runs/release_1_2.rst`).
- Release 3.2 synthesizes smaller than the netlist from which the compact outline was derived, so its starting
  utilization is 59.98% against 60%; its floorplan check holds the outline and reports the figure. Its farthest
  row point lies 19.96 um from a spare group against the 20 um bar. Its abstract is no longer compared with
  another release's in `make signoff`, because 3.1's base is not built any more. Its feed points are compared with
  the committed file and its outline and pin sides are the floorplan check's; run 60 compared its abstract with
  3.1's base.
- The register proof's self-test depends on the equivalence checker's thread count and on the machine: on the
  machine of runs 56 and 57, at four threads, its search for the inverted register ended with no answer, so the
  proof and both self-tests run at eight, where it finds the register. Why was not traced
  (`runs/release_3_1.rst`, run 56).
- In the grade, `vtx_out_ready` reaches the output skid's clock gate enables. Review case 21's two-entry buffer is
  the lever, tried in run 26 and not adopted (`runs/ghz_closure.rst`).
- Seven mutants survive the default and second draws (two in every release, five more with seed 2, measured on
  releases 1.1 and 2.1). None is killed by a new test; each stays listed with the reason why no port shows it
  under the specification, or why it only changes latency or throughput under stalls, for which no figure is
  specified (`runs/mutant_survivors.rst`).
- The sign-off `rtl` check leaves 465 compare points of release 1.2 and 505 of 2.2 on random runs, and still
  lists them. `make outline-equiv-registers-final`, `make ghz-equiv-registers-final` and `make
  respin-equiv-registers-final` prove every register bit of the final netlist against the RTL, these points among
  them, but take an x of the RTL as any value, so reads past the end of a lane register file or the constant
  buffer stay unproved (`runs/compare_points.rst`).
- A shared edge still differs for the specification's exceptions. A non-finite point can make its patch's edge
  NaN, and a quad edge against a triangle edge can differ by many units in the last place away from its corners
  (`runs/nonfinite_cases.rst`); no bound is specified for the latter.
- The route stage repairs with the port budgets measured before extraction and the scan enable free in releases
  1.2 and 2.2, and their ECO stage then times as sign-off does. Release 3.2 times every stage from the clock tree
  on as sign-off does (`TIME_AS_SIGNOFF`); the arcs that the scan-enable case changes are traced in
  `runs/compact_scan_enable.rst`.
- SRAM timing and power rest on the kit's typical-only macro views, so every path through a macro is an estimate.
- Hold at FF has only a few ps of slack in every release, so a top level that times the block flat should check
  it again.
- A triangle's corner order is ready exactly when a group can first issue, which a simulation assertion checks in
  every run and no hardware hold enforces.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the workload's
  figures, and quads at uniform factors 44 to 63 send 19 vertices twice, as the reference model predicts.
- The hand-off models carry no derate on their clock-to-output arcs and no bound on the reset pins, which the
  integration notes (Port timing) allow for.

## Building and testing

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD for pictures, Verilator, Python 3.11,
KLayout's Python module (`$PYTHON_EXE`), the sign-off command `signoff` and the four tools that
[tools/README.rst](tools/README.rst) names with the step each one runs. `build/` is created on first use, and a
link to a cache folder works too. The test command, which CI runs, is:

    bash .ci/run

It runs three sequences side by side, one for each release, and passes when all 28 steps pass. Release 1.2's
checks the tools, writes its patched sources and runs their model self-tests, unit benches and sign-off function
checks (bench, coverage and mutants), the flow through placement with its floorplan check, the equivalence of
the placed netlist and of its FMA units, and the early sign-off checks. The 1.0 GHz grade's writes its patched
sources, shows that the sources step refuses a patch that touches the testbench and that the grade's RTL is
1.2's, and runs the same layout, equivalence, early and function checks on its own build folder and
configuration. Release 3.2's runs them on its own, with the spare figure on the placed DEF. The run table
(`runs/README.rst`) names the CI runs that passed.

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator_outline.toml` (1.2),
`signoff/patch_evaluator_1ghz.toml` (2.2) and `signoff/patch_evaluator_respin.toml` (3.2) on top of the locked
limits. Only its verdict SIGNOFF PASS signs a release off. `make signoff` runs it from a clean checkout for the
three releases with the project's own checks (four-state reset and testbench runs, scan shift, SLVT share,
outline, insertion delay and skew, strap share, no shape above M7, every register of the final netlist against
the RTL, pins and feed points against the committed ones, the grade's abstract against 1.2's, and 3.2's spare
figure). The `outline-` targets build release 1.2 (`make outline-gds`, `outline-checks`, `outline-handoff`,
`outline-reports`, `outline-trial`, `outline-pictures`), the `ghz-` targets release 2.2 and the `respin-`
targets release 3.2. `make` alone builds the hand-off folders of all three. A target without a release prefix
(`make place`, `make gds`, `make bench` and the like) runs the first layout's stage on the frozen sources, which
are release 1.0's, and is what the prefixed targets run with their own sources and settings; on its own it builds
no delivered release. A stage is redone only when the
content of its inputs changes.

## Documents

`doc/` holds the specification, the interface, the integration notes and pin tables of releases 1.2
(`doc/integration_1_2.rst`), 2.2 (`doc/integration_1ghz.rst`) and 3.2 (`doc/integration_3_2.rst`), the design
review and the release notes, which give each release's figures, views and what was not run.
`runs/README.rst` is the run table, `flow/README.rst` describes the layout flow, and `tools/README.rst` gives the
tools' versions and which tool runs each step.
