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

Not run
-------

The whole sign-off was not run. Of its checks, gatesim, coverage, mutants, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
goals and record remain to be run on this layout.
