ECO of the shared-edge change
=============================

``make eco`` took ``eco/shared_edge.patch`` (commit 398790e) to a routed layout and GDS on the final
database of release 1.0, in 3 minutes 40 seconds with the synthesis and the proof of changed points
already made, and 4 minutes 18 seconds from the patched sources. The flow is described in
``flow/README.rst`` (Functional ECO), and the run was at commit 04e0bb2.

Changed points
--------------

Synthesis of the patched RTL gave 59,332 cells and 16,280 registers, 49 of them new. 6,016 of the
34,825 points had another structure than in the 1.0 netlist. The equivalence checker's sweep listed 158
points that differ, and its proof with those opened passed in 39 s:

================================================ ======
Registers                                        Points
================================================ ======
``u_walker.lookup_entry`` (coordinates u and v)  128
``u_evaluator.u_sequencer.g_entry``              12
``u_evaluator.g_lane``                           12
``u_evaluator.op_cb_a``                          6
================================================ ======

The 49 new registers are setup's compare state (``compare``, ``corner_after``, ``corner_equal``,
``corner_order``, ``edge_flip``, ``inner_after``, ``key_comparing``, ``key_step``), the sequencer's and
evaluator's corner order, and four walker registers. With their data inputs, 207 points took copied
cones: 2,524 cells, 49 of them registers. 429 cells of the old cones were swept, and no register was
removed. The new registers hang on 14 new leaf buffers below 2 new branches of the core clock's tree,
and were stitched into chains 3 to 7 (29, 6, 11, 1 and 2 flops), which now hold 996 to 1,023 flops.

.. figure:: eco_cells.png

   Cells added (red) and removed (blue) by the ECO over the faded 1.0 layout (``make eco-map``, layout of
   commit 487f145). Most added cells lie in the setup and constant-buffer area between the store columns
   (the key comparator) and in the walker's area at the south middle (its coordinates and lookup entries).

Routing
-------

The new cells moved 1.1 um on average and 7.6 um at most when legalized. The copied cones missed setup at SS
by 215 ps on global routes, and repair there with the 1.0 cells held (123 buffers and 12 hold buffers added,
1,151 of the change's own cells resized) left +17.9 ps. The route of the 4,015 changed nets ended with 2,168
violations after five rounds, in a few places about 3 um across near (60, 88) um, where the new cells stand
closest and more nets cross than there are tracks:

.. code-block:: text

   route: 4015 nets to route
   route: repair touched 1957 nets
   route: the route of the changed nets failed (2168 violations), routing every net again
   route: 0 router violations

The whole design was then routed again on the global routes in 59 s, without violations, which is why
the sign-off counts 29,931 rerouted nets. Repair on the extracted wires found hold at FF at +2.2 ps and
added 98 hold buffers.

Results
-------

.. list-table:: Release 1.0 and the ECO, sign-off's ``slack``, ``electrical`` and ``frozen``, flow reports for the rest
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO
   * - Setup at SS, functional / shift
     - +44.0 ps / +384.8 ps
     - +44.2 ps / +384.4 ps
   * - Hold at SS, both modes
     - +24.8 ps
     - +24.8 ps
   * - Hold at FF, both modes
     - +4.1 ps
     - +4.2 ps
   * - Slew, capacitance, fanout
     - pass
     - pass (13 of 13)
   * - Cells added, removed, resized, moved
     - 
     - 2,765, 429, 0, 0
   * - Nets rerouted
     - 
     - 29,931
   * - Design area with macros
     - 18,166 um2
     - 18,416 um2
   * - Insertion delay and skew at SS (``scripts/clock_report.tcl``)
     - 282.3 ps, 70.7 ps
     - 287.5 ps, 76.1 ps
   * - SLVT share
     - 1.74%
     - 2.21%
   * - Strap share, M6 / M7
     - 26.9% / 7.0%
     - 26.9% / 7.0%

The frozen check passed: ports, pins, pin order, outline, placement and clock tree are as in 1.0 but
for the 494 exceptions of ``signoff/patch_evaluator_eco.frozen.toml``. The design and bench checks passed
on the patched sources (16 of 16 runs, 60.72 and 38.66 cycles a vertex). Lock has nothing to compare in the
work tree, and passed on a copy of the project placed beside the locked files.

``make eco-checks`` passed every check: the scan shift through all 17 chains (16,280 flops), the four-state
reset runs on the patched RTL and on the final netlist, the SLVT share, the clock report, the strap share,
no shape above M7, the floorplan check of the final DEF, and the equivalence of the final netlist and the
patched RTL (2,265 points of the RTL in 26 s; like ``make equiv`` it pairs no register).

Whole sign-off
--------------

``signoff run signoff/patch_evaluator_eco.toml -j 8 --record`` on the ECO's layout (commit 487f145, the same
final DEF as above, byte for byte) gave SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels, faults
and record not applicable. Its 18 figures are now the ECO's rows of ``runs/signoff.csv``. The configuration of
release 1.0 ran again the same day with the same sign-off command (1.6d) at commit 0c66445, on the 1.0 layout, and
gave SIGNOFF PASS with 29 checks and the figures of its record, so the two columns below come from the same
command.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 311 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS patch_evaluator-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off, release 1.0 layout against the ECO's layout
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO
   * - Setup at SS, functional / shift
     - +44.0 ps / +384.8 ps
     - +44.2 ps / +384.4 ps
   * - Setup at FF, functional
     - +326.6 ps
     - +322.9 ps
   * - Hold at FF / SS, both modes
     - +4.13 ps / +24.8 ps
     - +4.16 ps / +24.8 ps
   * - Skew at the registers (sign-off), port skew
     - 34.5 ps, 16.5 ps
     - 44.2 ps, 18.9 ps
   * - Static IR drop, VDD / VSS
     - 1.76% / 2.12%
     - 1.76% / 2.12%
   * - Power on the workload at SS
     - 91.34 mW
     - 91.54 mW
   * - Synthesized cells, placed cells
     - 58,459, 64,580
     - 59,318, 66,916
   * - Standard-cell area
     - 11,130.6 um2
     - 11,380.4 um2
   * - Cells added, removed, resized, moved
     -
     - 2,765, 429, 0, 0
   * - Nets rerouted
     -
     - 29,931
   * - DRC errors, markers in stock rules (72 of 360 windows)
     - 0, 47,411
     - 0, 52,303
   * - Coverage, lines / branches
     - 99.65% / 99.57%
     - 99.67% / 99.59%
   * - Mutants caught, all / control
     - 93.3% / 100%
     - 93.3% / 100%
   * - Lane-cycles per vertex, bicubic / triangle
     - 182.16 / 115.98
     - 182.16 / 115.98

The drop peaks where it did in 1.0: VDD at the east FIFO macro bank 3, VSS at tag way 0. The power rises by
0.2 mW, of which the clock takes 0.07 mW. The markers in the stock rules rose by 4,892 because the whole
design was routed again (see Routing); the deck found no error beyond them. The ``rtl`` check leaves 471 of 50,391
compare points on 20,000 random cycles, as it left 471 of 50,244 for 1.0. ``make eco-equiv-fma`` proves the four FMA units (306 of those points) of the
ECO's final netlist register by register (449 of 449 points in each), since the change leaves them as they were.

Release runs
------------

Run 21 was ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 29215fe, with an empty build
folder and an empty HOME. It took 4,572 s. It rebuilt release 1.0 and the ECO from the checkout, and both final
DEFs came out byte for byte as in runs 13 and 19 (sha256 ``1bd2bf816677ad78...`` and ``fccd490fde0668e0...``).
Release 1.0's whole sign-off with ``--release`` gave SIGNOFF PASS with 29 checks, the record check among them,
and every own check of 1.0 and ``make eco-checks`` passed. The ECO's sign-off failed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 282 s
           error run: power.workload is plusargs, or one of the bench's runs: test=directed,case_dir=cases, ...
   FAIL  record       18 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL patch_evaluator-eco (not signed off): 27 passed; failed: power, ir, record

Commit 557e1ab, after run 19 had started, had named the workload run in the ECO's configuration as
``test=workload``, the way release 1.0's configuration does. The runs of the patched copy carry ``+case_dir`` in
their names, so the name matched no run, and power and drop stopped without a figure. Run 19 had taken the
default, the run whose name holds ``workload``. Commit 1a25086 returns to the default.

Run 22 pulled commit 1a25086 into the same fresh clone. ``make eco-src`` wrote the patched copy again, now with
the two testbench changes of commit 0b6bab5, and ``make eco`` ran no layout stage again, since no stage's inputs
had changed. ``signoff run signoff/patch_evaluator_eco.toml -j 8 --release`` then gave SIGNOFF PASS with 30
checks passed, the record check among them, in 1,638 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 240 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 1622 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS patch_evaluator-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 19's (setup +44.2 ps at SS, hold +4.16 ps at FF, drop 1.76% / 2.12%, 91.54 mW, 2,765 cells
added and 429 removed). Release 1.1 is commit 1a25086.

Run 23 was ``make signoff SIGNOFF_OPTIONS=--release`` again, in a fresh clone of commit bb166ab with an empty
build folder and an empty HOME. That commit differs from 1a25086 only in records and documents. It passed in
2,805 s: release 1.0's sign-off gave SIGNOFF PASS with 29 checks, the ECO's gave SIGNOFF PASS with 30 checks, the
record check among them in both, every own check of both releases passed, and both final DEFs came out byte for
byte as in runs 13 and 19.

.. code-block:: text

   SIGNOFF PASS patch_evaluator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0 after 2805 s

What was not run
----------------

The ECO's hand-off views and the top-level trial on them have a record of their own. The detailed route of
only the changed nets failed, and the layout rests on the full reroute that followed.
