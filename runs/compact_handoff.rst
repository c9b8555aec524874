Hand-off of the compact outline
===============================

Release 3.0 is release 1.1's sources laid out anew on the compact outline (214.380 x 133.380 um) at 1.111 ns.
This record gives its first hand-off: the views, the abstract against release 1.1, the project's own checks on
the final layout, the integration tables, the top-level trial at 900 MHz and the layout picture. Every figure
regenerates from the make targets named.

The compact layout was copied from the main build of commit aa633a6 (final DEF ``15104093``), whose whole
compact sign-off had given SIGNOFF PASS. Every stage's sum matched the checkout, so no layout stage ran again.
Release 1.1 was rebuilt with ``make eco`` and ``make eco-handoff`` in the same build folder, and its final DEF
came out as the signed-off one (``fccd490f``).

Hand-off views
--------------

``make compact-handoff`` wrote the 14 files of ``build/handoff_compact/`` with the checks of the first layout:

.. code-block:: text

   handoff: M7 blockage split into 22 pieces around 21 straps
   handoff: func constraints, library taken out of 206 set_driving_cell lines
   check_gds_layers: PASS no shape above M7
   check_abstract: 530 signal pins against 530 netlist ports
   check_abstract: VDD 11 straps on M7, first at x = 7.16
   check_abstract: VSS 10 straps on M7, first at x = 17.16
   check_abstract: PASS build/handoff_compact/patch_evaluator.lef

The technology copies are 1.1's, byte for byte. The hand-off SDC files keep 1.1's budgets and bounds and refer
them to ``u_output.g_entry[4].stored[13]``, the register nearest the new mean arrival, where 1.1 refers them to
``u_output.g_entry[0].stored[0]``. No other line differs.

Abstract comparison
-------------------

``make compact-abstract-compare`` compares the abstract with release 1.1's in the new mode of
``scripts/compare_abstract.py`` (``--new-outline``), with the scan pins free in the order. The feed points of the
final DEF equal the committed ``signoff/feed_points_compact.toml`` that sign-off reads. The target fails:

.. code-block:: text

   compare_abstract: 532 pins in both, 532 before and 532 after
   compare_abstract: east edge 259 pins, from vtx_out_data[0] to tri_out_data[23], order the same
   compare_abstract: north edge 104 pins, from ring_in_frame[0] to ring_rst_n, order changed
   compare_abstract: south edge 37 pins, from scan_in[0] to scan_out[15], order the same apart from 35 free pins
   compare_abstract: west edge 130 pins, from patch_in_data[0] to patch_in_data[127], order the same
   compare_abstract: LISTED outline: SIZE 237.222 BY 148.5 before, 214.38 BY 133.38 after
   compare_abstract: LISTED pin positions: 532 of 532 pins have other shapes
   compare_abstract: LISTED pin positions: south edge: the 35 pins of scan_* stand in another order
   compare_abstract: LISTED feed points: VDD: 84 points before, 77 after on M7
   compare_abstract: LISTED feed points: VSS: 77 points before, 70 after on M7
   compare_abstract: FAIL order: north edge: bits of ring_node_id from place 1 of 4 from the corner: [3] [2] [1] [0] before, [0] [3] [2] [1] after
   compare_abstract: FAIL 1 differences of ports, layers, edges or order

The port names, directions, uses and pin layers are the same for all 532 pins, every signal pin is on 1.1's edge,
and the west and east edges keep 1.1's order pin for pin. The obstructions are on the same 13 layers, each
resized to the new outline, with 22 M7 pieces where 1.1 has 24. The four ``ring_node_id`` pins are not in 1.1's
order, nor in any bit order: ``ring_node_id[0]`` stands at x = 182.844 um between ``ring_clk`` and
``ring_node_id[3]``. The pin stage places the buses in bit order, but leaves ``ring_clk``, ``ring_rst_n`` and
``ring_node_id`` to the automatic pin placement in a region east of the store, which ordered them differently
on the new edge. Placing these pins from a list in the compact settings would fix it, and it needs the layout to
be rebuilt from the pin stage.

The comparison was seen to fail on two bad copies of the compact abstract, written by
``tests/abstract/bad_abstract.py`` (``make compact-abstract-refusal`` passes only when both are refused):

.. code-block:: text

   swap-bits, PORT sections of patch_in_data[0] and [1] exchanged:
   compare_abstract: FAIL order: west edge: bits of patch_in_data from place 1 of 128 from the corner: [0] [1] [2] [3] [4] [5] before, [1] [0] [2] [3] [4] [5] after
   other-edge, patch_in_data[0] mirrored onto the east edge:
   compare_abstract: FAIL edges: pin patch_in_data[0] on the west edge before, the east edge after

Without ``--new-outline`` the script gives the same output as before on 1.1's abstract against the compact one
and against itself.

Own checks
----------

``make compact-checks`` ran all 14 checks on the final layout, and all passed.

.. list-table:: Checks of release 3.0's final layout
   :header-rows: 1

   * - Check
     - Result
   * - RTL against 1.1's patched copy
     - the same, byte for byte; the design file differs only in its folder
   * - Scan shift, final netlist
     - 17 chains, 16,280 flops, 995 to 1,024 on ``core_clk`` and 168 on ``ring_clk``
   * - Four-state reset, RTL and final netlist
     - three seeds each, passed
   * - SLVT share
     - 3.66% of 65,224 cells
   * - Clock at SS
     - insertion 270.3 ps, skew 60.3 ps over 16,130 sinks
   * - Strap share, M6 / M7
     - 26.2% / 7.0%
   * - GDS layers, final and hand-off
     - no shape above M7
   * - Floorplan, final DEF
     - die 214.380 x 133.380 um, 60.00% starting utilization, 14 macros, pins and 17 chains
   * - Technology copy
     - the kit's with M8, M9 and their vias removed
   * - Equivalence, final netlist
     - 2,265 of 2,265 points equivalent in 17 s
   * - FMA units, register by register
     - 4 of 4 units proved, the mutant found
   * - Every register
     - 16,280 of 16,280 bits proved, with all 483 points that sign-off's rtl check leaves to random runs

``compact-rtl-same`` was seen to fail on a copy of the RTL with one line of ``pe_output.sv`` changed. The other
checks are the ones that releases 1.1 and 2.0 run, with the compact outline's files.

Integration tables
------------------

``make compact-reports`` wrote the tables of ``doc/integration_compact.rst`` and ``doc/pin_table_compact.rst``
from the compact final database and the whole compact sign-off run, and compared them with 1.1's at 1a25086.

.. list-table:: Main changes, 1.1 and 3.0
   :header-rows: 1

   * - Figure
     - 1.1
     - 3.0
   * - ``core_clk`` register arrivals at SS, earliest / mean / latest
     - 206.2 / 231.2 / 257.3 ps
     - 218.4 / 227.4 / 248.4 ps
   * - Budget reference of ``core_clk``, SS / FF
     - 211.2 / 126.6 ps
     - 208.7 / 123.9 ps
   * - Setup margin at SS, patch input / ``vtx_out_ready`` / vertex outputs
     - +182.5 / +133.3 / +163.9 ps
     - +183.2 / +112.3 / +257.7 ps
   * - Smallest hold margin of a port group (FF)
     - +5.9 ps (ring inputs)
     - +4.4 ps (patch input)
   * - Reset pins against their bound at SS, ``core_rst_n`` / ``ring_rst_n``
     - +1,049.7 / +1,053.0 ps
     - +1,063.2 / +1,063.5 ps
   * - ``scan_en`` to the farthest scan register, SS
     - 318 ps
     - 1,053 ps
   * - Power at SS on the workload
     - 91.5 mW
     - 91.7 mW
   * - Largest current through one VDD / VSS feed point
     - 5.22 / 6.54 mA
     - 5.83 / 7.28 mA

Every port margin stays positive, and the models agree with the block's own timing within 0.4 ps but for the reset
pins. The ``scan_en`` net is the exception. It reaches its farthest pins through eleven buffers and inverters in
series, 1,053 ps from the pin, where 1.1 reaches its farthest pin in 318 ps. Its cause is not traced. The compact
flow is the first to hold ``scan_en`` at 0 in the timing repair of every stage after the clock tree, so no later
stage times the net, but the cells of the chain carry the names that timing repair gives its buffers. With
``scan_en`` free, the SE pins miss setup by 673 ps at the functional clock and hold by 30 ps. Sign-off holds
``scan_en`` constant in both modes and passes, and the shift clock's 10 ns covers the delay. The generated text of
the notes now states the rule that holds (switch ``scan_en`` at the shift period, at least 30 ps after the mean
clock arrival), where it used to say that it may be switched at the functional clock whatever the slacks.

Top-level trial
---------------

``make compact-trial`` built release 1.1's trial top from ``build/handoff_compact/`` alone, with ``core_clk`` at
1,111 ps (``trial/trial_top.sdc``), on a 242.028 x 150.660 um die, and passed: 3,187 of 3,187 pins reached, 21 of
21 straps joined, no wiring fault or router violation, both grids connected and no shape above M7. No top strap
fell on the block's edge. ``make eco-trial`` was run beside it on release 1.1's views.

.. list-table:: Worst interface slack, ps, 1.1 / 3.0
   :header-rows: 1

   * - Interface
     - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Patch input
     - into the block
     - 536.6 / 473.6
     - 195.6 / 165.3
     - 819.0 / 796.5
     - 79.1 / 73.3
   * - Patch input
     - ``patch_in_ready`` out
     - 865.0 / 810.8
     - 134.0 / 197.0
     - 974.0 / 941.3
     - 58.2 / 91.0
   * - Vertex port
     - out of the block
     - 770.1 / 844.9
     - 76.6 / 56.0
     - 923.3 / 958.6
     - 35.4 / 23.4
   * - Vertex port
     - ``vtx_out_ready`` in
     - 554.7 / 548.5
     - 186.5 / 212.3
     - 822.0 / 813.6
     - 76.9 / 83.9
   * - Triangle port
     - out of the block
     - 792.5 / 896.1
     - 112.9 / 61.9
     - 941.2 / 984.4
     - 53.1 / 32.2
   * - Triangle port
     - ``tri_out_ready`` in
     - 491.5 / 527.2
     - 202.1 / 197.1
     - 801.7 / 808.6
     - 78.5 / 78.6
   * - Register ring
     - into the block
     - 8,931.7 / 9,053.2
     - 138.4 / 125.8
     - 9,467.5 / 9,543.6
     - 58.7 / 56.4
   * - Register ring
     - out of the block
     - 9,763.9 / 9,780.7
     - 95.8 / 82.9
     - 9,871.8 / 9,877.3
     - 39.6 / 35.3

The tightest figure is hold on the vertex port at FF, 23.4 ps against 35.4 ps in 1.1, because the compact
layout's vertex outputs are faster. The block's mean ``core_clk`` register arrival that clocks the neighbours is
228.8 ps at SS and 132.3 ps at FF.

Picture
-------

``make compact-pictures`` drew the final DEF, and its small picture is ``doc/layout_3_0.png``.

Open items
----------

- ``make compact-abstract-compare`` fails on the order of ``ring_node_id`` until those pins are placed in 1.1's
  order, so ``make signoff`` records "3.0 abstract-compare 1".
- The ``scan_en`` chain was not repaired. Whether at-speed switching of ``scan_en`` is wanted is not settled by
  the requirements, and the integration notes give the rule above.
- The path record of the compact layout (``paths`` in ``COMPACT_REPORT_GOALS``) was not generated.
- The GDS layer checks in ``make compact-checks`` read their stamps, written when each GDS was last measured.
