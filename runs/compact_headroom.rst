Headroom of the compact outline
===============================

Release 3.0 lays release 1.1 out on a core of 210.060 x 129.060 um, 60% full at the start. A later step toward a
65% starting utilization would shrink the core to about 25,030 um2 (16,266.9 um2 of cells and macros over 0.65),
7.7% less area and about 4% shorter sides. This record gives what 3.0 leaves on each budget, as that step's
starting point. The layout is candidate (b), built at commit aa633a6 (``build/compact``, the flow figures of run
40), and its whole sign-off run with ``signoff/patch_evaluator_compact.toml`` (run 42) ended in SIGNOFF PASS.

.. list-table:: Headroom of release 3.0
   :header-rows: 1

   * - Budget
     - Release 1.1
     - Release 3.0
     - Limit or rule
   * - Global-route usage, first pass, all layers
     - 22.1%
     - 27.3%
     -
   * - Most loaded layers, first pass
     - M4 30.0%, M6 30.0%
     - M6 41.1%, M4 38.2%
     -
   * - Edges over derated capacity, first pass / after repair
     - 41 / 40
     - 120 / 69
     - none over the real capacity
   * - Tightest area, first pass
     - 101% at (58.1, 71.8)
     - 98% at (95.8, 76.4)
     - 100%
   * - Detailed-route wire (sign-off)
     - 532,164 um
     - 478,423 um
     -
   * - Row fill of the final layout, core / fullest region
     - 47.7% / 54.8%
     - 64.7% / 68.4%
     -
   * - Static drop, VDD / VSS
     - 1.76% / 2.12%
     - 2.50% / 2.55%
     - 3% (18.9 mV)
   * - Strap share, M6 / M7
     - 26.9% / 7.0%
     - 26.2% / 7.0%
     - 30%
   * - Setup at SS, functional (flow / sign-off)
     - +28.8 / +44.2 ps
     - +28.3 / +48.3 ps
     - 0
   * - Hold at FF (flow / sign-off)
     - +7.1 / +4.2 ps
     - +5.4 / +3.7 ps
     - 0
   * - Routed utilization (cells and macros over the core)
     - 54%
     - 67.29%
     -

Routing
-------

The global route of 3.0 (``build/compact/logs/route.log``, the same global route as run 44) uses 27.3% of the
derated tracks, 1.24 times 1.1's, with M6 and M4 the most loaded layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              309953         88957           28.70%             2 /  0 / 47
   M3              753423        212583           28.22%             0 /  1 /  1
   M4              562246        214995           38.24%             2 /  0 / 62
   M5              670832        112744           16.81%             0 /  0 /  0
   M6              404061        166066           41.10%             1 /  0 / 15
   M7              490923         76107           15.50%             0 /  0 /  0
   Total          3191438        871452           27.31%             5 /  1 / 125

After the repair on global routes, 69 edges remain one track over the derated capacity, at 54 places of the
congestion report, all horizontal and all with free real tracks. The hottest of them:

.. list-table:: Hottest gcell edges after repair (``reports/route_congestion_repaired.rpt``)
   :header-rows: 1

   * - Place (um)
     - Tracks used of capacity
     - Where
   * - x 99.2, y 49.6 to 52.4 (four edges)
     - 9 of 7, 13 of 11, 15 of 13
     - setup logic below store bank 4
   * - x 66.7, y 72.4
     - 10 of 8
     - setup logic below store bank 3
   * - x 77.5, y 75.2 to 79.2
     - 13 of 11, 16 of 14
     - setup logic below store bank 3
   * - x 131.7, y 25.1
     - 16 of 14
     - between lanes 0 and 1

The setup band below the store row holds 37 of the 54 places, so it is where a smaller core would first run
short. The others lie between lanes 0 and 1 (15) and at the west pin edge of FIFO 1 (2). A 4% shorter side would raise the usage by about 4% if the wire shrinks with the side, taking M6 from
41.1% to about 43%. The east part has vertical tracks to spare (M5 at 14.6% of its derated tracks, below the
core's 15.8%, as the candidates' record gives).

Row fill
--------

``make compact-row-fill`` at commit 654b458 on the final DEF (cells without filler, over the rows that the
floorplan leaves beside the macros and their halos):

.. list-table:: Row fill of the final layout, %
   :header-rows: 1

   * - Region
     - Release 1.1
     - Release 3.0
   * - Core
     - 47.7
     - 64.7
   * - West column, south / north band
     - 45.4 / 45.4
     - 59.5 / 67.7
   * - Middle column, south / north band
     - 48.5 / 54.8
     - 68.4 / 63.7
   * - East column, south / north band
     - 46.0 / 44.4
     - 65.3 / 65.0
   * - Fullest 10 um bin
     - 86.3 at (52, 92)
     - 82.4 at (182, 72)

The fullest bin of 3.0 lies in the channel between FIFO 0 and FIFO 2. At 65%, with the same cells and macros,
the rows would shrink from 17,581 to about 15,500 um2 and the fill would rise to about 73%, and to about 77% in
the middle of the south band. The placement density target of 0.70 would then sit below the mean fill and would
have to rise with it.

Static drop
-----------

Both rails peak at the tag macros, VSS at way 0 (16.1 mV, 7.50 um from its VSS strap) and VDD at way 1 (15.8 mV,
9.16 um from its VDD strap), with 2.8 and 3.1 mV left of the 18.9 mV limit (the static drop record of the compact
outline). The drop at a macro is set by its distance to the straps rather than by the die's size, so the tags'
offset is the first thing to choose again on a smaller core. M6 has 3.8 points of strap share left, and M7 23 points.

Timing
------

.. code-block:: text

   final: SS         setup     28.3 tns        0.0  hold     14.1 tns        0.0
   final: FF         setup    308.2 tns        0.0  hold      5.4 tns        0.0
   final: shift_SS   setup    433.5 tns        0.0  hold     14.1 tns        0.0

   setup/func/SS  0.04832 ns (at least 0), u_walker.operand_u[1]$_DFFE_PP_/QN to u_walker.product_u_low[8]$_DFFE_PP_/D
   hold/func/FF   0.00367 ns (at least 0), u_evaluator.u_cb.g_diff[0].value[25]$_DFF_P_/QN to u_input.u_slots.free_mask[53]$_DFF_P_/SI

The first lines are the flow's final stage on its own parasitics, and the last two are sign-off's. Both give the
walker's ``operand_u`` to ``product_u_low`` multiply as the worst setup path, +28.3 ps in the flow and +48.3 ps in
sign-off. The worst hold is +5.4 ps at FF in the flow, on ``patch_in_data[35]`` to ``u_input.skid_data[0][35]``,
and +3.67 ps in sign-off on a scan hop. The clock tree, counted by the project's clock report at SS, has 270.3 ps
of insertion and 60.3 ps of skew against the limits of 350 and 80 ps. The worst setup path lies inside the walker
and does not shorten with the die, so setup leaves about 28 ps at SS on the flow's parasitics for the next step.

Not checked
-----------

This record reads the layout of runs 40 and 42. Commit f03bd0c has since changed the layout, and its final stage
reads setup +14.4 ps at SS and hold +6.1 ps at FF, with the worst setup path in the setup unit's FMA
(``s2_product[2]`` to ``s3_magnitude[68]``), 5.7 ps of which is the joint switching term that the scan-enable
record traces. That layout's routing, fill and drop were not read.

The usage rise for 65% is scaled from this layout, not measured on a smaller core. Release 1.1's figures are its
recorded ones (run 19 for the drop and the slack, the 1.0 route stage of run 45 for the usage), and its flow slack
is the final stage of run 19. Clock figures are run 40's, and the clock report was not run on this build. Power
(91.69 mW on the workload) and the DRC markers were not compared.
