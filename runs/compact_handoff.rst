Hand-off of the compact outline
===============================

Release 3.0 is release 1.1's sources laid out anew on the compact outline (214.380 x 133.380 um) at 1.111 ns.
This record gives two hand-offs of it. The first, on the layout of run 42, found two faults that sign-off does not
judge: the four ``ring_node_id`` pins stood out of release 1.1's bit order, and ``scan_en`` reached its farthest
SE pin in 1,053 ps. Commit f03bd0c fixed both, and run 47 signed off the rebuilt layout. The second hand-off, on
that layout, passes every target. The first hand-off's figures are kept as they were measured, with a note where a
statement no longer holds. Every figure regenerates from the make targets named.

Second hand-off, layout of run 47
---------------------------------

The layout is the one that run 47 signed off (commit f03bd0c, final DEF ``40c6482d``, SIGNOFF PASS). ``make
compact-handoff`` wrote the hand-off folder from it at f03bd0c. ``make compact-abstract-compare``,
``compact-reports``, ``compact-trial``, ``compact-pictures`` and ``compact-checks`` then ran at commit 877de44 on
the same layout, with release 1.1's final DEF in the same build folder as released (``fccd490f``, run 48). All
five targets ended with status 0.

Hand-off views
~~~~~~~~~~~~~~

.. code-block:: text

   handoff: M7 blockage split into 22 pieces around 21 straps
   check_gds_layers: PASS no shape above M7
   check_abstract: 530 signal pins against 530 netlist ports
   check_abstract: VDD 11 straps on M7, first at x = 7.16
   check_abstract: VSS 10 straps on M7, first at x = 17.16
   check_abstract: PASS build/handoff_compact/patch_evaluator.lef
   handoff_manifest: 14 files at f03bd0c in build/handoff_compact/MANIFEST

The straps and blockages are those of the first layout. The hand-off SDC files keep 1.1's budgets and bounds and
now refer the ``core_clk`` ones to ``u_cache.seq_entry[48][0]``, the register nearest this layout's mean arrival,
where the first layout's files used ``u_output.g_entry[4].stored[13]``. The ``ring_clk`` lines keep 1.1's
``u_ring_node.addr[0]``, and no other line differs from 1.1's.

Abstract comparison
~~~~~~~~~~~~~~~~~~~

``make compact-abstract-compare`` passes. The feed points of the final DEF equal the committed
``signoff/feed_points_compact.toml``, which did not change.

.. code-block:: text

   compare_abstract: 532 pins in both, 532 before and 532 after
   compare_abstract: east edge 259 pins, from vtx_out_data[0] to tri_out_data[23], order the same
   compare_abstract: north edge 104 pins, from ring_in_frame[0] to ring_rst_n, order the same
   compare_abstract: south edge 37 pins, from scan_in[0] to scan_out[15], order the same apart from 35 free pins
   compare_abstract: west edge 130 pins, from patch_in_data[0] to patch_in_data[127], order the same
   compare_abstract: PASS port names, directions, uses, layers, edges and order along each edge are the same for 532 pins, with 18 differences of outline, positions, obstructions and feed points listed above

The 18 LISTED lines are the same as on the first layout: the outline, two lines of pin
positions (all 532 pins have other shapes, and the 35 scan pins stand in another order), the 13 obstruction
layers resized to the new outline (22 M7 pieces against 24), and the feed points of each rail (VDD 84 before and
77 after, VSS 77 and 70). The pin table places ``ring_node_id[3]`` to ``[0]`` from x = 182.844 to 183.420 um,
east of ``ring_clk``, as in 1.1. ``make compact-abstract-refusal`` was not run again on this abstract.

Own checks
~~~~~~~~~~

``make compact-checks`` passed all 14 checks. Its status file reads ``0`` for every check, from
``compact-rtl-same`` to ``compact-equiv-registers-final``.

.. list-table:: Own checks, first and second layout
   :header-rows: 1

   * - Check
     - Run 42's layout
     - Run 47's layout
   * - RTL against 1.1's patched copy
     - the same
     - the same
   * - Scan shift, final netlist
     - 17 chains, 16,280 flops, 995 to 1,024 on ``core_clk``
     - 17 chains, 16,280 flops, 993 to 1,026 on ``core_clk``, 0 mismatches
   * - Four-state reset, RTL and final netlist
     - three seeds each, passed
     - three seeds each, passed
   * - SLVT share
     - 3.66% of 65,224 cells
     - 2.78% of 65,555 cells
   * - Clock at SS (``scripts/clock_report.tcl``)
     - insertion 270.3 ps, skew 60.3 ps
     - insertion 277.4 ps, skew 46.3 ps, 16,130 sinks
   * - Strap share, M6 / M7
     - 26.2% / 7.0%
     - 26.2% / 7.0%
   * - GDS layers, final and hand-off
     - no shape above M7
     - no shape above M7
   * - Floorplan, final DEF
     - passed
     - die area 28,594.0 um2, 60.00%, 14 macros, 104 ring pins on the north edge, 17 chains
   * - Technology copy
     - M8, M9 and their vias removed
     - the same, 738 lines kept and 123 removed
   * - Equivalence, final netlist
     - 2,265 of 2,265 points in 17 s
     - 2,265 of 2,265 points in 15 s
   * - FMA units, register by register
     - 4 of 4 proved, the mutant found
     - 4 of 4 proved, the mutant found
   * - Every register
     - 16,280 of 16,280 bits, 483 listed points
     - 16,280 of 16,280 bits, 497 listed points, the inverted bit found

The register proof reads the list of points that the sign-off ``rtl`` check leaves to random runs, and run 47's
sign-off lists 497 of them. The check lines of the clock, SLVT and strap reports:

.. code-block:: text

   clock_report: insertion delay   277.4 ps (limit 350.0)
   clock_report: skew              46.3 ps (limit 80.0)
   slvt_share: PASS, SLVT share 2.78% (limit 25%)
   strap_share: M6  2017 tracks,   48 straps, strap share 26.2% (limit 30%)
   strap_share: M7  3282 tracks,   21 straps, strap share 7.0% (limit 30%)

Integration tables
~~~~~~~~~~~~~~~~~~

``make compact-reports`` wrote the tables of ``doc/integration_compact.rst`` and ``doc/pin_table_compact.rst``
again from this layout and run 47's sign-off folder.

.. list-table:: Main changes, 1.1 and both layouts of 3.0
   :header-rows: 1

   * - Figure
     - 1.1
     - 3.0, run 42
     - 3.0, run 47
   * - ``core_clk`` register arrivals at SS, earliest / mean / latest
     - 206.2 / 231.2 / 257.3 ps
     - 218.4 / 227.4 / 248.4 ps
     - 218.3 / 231.4 / 251.0 ps
   * - Budget reference of ``core_clk``, SS / FF
     - 211.2 / 126.6 ps
     - 208.7 / 123.9 ps
     - 212.8 / 126.6 ps
   * - Setup margin at SS, patch input / ``vtx_out_ready`` / vertex outputs
     - +182.5 / +133.3 / +163.9 ps
     - +183.2 / +112.3 / +257.7 ps
     - +171.5 / +172.7 / +266.6 ps
   * - Smallest hold margin of a port group (FF)
     - +5.9 ps (ring inputs)
     - +4.4 ps (patch input)
     - +3.7 ps (patch input)
   * - Reset pins against their bound at SS, ``core_rst_n`` / ``ring_rst_n``
     - +1,049.7 / +1,053.0 ps
     - +1,063.2 / +1,063.5 ps
     - +1,054.1 / +1,052.4 ps
   * - ``scan_en`` to the farthest scan register, SS
     - 318 ps
     - 1,053 ps
     - 297 ps
   * - Power at SS on the workload
     - 91.5 mW
     - 91.7 mW
     - 91.7 mW
   * - Largest current through one VDD / VSS feed point
     - 5.22 / 6.54 mA
     - 5.83 / 7.28 mA
     - 5.85 / 7.28 mA

Every port margin stays positive, and the models agree with the block's own timing within 0.6 ps but for the reset
pins. The ``scan_en`` tree is now faster than 1.1's:

.. code-block:: text

   scan_enable_delay: register 16280 latest 296.99 u_evaluator.u_cb.g_diff[13].value[15]$_DFF_P_/SE
   scan_enable_delay: gate 238 latest 241.25 u_evaluator.u_setup.u_operand_gate.u_icg/SE
   scan_enable_delay: slack_max core_clk 132.01 u_evaluator.u_setup.u_operand_gate.u_icg/SE
   scan_enable_delay: slack_min core_clk 26.82 u_evaluator.u_sequencer.run_v[2][6]$_DFF_P_/SE

With ``scan_en`` free and the patch input's 500 ps budget, every SE pin meets setup with 132 ps to spare and hold
with 27 ps. The generated section "Scan enable timing" of the integration notes now says, from these slacks, that
you can switch ``scan_en`` like any other core input, even at the functional clock. The rule that the first
hand-off put there (switch it at the shift period, at least 30 ps after the mean clock arrival) was dropped.

Top-level trial
~~~~~~~~~~~~~~~

``make compact-trial`` built release 1.1's trial top from the new ``build/handoff_compact/`` on the same
242.028 x 150.660 um die and passed at both corners:

.. code-block:: text

   pins reached            3185 of 3185 (530 of 530 on the block)
   block straps joined     21 of 21
   wiring faults           0
   router violations       0
   power grid VDD          ok
   power grid VSS          ok
   GDS above M7            none
   trial: SS PASS every interface pin timed and met
   trial: FF PASS every interface pin timed and met

.. list-table:: Worst interface slack on run 47's layout, ps
   :header-rows: 1

   * - Interface
     - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Patch input
     - into the block
     - 524.3
     - 182.3
     - 819.1
     - 74.8
   * - Patch input
     - ``patch_in_ready`` out
     - 846.5
     - 156.0
     - 962.2
     - 71.0
   * - Vertex port
     - out of the block
     - 865.9
     - 64.6
     - 973.8
     - 26.6
   * - Vertex port
     - ``vtx_out_ready`` in
     - 603.8
     - 192.9
     - 852.6
     - 76.2
   * - Triangle port
     - out of the block
     - 873.5
     - 68.8
     - 979.8
     - 30.5
   * - Triangle port
     - ``tri_out_ready`` in
     - 539.1
     - 192.5
     - 823.6
     - 77.7
   * - Register ring
     - into the block
     - 9,054.3
     - 134.8
     - 9,534.0
     - 56.9
   * - Register ring
     - out of the block
     - 9,761.8
     - 95.0
     - 9,871.2
     - 38.2

The tightest figure is still hold on the vertex port at FF, now 26.6 ps (run 42: 23.4 ps, 1.1: 35.4 ps). The
block's mean ``core_clk`` register arrival that clocks the neighbours is 237.5 ps at SS and 136.1 ps at FF. The
trial counts 3,185 pins where the first one counted 3,187. Both reached all 530 block pins, and the difference in
the top's own pins was not traced.

Picture
~~~~~~~

``make compact-pictures`` drew the final DEF of run 47 and copied its small picture to ``doc/layout_3_0.png``.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Hand-off targets on both layouts
   :header-rows: 1

   * - Target
     - Run 42's layout (aa633a6)
     - Run 47's layout (f03bd0c)
   * - ``make compact-handoff``
     - passed
     - passed
   * - ``make compact-abstract-compare``
     - FAIL, ``ring_node_id`` as [0] [3] [2] [1]
     - PASS, [3] [2] [1] [0] as in 1.1
   * - ``make compact-checks``
     - 14 of 14
     - 14 of 14
   * - ``make compact-reports``
     - ``scan_en`` 1,053 ps, SE pins -673 / -30 ps with it free
     - ``scan_en`` 297 ps, SE pins +132 / +27 ps with it free
   * - ``make compact-trial``
     - passed, vertex hold at FF 23.4 ps
     - passed, vertex hold at FF 26.6 ps

First hand-off, layout of run 42
--------------------------------

The compact layout was copied from the main build of commit aa633a6 (final DEF ``15104093``), whose whole
compact sign-off had given SIGNOFF PASS. Every stage's sum matched the checkout, so no layout stage ran again.
Release 1.1 was rebuilt with ``make eco`` and ``make eco-handoff`` in the same build folder, and its final DEF
came out as the signed-off one (``fccd490f``).

Hand-off views
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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
on the new edge. Commit f03bd0c places them from a list in the compact settings (``ORDERED_PIN_BUSES``), and
the layout was rebuilt from the pin stage for run 47.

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
series, 1,053 ps from the pin, where 1.1 reaches its farthest pin in 318 ps. With ``scan_en`` free, the SE pins
miss setup by 673 ps at the functional clock and hold by 30 ps. Sign-off holds ``scan_en`` constant in both modes
and passes, and the shift clock's 10 ns covers the delay. The generated text of the notes was changed to a rule
for this layout (switch ``scan_en`` at the shift period, at least 30 ps after the mean clock arrival).

The cause was not traced at this hand-off. Run 47's section of the closure record (Compact outline: closure by
class and sign-off) gives it. The compact flow holds ``scan_en`` at 0 in the timing repair of every stage after
the clock tree, so the repairs left its tree untimed and sized it down, where release 1.1 was repaired with
``scan_en`` free. Commit f03bd0c adds a repair with it free
after the held ones, and on run 47's layout the rule above no longer applies.

Top-level trial
~~~~~~~~~~~~~~~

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
~~~~~~~

``make compact-pictures`` drew the final DEF, and its small picture was ``doc/layout_3_0.png``. That file now
shows run 47's layout.

Open items
----------

- The path record of the compact layout was not generated for either layout. ``make compact-reports`` writes it
  only with ``paths`` added to ``COMPACT_REPORT_GOALS`` after a whole sign-off run.
- The GDS layer checks in ``make compact-checks`` read their stamps. For run 47 these were written when the final
  and hand-off GDS of that layout were measured, both with ``check_gds_layers: PASS no shape above M7``.
- The manifest of ``build/handoff_compact/`` now reads ``877de44-dirty``, because the trial rewrote it while
  ``make compact-reports`` was rewriting the integration notes in the same checkout. The 14 files themselves were
  not written again, and ``handoff_manifest.py --check`` passed on them.
- The smallest hold margins at FF are +3.7 ps on the patch input in the integration notes and 26.6 ps on the
  vertex port in the trial. A top level that times the block flat should check hold again.
