Runs
====

Every run that decided something has a record here. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and the 33 ps setup uncertainty. Before the clock tree, clocks are ideal and wires are
estimated from placement. Area is the standard-cell area after the stage, without macros (6,864.9 um2).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - 1
     - placement, four lanes
     - edae480
     - +24.9
     - 0
     - not run
     - 0 [1]_
     - not run
     - about 11,300
     - ``first_synthesis.rst``
   * - 2
     - testbench, cache hash
     - 59ce598
     - (RTL only)
     -  
     -  
     -  
     -  
     -  
     - ``cache_hash.rst``
   * - 3
     - placement, three lanes
     - 79fb269
     - +46.2
     - 0
     - not run
     - not run
     - not run
     - 10,702.4
     - ``three_lanes.rst``
   * - 4
     - final database and GDS
     - 83b26ab
     - +45.7
     - 0
     - +10.2 (FF)
     - 0 over real capacity
     - 0 (router)
     - see record
     - ``clock_tree_and_route.rst``
   * - 5
     - whole sign-off, SIGNOFF PASS
     - a4efcaf
     - +54
     - 0
     - +9.3
     - 0 over real capacity
     - 0
     - 11,328
     - ``signoff_pass.rst``
   * - 6
     - whole sign-off, twelve-run bench, SIGNOFF PASS
     - ee3e3eb
     - +54
     - 0
     - +9.3
     - 0 over real capacity
     - 0
     - 11,328
     - ``signoff_pass.rst``
   * - 7
     - whole sign-off from an empty build folder, SIGNOFF PASS
     - abb0eac
     - +54
     - 0
     - +9.3
     - 0 over real capacity
     - 0
     - 11,328
     - ``layout_maps.rst``, ``signoff_paths.rst``
   * - 8
     - mutant survivors, overlapping resets (RTL only)
     - d074787
     - (RTL only)
     -  
     -  
     -  
     -  
     -  
     - ``mutant_survivors.rst``
   * - 9
     - top-level trial from the hand-off folder of run 7
     - 7a18754
     - (interfaces met)
     -  
     - +34.0 (FF, trial)
     - 0 router violations
     - not run
     -  
     - ``top_trial.rst``
   * - 10
     - final database, hold buffers by class, chains restitched by leaf
     - fb0d383
     - +47.3
     - 0
     - +3.8
     - not recorded
     - not run
     - 11,116.7
     - ``hold_buffers.rst``
   * - 11
     - final database, bus pins in bit order, M6 straps 0.544 um
     - 3b037bb
     - +31.6 (flow)
     - 0
     - not run
     - 30 edges at global route, 0 over real capacity
     - 0 (router), sign-off ``drc`` passed
     - not recorded
     - ``ir_drop.rst``
   * - 12
     - whole sign-off of the merged changes, SIGNOFF PASS
     - 76a72d2
     - +44.0
     - 0
     - +0.4
     - 41 edges at global route, 0 over real capacity
     - 0
     - 11,129.2
     - ``closure_signoff.rst``
   * - 13
     - hold ECO to 6 ps, whole sign-off recorded, SIGNOFF PASS
     - 9d6e863
     - +44.0
     - 0
     - +4.1
     - 41 edges at global route, 0 over real capacity
     - 0
     - 11,130.6
     - ``closure_signoff.rst``
   * - 14
     - release 1.0, whole sign-off with ``--release``, SIGNOFF PASS
     - 1f893d4
     - +44.0
     - 0
     - +4.1
     - (layout of run 13)
     - 0
     - 11,130.6
     - ``closure_signoff.rst``
   * - 15
     - release 1.0, ``make signoff`` from a fresh clone, SIGNOFF PASS
     - 1f893d4
     - +44.0
     - 0
     - +4.1
     - 41 edges at global route, 0 over real capacity
     - 0
     - 11,130.6
     - ``closure_signoff.rst``
   * - 16
     - FMA units against ``pe_fma``, register by register, placed and final netlists
     - 9213229
     - (equivalence only)
     -  
     -  
     -  
     -  
     -  
     - ``fma_equivalence.rst``
   * - 17
     - ECO of ``shared_edge.patch`` on the 1.0 layout, partial sign-off (frozen, slack, electrical, design, bench)
     - 04e0bb2
     - +44.2
     - 0
     - +4.2
     - not recorded
     - 0 (router)
     - about 11,380 (+250)
     - ``eco_shared_edge.rst``
   * - 18
     - release 1.0 configuration again with sign-off 1.6d, SIGNOFF PASS (29 checks)
     - 0c66445
     - +44.0
     - 0
     - +4.1
     - (layout of run 13)
     - 0
     - 11,130.6
     - ``eco_shared_edge.rst``
   * - 19
     - ECO of ``shared_edge.patch``, whole sign-off with ``--record``, SIGNOFF PASS (29 checks)
     - 487f145
     - +44.2
     - 0
     - +4.16
     - not recorded (whole design routed again)
     - 0
     - 11,380.4
     - ``eco_shared_edge.rst``
   * - 20
     - hand-off views, abstract comparison, integration tables and top-level trial of release 1.1
     - 557e1ab
     - (hand-off only)
     -  
     -  
     -  
     - 0 (trial router)
     -  
     - ``eco_handoff.rst``
   * - 21
     - releases 1.0 and 1.1, ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone: 1.0 SIGNOFF PASS, both final DEFs as before, own checks passed, the ECO's sign-off failed (power workload named in its configuration)
     - 29215fe
     - +44.2
     - 0
     - +4.16
     - (layouts of runs 13 and 19)
     - 0
     - 11,380.4
     - ``eco_shared_edge.rst``
   * - 22
     - release 1.1, the ECO's whole sign-off with ``--release`` on the fresh build of run 21, SIGNOFF PASS (30 checks)
     - 1a25086
     - +44.2
     - 0
     - +4.16
     - (layout of run 19)
     - 0
     - 11,380.4
     - ``eco_shared_edge.rst``
   * - 23
     - releases 1.0 and 1.1, ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone, both SIGNOFF PASS (29 and 30 checks), both final DEFs as before, every own check passed
     - bb166ab
     - +44.2
     - 0
     - +4.16
     - (layouts of runs 13 and 19)
     - 0
     - 11,380.4
     - ``eco_shared_edge.rst``
   * - 24
     - 1.0 GHz grade, trial: synthesis at 1.000 ns through the final layout, release 1.0's floorplan and settings
     - a1830eb
     - +22.4
     - 0
     - +6.4
     - 0 (100 over the adjusted capacity)
     - (run 25)
     - 11,312
     - ``ghz_trial.rst``
   * - 25
     - 1.0 GHz grade, whole sign-off of run 24: every layout check passed, SIGNOFF FAIL on run ``reset_core`` of the testbench and the missing record row
     - a1830eb
     - +33.7
     - 0
     - +5.1
     - (layout of run 24)
     - 0
     - 11,312
     - ``ghz_trial.rst``
   * - 26
     - 1.0 GHz grade with review case 21's two-entry output buffer (grade patch kept outside the repository), synthesis to the final stage; not adopted
     - 630cce7
     - -27.7 (final stage; +31.2 at the repair stage)
     - -45.4
     - +5.2
     - 0 (9 over the adjusted capacity)
     - not run
     -  
     - ``ghz_closure.rst``
   * - 27
     - 1.0 GHz grade with release 1.1's pin places, synthesis to the final views and hand-off; abstract, pins and feed points equal to 1.1's
     - 5f562e8
     - +23.7
     - 0
     - +6.1
     - 0 (193 over the adjusted capacity)
     - (run 28)
     -  
     - ``ghz_closure.rst``
   * - 28
     - 1.0 GHz grade, whole sign-off of run 27 with ``--record``: SIGNOFF OPEN, 24 passed, open only on the four tool rows
     - 5f562e8
     - +36.1
     - 0
     - +3.2
     - (layout of run 27)
     - 0
     - 11,314.2
     - ``ghz_signoff.rst``
   * - 29
     - 1.0 GHz grade, hold repaired to 10 ps by the ECO stage on run 27's routed database, final views and hand-off
     - c0d71c4
     - +22.3
     - 0
     - +10.1
     - (layout of run 27)
     - (run 30)
     -  
     - ``ghz_signoff.rst``
   * - 30
     - 1.0 GHz grade, whole sign-off of run 29 with ``--record``: SIGNOFF OPEN, 24 passed, open only on the four tool rows; own checks, abstract compare and top-level trial passed
     - c0d71c4
     - +24.9
     - 0
     - +6.1
     - (layout of run 29)
     - 0
     - 11,319.7
     - ``ghz_signoff.rst``
   * - 31
     - releases 1.0, 1.1 and 2.0, ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone with an empty build and HOME, 71 minutes: 1.0 and 1.1 SIGNOFF PASS (29 and 30 checks), 2.0 SIGNOFF FAIL on its four tool rows alone (25 passed, record included), all three final DEFs as before, every own check and the abstract compare passed
     - c5c904c
     - +24.9
     - 0
     - +6.1
     - (layouts of runs 13, 19 and 29)
     - 0
     - 11,319.7
     - ``ghz_signoff.rst``
   * - 32
     - every register bit of the final netlists of 1.0, 1.1 and the grade against their RTL, with the points that the rtl check leaves open
     - 300a280
     - (equivalence only)
     -  
     -  
     -  
     -  
     -  
     - ``compare_points.rst``
   * - 33
     - testbench runs of the new shared-edge cases (``quad_triangle`` in ``mixed``, ``nonfinite_edges`` in ``wide``) on releases 1.0, 1.1 and the grade: design and bench pass on all three, each new check seen to fail on a flipped bit
     - 55ecc7d
     - (RTL only)
     -  
     -  
     -  
     -  
     -  
     - ``nonfinite_cases.rst``
   * - 34
     - mutant draws of 1.0, 1.1 and the grade (default and seed 2) on the changed testbench: every draw passes both bars, seven survivors kept with their reasons
     - 0accc3d
     - (RTL only)
     -  
     -  
     -  
     -  
     -  
     - ``mutant_survivors.rst``
   * - 35
     - 1.0 GHz grade built again with the ECO stage timing as sign-off does and its own shift constraints; ECO repaired hold on 259 nets; whole sign-off: only the record check failed, on the changed shift bound
     - 09d5e04
     - +24.9
     - 0
     - +6.9
     - 0
     - 0
     - 11,321.5
     - ``timing_agreement.rst``
   * - 36
     - 1.0 GHz grade, whole sign-off of run 35's layout with ``--record``: SIGNOFF PASS, 28 checks
     - 2d4ffd5
     - +24.9
     - 0
     - +6.9
     - (layout of run 35)
     - 0
     - 11,321.5
     - ``timing_agreement.rst``
   * - 37
     - releases 1.0, 1.1 and 2.1, ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone with an empty build and HOME, 77 minutes: SIGNOFF PASS for all three (29, 30 and 29 checks), all three final DEFs as before, every own check and the abstract compare passed
     - 519234c
     - +24.9
     - 0
     - +6.9
     - (layouts of runs 13, 19 and 35)
     - 0
     - 11,321.5
     - ``release_2_1.rst``
   * - 38
     - compact outline, candidate (a) two store rows with the constant buffer in a region east of the store: global route and its repair, 0 overflow after the router's passes, 1,853 congested edges at the first pass
     - a10b71a
     - +45.8
     - 0
     - +6.1
     - 0
     - (not routed)
     - 11,469
     - ``compact_trials.rst``
   * - 39
     - compact outline, candidate (b) one north row of banks: global route and its repair, 0 overflow, 125 congested edges at the first pass
     - a10b71a
     - +34.7
     - 0
     - +6.0
     - 0
     - (not routed)
     - 11,372
     - ``compact_trials.rst``
   * - 40
     - compact outline, candidate (b) routed: 0 router violations, ECO repaired hold on 62 nets, final stage +28.3 ps setup at SS, hold +5.4 ps FF / +14.1 ps SS, insertion 270.3 ps, skew 60.3 ps; flow figures, not sign-off's
     - c4ad2f2
     - +28.3
     - 0
     - +5.4
     - 0
     - 0
     - 11,378
     - ``compact_trials.rst``
   * - 41
     - compact outline, whole sign-off of run 40's layout, cut short by the session's end after 17 checks had passed; no verdict
     - d936cf3
     - (not read)
     -
     -
     -
     -
     -
     - ``compact_trials.rst``
   * - 42
     - compact outline, chosen candidate (b) rebuilt from synthesis at aa633a6 (same final DEF as run 40) and signed off whole with ``--record``: SIGNOFF PASS, static drop 2.50% VDD / 2.55% VSS
     - aa633a6
     - +48.3
     - 0
     - +3.7
     - 0
     - 0
     - 11,241
     - ``compact_closure.rst``
   * - 43
     - compact outline, candidate (a) again to global route from ``flow/settings/compact_two_rows``: the figures of run 38, with its congestion map, pictures, row fill and wire by layer
     - aa633a6
     - +45.8
     - 0
     - +6.1
     - 0 (1,532 edges over derated capacity at the first pass)
     - (not routed)
     - 11,469
     - ``compact_trials.rst``
   * - 44
     - compact outline, candidate (b) again to global route in a folder of its own: the figures of run 39, and the same global-route DEF as the routed layout's
     - aa633a6
     - +34.7
     - 0
     - +6.0
     - 0 (120 edges over derated capacity at the first pass)
     - (not routed)
     - 11,372
     - ``compact_trials.rst``
   * - 45
     - releases 1.0 and 1.1 rebuilt with ``make eco``: final DEFs 1bd2bf81 and fccd490f as released, 1.0's route stage as 1.1's usage by layer
     - aa633a6
     - +28.8 (flow)
     - 0
     - +7.1 (flow)
     - 0 (41 edges over derated capacity)
     - 0 (router)
     - 11,380.4
     - ``compact_trials.rst``
   * - 46
     - scan-enable case traced on the compact outline's final databases of aa633a6 and f03bd0c, both corners: no functional arc disabled; the FMA's adder gates take the joint switching term only with the enable held, which costs f03bd0c's worst setup path 5.7 ps
     - cb33d46
     - +28.3
     - 0
     - +5.5
     - (layout of run 42)
     -  
     -  
     - ``compact_scan_enable.rst``

   * - 47
     - compact outline rebuilt from the pin stage with ``ring_node_id`` in 1.1's order and ``scan_en``'s own paths repaired with it free at the tree and route stages; final DEF 40c6482d, signed off whole with ``--record``: SIGNOFF PASS, static drop 2.51% VDD / 2.56% VSS
     - f03bd0c
     - +34.9
     - 0
     - +3.0
     - 0
     - 0
     - 11,290
     - ``compact_closure.rst``
   * - 48
     - releases 1.0, 1.1 and 2.1 rebuilt with the stage scripts of f03bd0c (``make eco``, ``make ghz-gds``): final DEFs 1bd2bf81, fccd490f and 6232a4e9 as released
     - f03bd0c
     - (not read)
     -
     -
     -
     -
     -
     - ``compact_closure.rst``

   * - 49
     - release 3.0 from a fresh clone of 59be00c, ``make signoff SIGNOFF_OPTIONS=--release`` with an empty build folder and HOME: SIGNOFF PASS for all four configurations, final DEFs 1bd2bf81, fccd490f, 6232a4e9 and 40c6482d, every own check and both abstract comparisons passed, 117 minutes 46 seconds
     - 59be00c
     - +34.9 (3.0)
     - 0
     - +3.0 (3.0)
     - 0
     - 0
     - 11,290 (3.0)
     - ``release_3_0.rst``

   * - 50
     - release 3.1's first base with spare groups (no cap, no cut rows) to GDS, and the first metal-only change on it:
       setup +27.9 ps, hold +5.2 ps FF on both; the change's select at 440 ps slew, then V4 and M5 different from the base
     - 0c62597 to 094c8f0
     - +27.9
     - 0
     - +5.2
     - 0
     - not run
     - 11,404
     - ``metal_eco.rst``
   * - 51
     - the base's placement trials to global route with the band's cap, regions and the cut rows (six runs)
     - 588a4ee to 60e9718
     - +9.9 to +40.4
     - 0
     - (not read)
     - 0
     - not run
     - (not read)
     - ``spares_congestion.rst``
   * - 52
     - the base with the band's cap at 80 to GDS (final DEF 5cdfceee) and the change on it (final DEF 5e320294); the
       change's first whole sign-off: 28 checks passed, failed ``frozen`` on the renamed spare flop and ``record``
     - 60e9718 to 8e0a659
     - +40.4 / +40.1
     - 0
     - +6.1 / +6.1
     - 0
     - 0
     - 11,449
     - ``metal_eco.rst``
   * - 53
     - the base's whole sign-off with ``--record``: SIGNOFF PASS, 28 checks
     - 8e0a659 and edbbf90
     - +52.6
     - 0
     - +5.3
     - 0
     - 0
     - 11,449
     - ``spares_base.rst``
   * - 54
     - the change's whole sign-off with ``--record`` and the frozen table's exception: SIGNOFF PASS, 29 checks
     - d914afe (record in a570b51)
     - +52.6
     - 0
     - +5.3
     - 0
     - 0
     - 11,449
     - ``metal_eco.rst``

   * - 55
     - release 3.1 from a fresh clone of 3649d54 (moved to ff7cf7a before its spare checks): layouts, all six final
       DEFs byte for byte, every own check, and SIGNOFF PASS for 1.0, 1.1, 2.1, 3.0 and 3.1's base; the machine was
       shut down during the change's sign-off, whose verdict was not seen
     - 3649d54, ff7cf7a
     - (not read)
     -
     -
     -
     -
     -
     - ``release_3_1.rst``
   * - 56
     - release 3.1 from a fresh clone of 4e3240a on the new machine: all six final DEFs byte for byte, 1.0 SIGNOFF
       PASS; the register proof's self-test gave no answer at four threads in all five configurations that have it,
       so the run was stopped during 1.1's sign-off
     - 4e3240a
     - (not read)
     -
     -
     -
     -
     -
     - ``release_3_1.rst``

   * - 57
     - release 3.1 from a fresh clone of d56a107: all six final DEFs byte for byte, every own check passed (the
       register proof at eight threads), SIGNOFF PASS for 1.0, 1.1 and 2.1; stopped before 3.0 for lack of session
       time, and the change signed off alone on the same build with ``--release``: SIGNOFF PASS, 30 checks
     - d56a107
     - +52.6 (change)
     - 0
     - +5.3 (change)
     - 0
     - 0
     - 11,449
     - ``release_3_1.rst``

   * - 58
     - release 3.2's first layout, synthesis to GDS with the base's settings; sign-off stopped after its timing
       checks passed, five own checks failed (walker unit bench, the testbench's reset check, starting
       utilization, register proof on a buffered spare flop, spare reach 20.32 um); 42 gcell edges over derated
       capacity
     - 4d5215d
     - +19.8 (ECO stage, flow's estimate)
     - 0
     - +4.5
     - 0
     - 0
     - (not read)
     - ``release_3_2.rst``

   * - 59
     - release 3.2 with the spare cells held from the stitch on: every own check passed, whole sign-off with
       ``--record``: SIGNOFF PASS, 28 checks; 47 gcell edges over derated capacity
     - 84fe7de
     - +22.6
     - 0
     - +3.6
     - 0
     - 0
     - 11,386
     - ``release_3_2.rst``

   * - 60
     - release run from a fresh clone of 1c22045: all six final DEFs byte for byte, every own check passed,
       SIGNOFF PASS with ``--release`` for 1.0, 1.1, 2.1, 3.0, 3.1's base and 3.2; exit 0 in 2 h 47 min
     - 1c22045
     - +22.6 (3.2)
     - 0
     - +3.6 (3.2)
     - 0
     - 0
     - 11,386
     - ``release_3_2.rst``

   * - 61
     - releases 1.2 and 2.2, new layouts of the mended sources on the requirements' outline, synthesis to GDS;
       whole sign-off of each with ``--record``: SIGNOFF PASS, 28 checks each; every own check passed after the
       grade's scan checks were given their own seven-layer LEF; 82 (1.2) and 33 (2.2) gcell edges over derated
       capacity
     - 556531e (record in 6f1ac90)
     - +49.1 (1.2), +46.0 (2.2)
     - 0
     - +6.6 (1.2), +8.0 (2.2)
     - 0
     - 0
     - 11,286 (1.2), 11,298 (2.2)
     - ``release_1_2.rst``

   * - 62
     - release run from a fresh clone of 6f6d45f: the three final DEFs byte for byte, every own check passed,
       SIGNOFF PASS with ``--release`` for 1.2, 2.2 and 3.2; exit 0 in 1 h 34 min
     - 6f6d45f
     - +49.1 (1.2), +46.0 (2.2), +22.6 (3.2)
     - 0
     - +6.6 (1.2), +8.0 (2.2), +3.6 (3.2)
     - 0
     - 0
     - 11,286 (1.2), 11,298 (2.2), 11,386 (3.2)
     - ``release_1_2.rst``

.. [1] From a trial global route outside the flow.

Continuous integration
----------------------

Until release 1.1 the test command ``bash .ci/run`` ran two sequences side by side and passed when all 13 steps
passed. The first checked release 1.0 through placement, and the second the function of release 1.1 on its
patched sources. In fresh clones with an empty HOME it passed in 12 minutes at commit 38ffc9d and in 14 minutes at
commit 0b6bab5, on a machine busy with other runs.

With the 1.0 GHz grade it runs a third sequence for the grade, 23 steps in all. In a fresh clone of 9a12cfd with
an empty HOME all 23 passed in 7 minutes 50 seconds, and again at a74009f in 7 minutes 44 seconds. The grade's function checks ended SIGNOFF PARTIAL with bench,
coverage and mutants open on their tool rows, which the step accepts.

Release 3.0 adds a fourth sequence, 31 steps in all. In a fresh clone of 7cdf2ad with an empty HOME all 31 passed
in 10 minutes 51 seconds, and at ebe61f0 in 13 minutes 47 seconds while the release run of 3.0 shared the
machine.

Release 3.2's sequence takes the place of release 3.1's, 38 steps in all: its patched copy, the flow through
placement with the floorplan check and the spare figure, the equivalence of the placed netlist, its early sign-off
checks and the function checks of the copy. In a fresh clone of 9cca267 with an empty HOME all 38 passed in
16 minutes 46 seconds, while the layouts of release run 60 shared the machine.

Releases 1.2 and 2.2 take the places of releases 1.0, 1.1 and 3.0 in CI, which now runs three sequences, one for
each delivered release, 28 steps in all. In a fresh clone of 9845a96 with an empty HOME all 28 passed in
14 minutes 16 seconds, on an otherwise idle machine.
