Three lanes
===========

With three FMA lanes the synthesis gave 58,473 cells, 16,231 of them registers, and 15,971.2 um2 with the macros.
That is the count nearest to the planned 50,000 of the three lane counts allowed (run 1), so three lanes are
built. Placement reached +46.2 ps of setup slack at SS with ideal clocks and a total negative slack of 0, with
61,674 standard cells (scan, taps and buffers included), 10,702.4 um2 of cells, 53% utilization and 3.0% SLVT.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Four lanes
     - Three lanes
   * - Synthesized cells
     - 64,877
     - 58,473
   * - Placed setup slack (ps)
     - +24.9
     - +46.2
   * - Bicubic lane-cycles / vertex
     - 182.1
     - 182.2
   * - Triangle lane-cycles / vertex
     - 116.6
     - 116.0

The lane-cycle figures come from the testbench's ``workload`` run (60.72 and 38.66 cycles per vertex with three
lanes), against 224 and 128. The worst path after placement is FMA stage 1 of lane 2, from the operand register
through the partial-product adders, at +46.2 ps. The strap share of this grid, measured later by ``make flow-check``, is 17.3% of the M6 tracks and 7.0% of the
M7 tracks.
