# Patch evaluator

The patch evaluator turns bicubic and cubic PN-triangle patches from the hull-shader output buffer into
deduplicated vertices and triangles for domain shading. It walks each patch's tessellated domain with integer
partitioning, looks every vertex up in a 128-entry reuse cache, and evaluates each new vertex by de Casteljau on
three FP32 fused multiply-add lanes. It is one flat ASAP7 block of about 59,000 synthesized cells and 14 SRAM
macros on a metal stack cut to seven layers, and the chip holds twelve of them. Releases 1.0 and 1.1 run at
900 MHz at the slow corner, releases 2.0 and 2.1 are the chip's 1.0 GHz grade of the same function, and release
3.0 is release 1.1 laid out anew on a compact outline (`doc/layout_3_0.png`, `runs/compact_closure.rst`). Release
3.1 is that outline's base with 60 spare-cell groups (`runs/spares_base.rst`) and a change of function on it made with
M1 to M4 and V1 to V3 alone: CONTROL bit 1, `clockwise` (`runs/metal_eco.rst`). Release 3.2 is 3.1's function
with two faults of the RTL mended, laid out anew with the base's settings (`runs/release_3_2.rst`).

![Routed layout of release 3.2](doc/layout_3_2.png)

*Final layout of release 3.2, built at commit 84fe7de (`make respin-pictures`, run 59). Store banks S0 to S7 stand
in one row along the north edge, tag macros T0 and T1 in the west middle and the output FIFO macros F0 to F3 at the
east edge, as in releases 3.0 and 3.1 (`doc/layout_3_0.png`, `doc/layout_3_1_base.png`, `doc/layout_3_1.png`).
Releases 1.0, 1.1 and 2.1 keep the two store rows of the requirements' outline (`doc/layout_1_1.png`,
`doc/layout_2_1.png`).*

## Releases

| Release | Commit | What it is | Status |
|---|---|---|---|
| 1.0 | 1f893d4 (layout 9d6e863) | first hand-off, 900 MHz | SIGNOFF PASS (runs 13 to 15, and again in run 37) |
| 1.1 | 1a25086 (layout 487f145) | shared edges match in both directions, ECO on 1.0's layout | SIGNOFF PASS (runs 19 to 23, and again in run 37) |
| 2.0 | c5c904c (layout c0d71c4) | 1.1's function at 1.0 GHz on a new layout | not signed off: four tool rows (run 31); replaced by 2.1 |
| 2.1 | 519234c (layout 09d5e04) | 2.0 with the testbench fix, the new tests, timing as sign-off times it and the grade's own shift constraints | SIGNOFF PASS (runs 36 and 37) |
| 3.0 | 59be00c (layout f03bd0c) | 1.1's sources laid out anew on the compact outline (60% starting utilization, 214.380 x 133.380 um, 28,594 um2) | SIGNOFF PASS (runs 47 and 49) |
| 3.1 | d56a107 (base 60e9718, change 8e0a659) | the compact outline's base with spare cells, and CONTROL bit 1 `clockwise` as a metal-only change on it | base: SIGNOFF PASS (run 53; `--release` in run 55); change: SIGNOFF PASS (run 54; `--release` in run 57); the release run is split over runs 55 and 57 (`runs/release_3_1.rst`) |
| 3.2 | 1c22045 (layout 84fe7de) | 3.1's function with the slot rule kept under a triangle stall and the core ports low from edge K + 2 of a core reset, laid out anew with the base's settings | SIGNOFF PASS (run 59 with `--record`; `--release` in run 60, one `make signoff` from a fresh clone that ended with exit 0 and also signed off 1.0, 1.1, 2.1, 3.0 and 3.1's base) |

Release 1.0's RTL is frozen at commit 79fb269. Release 1.1 is `eco/shared_edge.patch` applied to a copy of those
sources (`make eco-TARGET`). The 1.0 GHz grade adds `grade/1ghz.patch`, which changes only the core clock's
period, and is built by `make ghz-TARGET` and judged with `signoff/patch_evaluator_1ghz.toml`. Releases 2.0 and
2.1 use 1.1's RTL unchanged, and `make` still rebuilds the final DEFs of 1.0 and 1.1 byte for byte (1bd2bf81, fccd490f).
Release 3.0 is commit 59be00c: `make signoff` with `--release` from a fresh clone of it, with an empty build
folder and HOME (run 49, 118 minutes, `runs/release_3_0.rst`), rebuilt the final DEFs of 1.0, 1.1 and 2.1 byte for
byte (1bd2bf81, fccd490f, 6232a4e9) and 3.0's as built in run 47 (40c6482d), gave SIGNOFF PASS for
`patch_evaluator`, `patch_evaluator-eco`, `patch_evaluator_1ghz` and `patch_evaluator_compact`, and passed every
own check and both abstract comparisons. Later commits change records, documents and the map scripts only.
Release 3.1 is commit d56a107: the base (`make spares-TARGET`, `signoff/patch_evaluator_spares.toml`) and the
change (`make metal-eco`, `eco/winding.patch` on a copy of 1.1's sources, `signoff/patch_evaluator_metal_eco.toml`)
were each signed off whole with `--record` (runs 53 and 54), and only M1 to M4 and V1 to V3 differ between their
GDS files (`make metal-eco-masks`). Its release run is split over two fresh clones: run 55 (ff7cf7a) gave SIGNOFF
PASS with `--release` for 1.0, 1.1, 2.1, 3.0 and the base before the machine was shut down, and run 57 (d56a107)
rebuilt all six final DEFs byte for byte, passed every own check, and gave SIGNOFF PASS for 1.0, 1.1 and 2.1; it was
stopped before 3.0's and the base's sign-off for lack of session time, and the change, signed off alone on the same
build with `--release`, gave SIGNOFF PASS. No one `make signoff` has yet ended with exit 0 for 3.1.

Release 3.2 is `eco/retire_reset.patch` applied to a copy of 3.1's sources after `eco/winding.patch`, laid out by
`make respin-TARGET` with the settings of 3.1's base and judged with `signoff/patch_evaluator_respin.toml`
(`runs/release_3_2.rst`). It keeps 3.1's outline, pins, feed points and abstract, and every mask is new. Release
3.2 is commit 1c22045: `make signoff` with `--release` from a fresh clone of it, with an empty build folder and
HOME (run 60, 2 hours 47 minutes), rebuilt the final DEFs of 1.0, 1.1, 2.1, 3.0 and 3.1's base byte for byte
(1bd2bf81, fccd490f, 6232a4e9, 40c6482d, 5cdfceee) and 3.2's as built in run 59 (c40482c3), gave SIGNOFF PASS
for all six configurations and passed every own check and abstract comparison. Later commits change records,
documents and the tools notes only.
Releases 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1 (base and change) keep two faults that 3.2 mends. While the triangle port
stalls with the triangle queue full, vertex n + 128 can be presented before a triangle that refers to vertex n,
which the walker still holds, and the block then stops until a core reset. And `patch_in_ready`, `vtx_out_valid`
and `tri_out_valid` fall one edge after the interface specification's edge K + 2 of a core reset, so one more
beat, vertex or triangle can be transferred there. The metal-only change of 3.1 (`flow/metal_eco.mk` and the
files beside it) is no longer part of the build or CI; its scripts run at commit d56a107.

Release 3.0 departs from the requirements in its starting utilization and in the outline, pins and feed points
that follow from it, and release 1.1 stays the signed-off release on the requirements' outline (specification,
Release 3.0: the compact outline). `tb/pending` is empty, so nothing is open at sign-off.

| Target | Limit | 1.0 (run 13) | 1.1 (run 19) | 2.0 (run 30) | 2.1 (run 36) | 3.0 (run 47) | 3.1 base (run 53) | 3.1 change (run 54) | 3.2 (run 59) |
|---|---|---|---|---|---|---|---|---|---|
| Setup at SS, functional / shift | slack >= 0, `core_clk` 1.111 ns (grade: 1.000 ns) | +44.0 ps / +384.8 ps | +44.2 ps / +384.4 ps | +24.9 ps / +409.8 ps | +24.9 ps / +298.8 ps [2] | +34.9 ps / +446.9 ps | +52.6 ps / +416.7 ps | +52.6 ps / +414.0 ps | +22.6 ps / +455.5 ps |
| Hold at FF / SS, both modes | slack >= 0 | +4.1 ps / +24.8 ps | +4.2 ps / +24.8 ps | +6.1 ps / +27.4 ps | +6.9 ps / +27.4 ps | +3.0 ps / +26.0 ps | +5.3 ps / +28.5 ps | +5.3 ps / +28.5 ps | +3.6 ps / +25.2 ps |
| Insertion delay / skew at SS, registers and macro clock pins (`scripts/clock_report.tcl`) | <= 350 ps / 80 ps | 282.3 ps / 70.7 ps | 287.5 ps / 76.1 ps | 282.4 ps / 40.2 ps | 282.4 ps / 40.2 ps | 277.4 ps / 46.3 ps | 288.3 ps / 68.9 ps | 288.3 ps / 68.9 ps | 268.9 ps / 63.8 ps |
| Static IR drop, VDD / VSS | <= 3% | 1.76% / 2.12% | 1.76% / 2.12% | 1.91% / 2.33% | 1.91% / 2.33% | 2.51% / 2.56% | 2.50% / 2.55% | 2.50% / 2.55% | 2.50% / 2.56% |
| Strap share, M6 / M7 (`scripts/strap_share.tcl`) | <= 30% | 26.9% / 7.0% | 26.9% / 7.0% | 26.9% / 7.0% | 26.9% / 7.0% | 26.2% / 7.0% | 26.2% / 7.0% | 26.2% / 7.0% | 26.2% / 7.0% |
| No shape above M7, final and hand-off GDS | none | none | none | none | none | none | none | none | none |
| DRC and LVS | no error beyond a stock block's | pass [1] | pass [1] | pass [1] | pass [1] | pass [1] | pass [1] | pass [1] | pass [1] |
| SLVT share (`scripts/slvt_share.py`) | <= 25% | 1.74% | 2.21% | 3.97% | 3.98% | 2.78% | 3.06% | 3.06% | 1.50% |
| Outline | frozen, 35,227 to 35,228 um2 (3.0: at most 28,600 um2, starting utilization at least 60%) | 237.222 x 148.500 um | the same | the same, with 1.1's pins and feed points | the same | 214.380 x 133.380 um, 28,594 um2, 60.00% starting utilization; 6,633 um2 less a block, 79,596 um2 on the chip | 3.0's, 60.31% starting utilization with the spares | the base's; masks M1 to M4 and V1 to V3 differ | 3.1's; 59.98% starting utilization of its smaller netlist, 60.29% with the spares |
| Lane-cycles per vertex, bicubic / triangle | <= 224 / 128 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 | 182.16 / 115.98 with the bit set | 182.16 / 115.98 with the bit set |
| Cells | about 50,000, at most 100,000 | 58,459 synthesized, 64,580 placed | 59,318 / 66,916 | 59,053 / 65,837 | 59,053 / 65,850 | 59,318 / 65,555 | 59,318 / 67,184 (780 spares) | 59,318 / 67,184, 41 spares used | 59,200 / 66,426 (780 spares) |
| Coverage, lines / branches | >= 90% | 99.65% / 99.57% | 99.67% / 99.59% | not measured | 99.67% / 99.59% | 99.67% / 99.59% | 99.67% / 99.59% | 99.67% / 99.60% | 99.74% / 99.65% |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 100% | 93.3% / 100% | not measured | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% |
| Power on the workload | (reported) | 91.3 mW at SS | 91.5 mW at SS | 98.1 mW at SS | 98.1 mW at SS | 91.7 mW at SS | 91.8 mW at SS | 91.8 mW at SS | 91.6 mW at SS |

The figures come from the whole sign-off run named in the header and the project's own checks on the same layout.
Release 1.0's and 1.1's coverage and mutants were measured again on the testbench of 2.1 (run 34) with the same
figures.

[1] DRC ran on 72 of the die's 360 windows, with 47,411 (1.0), 52,303 (1.1) and 48,637 (2.0 and 2.1) markers in 13
rules that stock blocks break too, not judged; on 3.0's die, 62 of 308 windows with 41,904 such markers, 41,029 on 3.1's base and change and 42,262 on 3.2. LVS traced the GDS's metal and vias to the cells' pins with no
device extracted and the SRAM macros as black boxes.

[2] The grade's shift constraints bound the reset pins and the paths between the clocks at 1,000 ps from 2.1 on,
where 2.0 used 1.1's 1,111 ps.

## Open items

- Release 3.2 ends global routing with 47 gcell edges (55 tracks) over their derated capacity after the repair,
  where the plan asks for none and 3.1's base has 24 (25 tracks); the detailed router routes them with no
  violation, and no fix was tried (`runs/release_3_2.rst`). Its netlist synthesizes 5.5 um2 smaller than release
  1.1's, so on the kept outline its starting utilization is 59.98%, below the 60% from which 3.0's outline was
  derived; its floorplan check holds the outline and reports the figure. The farthest row point lies 19.96 um from
  a spare group against the 20 um bar. A triangle still being assembled in the walker is left out of the slot
  check because of the cache's age limit (the argument is in `runs/release_3_2.rst`), which no test or proof
  covers on its own. The worst setup paths of `patch_in_ready`, `vtx_out_valid` and `tri_out_valid` now start at
  the core reset synchronizer, whose output gates them, so the triangle port group's setup margin at SS fell from
  +226.0 ps to +60.7 ps and `tri_out_valid` has +68.3 ps at sign-off (`doc/integration_3_2.rst`). The two mutants
  that survive are the two of every release.
- Release 3.1's base and change are each signed off (runs 53 and 54), but its release run is split over runs 55
  and 57: no single `make signoff` from one fresh clone has ended with exit 0 with 3.1's change in it
  (`runs/release_3_1.rst`). Run 60 signed off the base again with `--release` in one such run.
  Weaknesses found: the base ends global routing
  with 24 gcell edges (25 tracks) one track over their derated capacity, down from 3.0's 58 tracks, where the plan
  asks for none; a cap on the constant buffer's band is the fix taken, and every wider cap or region tried moved
  the output unit's triangle part away from its pins (`runs/spares_congestion.rst`). In the base the triangle port
  register stands on the east edge 85 um south of its pins, and the farthest row point lies 19.99 um from a spare
  group against the 20 um bar. In the change, five port bits whose data nets reach M5 take the exchange after
  their hold gate, selected by `clockwise` AND the load enable, and lend that gate's output to their partner bits,
  so `tri_out_ready`'s margin at SS falls from +242.3 ps to +50.0 ps, where the plan budgeted about 100 ps of it
  (`runs/metal_eco.rst`). The frozen table's one exception names the spare flop that this base's query took. No
  mutant of the default draw lands on the change's new lines; they were checked with bad designs by hand
  (`runs/winding_tests.rst`). The register proof replaces each unpaired spare flop by a tie cell in its own copy
  once its output is seen to reach only scan inputs.
- The register proof's self-test depends on the equivalence checker's thread count and on the machine: on the
  machine of runs 56 and 57, at four threads, its search for the inverted register ended with no answer in every
  configuration, so the proof and both self-tests now run at eight, where it finds the register. Why was not
  traced (`runs/release_3_1.rst`, run 56).
- Release 3.0 (`make compact-TARGET`, `flow/compact.mk`, `signoff/patch_evaluator_compact.toml`) is signed off.
  Weaknesses found: hold at FF is +3.0 ps; the static drop peaks at the tag macros (2.51% VDD, 2.56% VSS); the
  chosen floorplan ends global routing with 58 gcell edges one track over their derated capacity (69 on run 42's
  layout), where the plan asks for none, and no third floorplan was tried (`runs/compact_trials.rst`); the records
  of the candidates and the headroom read the layout of run 42 (aa633a6), before the pin order and `scan_en` repair
  of run 47; the tree stage's repair of `scan_en` with it free was taken back by the repair itself, and only the
  route stage's held; why the scan-enable case switches the timer's joint-switching term was not traced
  (`runs/compact_scan_enable.rst`).
- Releases 1.0, 1.1 and 2.1 were rebuilt with the stage scripts of f03bd0c (run 48): final DEFs 1bd2bf81, fccd490f
  and 6232a4e9, as released.
- In the grade, `vtx_out_ready` still reaches the output skid's clock gate enable, and that path is the grade's
  worst setup path (+24.9 ps at SS). Review case 21's two-entry buffer is the lever, tried in run 26 and not
  adopted (`runs/ghz_closure.rst`).
- Seven mutants survive the default and second draws (two in every release, five more with seed 2). None is
  killed by a new test; each stays listed with the reason why no port shows it under the specification, or why
  it only changes latency or throughput under stalls, for which no figure is specified
  (`runs/mutant_survivors.rst`).
- The sign-off `rtl` check leaves 471 compare points of releases 1.0 and 1.1 and 499 of the grade on random runs,
  and still lists them. `make eco-equiv-registers` and `make ghz-equiv-registers-final` prove every register bit
  of the final netlist against the RTL, these points among them, but take an x of the RTL as any value, so reads
  past the end of a lane register file or the constant buffer stay unproved (`runs/compare_points.rst`).
- Release 1.0 keeps design review case C3. In 1.1 and the grade a shared edge still differs for the
  specification's exceptions. A non-finite point can make its patch's edge NaN, and a quad edge against a
  triangle edge can differ by many units in the last place away from its corners (`runs/nonfinite_cases.rst`);
  no bound is specified for the latter.
- The route stage still repairs with the port budgets measured before extraction and the scan enable free in
  releases 1.0 to 2.1; the grade's ECO stage then times as sign-off does, and releases 1.0 and 1.1 keep their ECO
  timing so that they rebuild as released (`runs/timing_agreement.rst`). Release 3.0 times every stage from the
  clock tree on as sign-off does (`TIME_AS_SIGNOFF`); the arcs that the scan-enable case changes are traced in
  `runs/compact_scan_enable.rst`.
- The ECO of 1.1 routed all 29,931 nets again on their global routes, because the route of only the changed nets
  failed in one congested spot. The cells of 1.0 stayed in place, but their wires moved.
- SRAM timing and power rest on the kit's typical-only macro views, so every path through a macro is an estimate.
- Hold at FF has only a few ps of slack in every release, so a top level that times the block flat should check
  it again. The grade's own timing agrees with sign-off's within 0.8 ps on sign-off's parasitics, and the flow's
  own parasitics read its hold 2.8 ps better (`runs/ghz_signoff_paths.rst`).
- A triangle's corner order in 1.1 is ready exactly when a group can first issue, which a simulation assertion
  checks in every run and no hardware hold enforces.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the workload's
  figures, and quads at uniform factors 44 to 63 send 19 vertices twice, as the reference model predicts.
- The hand-off models carry no derate on their clock-to-output arcs and no bound on the reset pins, which the
  integration notes (Port timing) allow for.
- The ECO flow stops on a patch that adds, removes or moves a clock gate or a macro.

## Building and testing

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD for pictures, Verilator, Python 3.11,
KLayout's Python module (`$PYTHON_EXE`), the sign-off command `signoff` and the four tools that
[tools/README.rst](tools/README.rst) names with the step each one runs. `build/` is created on first use, and a
link to a cache folder works too. The test command, which CI runs, is:

    bash .ci/run

It runs five sequences side by side, one for each release, and passes when all 38 steps pass. Release 1.0's
runs the model self-tests, unit benches and sign-off function checks, the flow through placement with its
floorplan check, the equivalence of the placed netlist and of its FMA units, and the early sign-off checks.
Release 1.1's writes its patched sources and runs their model self-tests, unit benches and function checks. The
1.0 GHz grade's writes its patched sources, shows that the sources step refuses a patch that touches the
testbench, and runs the layout, equivalence and early checks of 1.0 and the function checks of 1.1 on its own
build folder and configuration. Release 3.0's writes its sources, shows that they are release 1.1's byte for byte,
and runs the flow through placement with the compact outline's floorplan check, the equivalence of the placed
netlist and of its FMA units, the early sign-off checks and the function checks on its own build folder and
configuration. Release 3.2's writes its patched sources and runs the flow through placement with the floorplan
check and the spare figure on the placed DEF, the equivalence of the placed netlist, the early sign-off checks and
the function checks of the copy (bench, coverage and mutants). Release 3.1's base is the same flow on 1.1's
sources and has no sequence of its own. The run table (`runs/README.rst`) names the CI runs that passed.

The sign-off is the installed command `signoff`, configured in `signoff/patch_evaluator.toml` (1.1:
`signoff/patch_evaluator_eco.toml`, the grade: `signoff/patch_evaluator_1ghz.toml`, 3.0:
`signoff/patch_evaluator_compact.toml`, 3.1: `signoff/patch_evaluator_spares.toml` and
`signoff/patch_evaluator_metal_eco.toml`, 3.2: `signoff/patch_evaluator_respin.toml`) on top of the locked
limits. Only its verdict SIGNOFF PASS signs a release
off. `make signoff` runs it from a clean checkout with the project's own checks (four-state reset, scan shift,
SLVT share, outline, insertion delay and skew, strap share, no shape above M7, the spare figure, and from 1.1 on
every register of the final netlist against the RTL) for 1.0, 1.1, 2.1, 3.0, 3.1's base and 3.2. `make place`, `make gds`,
`make handoff`, `make trial` and `make reports` build 1.0's placement, final views, hand-off folder, top-level
trial and integration tables, and `make` alone builds the hand-off folders of all six configurations. The `eco-` targets do the same for 1.1, the
`ghz-` targets for 2.0, the `compact-` targets for 3.0, the `spares-` targets for 3.1's base and the `respin-`
targets for 3.2 (`make respin-gds`, `respin-checks`, `respin-handoff`, `respin-abstract-compare`, `respin-reports`).
The `metal-eco` targets of 3.1's change run at commit d56a107. A stage is redone only when the content of its
inputs changes.

## Documents

`doc/` holds the specification, the interface, the integration notes and pin tables of releases 1.1, 2.1, 3.0,
3.1 (`doc/integration_spares.rst` for the base, `doc/integration_3_1.rst` for the change) and 3.2, the
design review and the release notes, which give each release's figures, views and what was not run.
`runs/README.rst` is the run table, `flow/README.rst` describes the layout flow and the ECO, and
`tools/README.rst` gives the tools' versions and which tool runs each step.
