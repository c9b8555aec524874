Hand-off of release 1.1
=======================

Release 1.1 is the ECO of ``eco/shared_edge.patch`` on the routed layout of release 1.0
(``eco_shared_edge.rst``). Its hand-off views were written by ``make eco-handoff`` into
``build/handoff_eco/``, from the ECO's final views of commit 557e1ab, which were copied from the main
build and not redone. The stages of the ECO's layout summed to the same inputs at that commit. The
hand-off scripts of 1.0 (``flow/handoff_abstract.tcl``, ``flow/handoff_model.tcl``) wrote the views
unchanged, each Liberty model in a session of its own, in 61 s. The views were written at commit 0420210 and
the tables at a1756d7, and no commit between them changes a script that writes a view.

Hand-off views
--------------

The layer check on the copied GDS and the abstract check passed:

.. code-block:: text

   handoff: M7 blockage split into 24 pieces around 23 straps
   handoff: func constraints, library taken out of 206 set_driving_cell lines
   check_gds_layers: PASS no shape above M7
   check_abstract: 530 signal pins against 530 netlist ports
   check_abstract: M7 blocked in 24 pieces around 23 channels
   check_abstract: PASS build/handoff_eco/patch_evaluator.lef
   handoff_manifest: PASS 14 files match build/handoff_eco/MANIFEST

.. list-table:: Views of 1.1 against those of 1.0
   :header-rows: 1

   * - View
     - Against 1.0
   * - LEF abstract
     - the same, byte for byte
   * - SDC, functional and scan shift
     - the same, byte for byte
   * - Technology copies
     - the same, byte for byte
   * - Netlist
     - new, 49 registers more (16,280 scan flops)
   * - Liberty, SS and FF
     - new, from the ECO's database and parasitics
   * - SPEF, SS and FF
     - new
   * - GDS
     - new

The SDC files give each port budget against a reference pin, the clock pin of the register nearest the mean
clock arrival. The ECO's mean picks the same register (``u_output.g_entry[0].stored[0]``), so the files are
unchanged.

Abstract comparison
-------------------

``make eco-abstract-compare`` runs ``scripts/compare_abstract.py`` on the two abstracts and on the feed points:
the committed ``signoff/feed_points.toml`` of 1.0, which both sign-off configurations read, and those that
``scripts/feed_points.py`` writes from the ECO's final DEF. It found no difference:

.. code-block:: text

   compare_abstract: outline 237.222 BY 148.5, class BLOCK
   compare_abstract: 532 pins in both, 553 pin shapes compared
   compare_abstract: obstructions on LVTN (1), LVTP (1), M1 (1), M2 (1), M3 (1), M4 (1), M5 (1), M6 (1), M7 (24), RVTN (1), RVTP (1), SLVTN (1), SLVTP (1)
   compare_abstract: VDD 84 feed points
   compare_abstract: VSS 77 feed points
   compare_abstract: PASS outline, pins, obstructions and feed points are the same

The script fails on any difference of outline, pin (name, direction, use, layer and shape), obstruction or
feed point. It was seen to fail on a copy of the ECO's abstract with ``patch_in_data[5]`` moved up by one pin
pitch (0.288 um), and on a copy of the feed points with one VDD point moved by 1 um:

.. code-block:: text

   compare_abstract: FAIL pins: pin patch_in_data[5] on M4: 1 shapes before, 1 after; only before: (0 56.784 0.084 56.808); only after: (0 57.072 0.084 57.096)
   compare_abstract: FAIL 1 differences
   compare_abstract: FAIL feed points: VDD: 84 points before, 84 after, 1 only before, 1 only after
   compare_abstract: FAIL 1 differences

Integration tables
------------------

``make eco-reports`` runs the report targets of ``scripts/reports.mk`` on the ECO's final views, its hand-off
models and its sign-off folder, and writes the tables into the integration notes, which now give release
1.1's. ``scripts/release_compare.py`` then compares them with the notes of release 1.0 at 1f893d4. Run with the
1.0 inputs, the report scripts gave the 1.0 tables unchanged.

.. list-table:: Main changes, 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - core_clk registers, count
     - 16,063
     - 16,112
   * - core_clk register arrivals at SS, earliest / mean / latest
     - 216.2 / 230.5 / 252.5 ps
     - 206.2 / 231.2 / 257.3 ps
   * - core_clk register skew, SS / FF
     - 36.3 / 26.7 ps
     - 51.1 / 31.0 ps
   * - Budget reference of core_clk, SS / FF
     - 210.6 / 126.4 ps
     - 211.2 / 126.6 ps
   * - Smallest setup margin of a port group (vtx_out_ready, SS)
     - +143.2 ps
     - +133.3 ps
   * - Smallest hold margin of a port group (ring inputs, FF)
     - +4.8 ps
     - +5.9 ps
   * - scan_en to the farthest scan register, SS
     - 311 ps
     - 318 ps
   * - Pins moved
     -
     - none

The 49 new registers sit on leaf buffers of their own and are clocked at 206 to 226 ps at SS, earlier than
every register of 1.0, whose own arrivals moved by -4.0 to +7.9 ps (mean +0.7 ps). That is why the spread
widens while the budget reference moves by 0.6 ps. The largest change of a port margin is 18.3 ps of setup on
``scan_in`` of chains 0 to 15 at SS. The sign-off slacks of the port groups moved with the margins, within
0.8 ps.

The power table comes from the whole sign-off run of the ECO's configuration (``patch_evaluator-eco``), which
ran in the main build on the same final DEF (its report lists the DEF's sum, ``fccd490f``) and gave SIGNOFF
PASS with 29 checks passed and 5 not applicable. Its power and drop checks give:

.. list-table:: Power at SS on the sustained workload, one instance
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Total power
     - 91.3 mW
     - 91.5 mW
   * - Standard cells and wires
     - 12.7 mW
     - 12.9 mW
   * - SRAM macros, estimate
     - 78.6 mW
     - 78.6 mW
   * - Current a rail at 0.63 V
     - 145.0 mA
     - 145.3 mA
   * - Largest current through one feed point, VDD / VSS
     - 5.22 / 6.54 mA
     - 5.22 / 6.54 mA

The path record of the ECO is ``runs/eco_signoff_paths.rst`` (``runs/signoff_paths.rst`` stays that of 1.0).
Its worst setup path at SS is the one of 1.0, in lane 1's FMA, at +28.8 ps against +28.5 ps with the flow's
parasitics. The worst hold path at FF is now a scan hop in lane 1's register file, at +7.1 ps with the flow's
parasitics and +4.2 ps with sign-off's, which the sign-off report gives too.

Top-level trial
---------------

``make eco-trial`` built the trial top from ``build/handoff_eco`` alone in 47 s and passed: 3,187 of 3,187
pins reached, 23 of 23 straps joined, no wiring fault or router violation, no shape above M7 in either GDS, and
every interface met at SS and FF, with hold on the vertex port at FF (35.4 ps) again the tightest. The figures
stand beside those of 1.0 in ``top_trial.rst`` (Release 1.1).

Not run
-------

- The whole sign-off was not run for this record. Its figures are those of the run in the main build, and
  ``make eco-reports`` read a copy of its report, power, drop and parasitics folders.
- The ECO's layout was not redone. Its final views were copied from the main build, and every stage's sum
  matched the checkout.
- ``make reports`` was not run on release 1.0. Its generators, run by hand on the 1.0 session folders, gave the
  committed 1.0 tables unchanged, but the timing sessions of 1.0 were not repeated.
- The trial's limits are those of 1.0: ideal clocks, functional mode only, and no DRC, LVS or drop analysis of
  the trial top.
