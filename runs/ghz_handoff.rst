Hand-off of the 1.0 GHz grade
=============================

Release 2.0 is a new layout of release 1.1's function with ``core_clk`` at 1.000 ns, built by ``make ghz-gds``.
This record gives the first hand-off of that layout: its views, the abstract against release 1.1, the
integration tables and the top-level trial at 1.0 GHz. The grade is not signed off, and its layout may still
change, so every figure here regenerates from the make targets named.

The grade's layout was copied from the main build. Every stage's sum matched the checkout of 029bddb, so ``make
ghz-gds`` redid only the layer check (final DEF ``eacda125``). Release 1.1's views came from ``make eco-handoff
PNR_THREADS=4`` in the same build folder. It ran the stages of 1.0 and of the ECO again, because their scripts had
changed since the copied build, and the ECO's at 4 threads in place of its usual 8. Both final DEFs came out byte
for byte as before (1.1's is ``fccd490f``, the signed-off one), and so did 1.1's abstract, constraints, models and
netlist against its earlier hand-off.

Hand-off views
--------------

``make ghz-handoff`` wrote the 14 files of ``build/handoff_1ghz/`` in 32 s, with the checks of the first layout:

.. code-block:: text

   handoff: M7 blockage split into 24 pieces around 23 straps
   handoff: func constraints, library taken out of 206 set_driving_cell lines
   check_gds_layers: PASS no shape above M7
   check_abstract: 530 signal pins against 530 netlist ports
   check_abstract: PASS build/handoff_1ghz/patch_evaluator.lef

The models were written from ``build/ghz/handoff_model.sdc``, which is the grade's functional SDC with its one
``set_driving_cell`` line taken out and nothing else changed. The hand-off SDC has ``core_clk`` at 1000 ps. It
refers the port budgets to ``u_evaluator.g_lane[0].u_lane.accumulator[0]``, the register nearest the new mean
arrival, where 1.1 refers them to ``u_output.g_entry[0].stored[0]``.

.. list-table:: Views of 2.0 against those of 1.1
   :header-rows: 1

   * - View
     - Against 1.1
   * - Technology copies
     - the same, byte for byte
   * - LEF abstract
     - 35 pins moved, everything else the same
   * - SDC, functional and scan shift
     - new reference register, and the functional period and bounds at 1000 ps
   * - Netlist, Liberty, SPEF and GDS
     - new

Abstract comparison
-------------------

``make ghz-abstract-compare`` failed. The outline, the other 495 signal pins, both supply pins, the
obstructions and all 161 feed points are those of 1.1, but ``scan_en`` and all 34 scan pins stand elsewhere on
the south edge:

.. code-block:: text

   compare_abstract: outline 237.222 BY 148.5, class BLOCK
   compare_abstract: 532 pins in both, 553 pin shapes compared
   compare_abstract: VDD 84 feed points
   compare_abstract: VSS 77 feed points
   compare_abstract: FAIL pins: pin scan_en on M5: 1 shapes before, 1 after; only before: (143.376 0 143.4 0.084); only after: (144.144 0 144.168 0.084)
   compare_abstract: FAIL pins: pin scan_in[0] on M5: 1 shapes before, 1 after; only before: (10.128 0 10.152 0.084); only after: (11.232 0 11.256 0.084)
   compare_abstract: FAIL 35 differences

The scan stitching puts each scan pin below the first or last register of its chain, and the pin placer puts
``scan_en`` among them, so a new placement moves them (by 0.2 to 11.6 um here). The grade's layout must place
these 35 pins where 1.1 has them before its views can be handed over. The comparison script was also seen to
pass on a copy of the abstract with one M7 obstruction widened by 1 nm, which it listed, and to fail on that copy
without ``--listed obstructions``.

Integration tables
------------------

``make ghz-reports GRADE_SIGNOFF_OUT=build/signoff/ghz_power LAYOUT_COMMIT=029bddb`` wrote the tables of the
grade's integration notes and compared them with those of 1.1 at 1a25086, in 33 s. The power table read a run of
sign-off's power and drop checks alone (``signoff run signoff/patch_evaluator_1ghz.toml --only power,ir -j 4
--out build/signoff/ghz_power``, 9.5 minutes, SIGNOFF PARTIAL with both checks passed), since the grade's whole
sign-off had not run on this layout.

.. list-table:: Main changes, 1.1 and 2.0
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - core_clk register arrivals at SS, earliest / mean / latest
     - 206.2 / 231.2 / 257.3 ps
     - 203.8 / 222.3 / 241.6 ps
   * - Budget reference of core_clk, SS / FF
     - 211.2 / 126.6 ps
     - 203.3 / 122.8 ps
   * - Setup margin at SS, patch input / ``vtx_out_ready`` / vertex outputs
     - +182.5 / +133.3 / +163.9 ps
     - +102.2 / +66.8 / +170.7 ps
   * - Smallest hold margin of a port group (ring inputs, FF)
     - +5.9 ps
     - +5.1 ps
   * - Reset pins against their bound at SS, ``core_rst_n`` / ``ring_rst_n``
     - +1,049.7 / +1,053.0 ps of 1,111
     - +936.9 / +940.4 ps of 1,000
   * - ``scan_en`` to the farthest scan register, SS
     - 318 ps
     - 262 ps
   * - Power at SS on the workload
     - 91.5 mW
     - 98.1 mW
   * - Current a rail at 0.63 V, largest through one VDD / VSS feed point
     - 145.3 mA, 5.22 / 6.54 mA
     - 155.7 mA, 5.56 / 7.04 mA
   * - Static drop, VDD / VSS
     - 1.76% / 2.12%
     - 1.90% / 2.33%

The setup margins of the core clock's ports fell by 40 to 118 ps, but for the vertex outputs at SS, whose
clock-to-output is 120 ps shorter on the new layout. Every margin stays positive. The models agree with the
block's own timing within 0.5 ps, but for the reset pins, whose model figures are no slacks. The power rose by
6.6 mW, 4.8 mW of it in the macros' Liberty power and 1.8 mW in the cells and wires, about as the clock, and the
specification expected near 98 mW.

Top-level trial
---------------

``make ghz-trial`` built the trial top from ``build/handoff_1ghz/`` alone with ``core_clk`` at 1000 ps
(``trial/trial_top_1ghz.sdc``) in 22 s and passed: 3,187 of 3,187 pins reached, 23 of 23 straps joined, no wiring
fault or router violation, both grids connected and no shape above M7.

.. list-table:: Worst interface slack, ps, 1.1 at 1,111 ps / 2.0 at 1,000 ps
   :header-rows: 1

   * - Interface
     - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Patch input
     - into the block
     - 536.6 / 461.0
     - 195.6 / 198.8
     - 819.0 / 726.9
     - 79.1 / 80.3
   * - Patch input
     - ``patch_in_ready`` out
     - 865.0 / 805.4
     - 134.0 / 83.2
     - 974.0 / 880.2
     - 58.2 / 42.9
   * - Vertex port
     - out of the block
     - 770.1 / 766.4
     - 76.6 / 51.6
     - 923.3 / 860.6
     - 35.4 / 26.1
   * - Vertex port
     - ``vtx_out_ready`` in
     - 554.7 / 486.3
     - 186.5 / 192.1
     - 822.0 / 731.7
     - 76.9 / 80.0
   * - Triangle port
     - out of the block
     - 792.5 / 733.4
     - 112.9 / 79.0
     - 941.2 / 852.4
     - 53.1 / 38.8
   * - Triangle port
     - ``tri_out_ready`` in
     - 491.5 / 472.1
     - 202.1 / 193.5
     - 801.7 / 721.1
     - 78.5 / 76.8
   * - Register ring
     - into the block
     - 8,931.7 / 8,942.3
     - 138.4 / 136.4
     - 9,467.5 / 9,483.6
     - 58.7 / 57.2
   * - Register ring
     - out of the block
     - 9,763.9 / 9,780.9
     - 95.8 / 97.0
     - 9,871.8 / 9,880.2
     - 39.6 / 39.8

The tightest figure is again hold on the vertex port at FF, now 26.1 ps, because the new layout's vertex outputs
are faster. The block's mean register arrival that clocks the neighbours is 229.2 ps at SS and 132.5 ps at FF.

Releases 1.0 and 1.1 unchanged
------------------------------

The report scripts and the trial take the grade's period, limits and constraints as options, whose defaults keep
the earlier outputs. With the ECO's sign-off folder of its release, ``make eco-reports LAYOUT_COMMIT=557e1ab`` wrote the
integration notes, the pin table and the ECO's path record of 1.1 with no change. ``make eco-trial`` gave 1.1's
trial summary unchanged, and ``make handoff`` with ``make trial`` gave 1.0's figures of the signed-off layout
(mean ``core_clk`` arrival 238.5 ps at SS, vertex port hold 35.4 ps at FF).

Final layout (runs 29 and 30)
-----------------------------

The pins were then placed from release 1.1's list (commit 5f562e8), and the ECO stage repaired hold to 10 ps
(commit c0d71c4). On that layout ``make ghz-handoff`` wrote the views again, and ``make ghz-abstract-compare``
passed:

.. code-block:: text

   compare_abstract: outline 237.222 BY 148.5, class BLOCK
   compare_abstract: 532 pins in both, 553 pin shapes compared
   compare_abstract: VDD 84 feed points
   compare_abstract: VSS 77 feed points
   compare_abstract: PASS outline, pins, obstructions and feed points are the same

``make ghz-reports GRADE_REPORT_GOALS=reports`` wrote the integration tables, the pin table and the path record
(``ghz_signoff_paths.rst``) from that layout, its models and sign-off run 30, and compared them with release 1.1's:
every one of the 530 pins stands where it stood in 1.1. ``vtx_out_ready`` has the least setup margin of the core
ports at SS, +39.9 ps on the flow's extraction (sign-off +24.9 ps), after the hold repair put delay on it. The
reset pins keep +926.8 ps against their 1,000 ps bound at SS. Power is 98.1 mW, and the largest feed point current
is the one of the earlier hand-off within 0.1 mA.

``make ghz-trial`` passed on the new views: 3,187 of 3,187 pins reached, 23 of 23 straps joined, no wiring fault
and no shape above M7, and every interface met at SS and FF. The tightest figure is hold on the vertex port at FF,
16.3 ps, and the block's mean register arrival that clocks the neighbours is 246.1 ps at SS and 140.9 ps at FF.

Not run
-------

- For the first hand-off, the grade's whole sign-off had not run, so the path record was not written then; it
  was written on the final layout with sign-off run 30. The sign-off columns of the port table come from the
  layout tool's report sessions, not from the sign-off command's own timing.
- For the first hand-off, the grade's layout was not built again. Its stages were copied from the main build and
  their sums matched.
- The trial's limits are those of 1.0 and 1.1: ideal clocks, functional mode only, and no DRC, LVS or drop
  analysis of the trial top.
