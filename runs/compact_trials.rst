Compact outline: floorplan candidates at global route
=====================================================

Runs 38 and 39, at commit a10b71a, on the locked compact outline (die 214.380 x 133.380 um, core 210.060 x
129.060 um). Both run release 1.1's sources, synthesized with the first layout's settings (9,402.0 um2 of cells,
6,864.9 um2 of macros: 60.00% starting utilization in the floorplan stage's report, and 16,119.4 um2 in the
synthesis report, as the specification derives it), release 1.1's constraint files, a placement density target of
0.70, and the clock tree and route stages timing as sign-off does (``TIME_AS_SIGNOFF``). Each ran through the clock
tree and the route stage's global route and repair, stopped before detailed routing
(``ROUTE_GLOBAL_ONLY=1 make compact-route`` and ``make compact-north-row-route``).

Candidates
----------

(a) ``flow/settings/compact``: release 1.1's two store rows (channel 44.4 um, y 44.16 to 88.56 um), the tag macros
side by side in that channel, and the constant buffer's 2,728 cells (990.3 um2) in an inclusive region of
42 x 43 um east of the store (x 101 to 143 um, y 45 to 88 um), beside the lanes.

(b) ``flow/settings/compact_north_row``: the eight banks in one row along the north edge (x 2.16 to 165.76 um,
4.32 um apart, pins east), the tag macros side by side in the middle of the band below, the FIFO columns at the
east edge as in 1.1, the ring pins east of the store. No region.

Figures, read from each run's route log
---------------------------------------

============================================  ====================  ====================
Figure                                        (a) two rows, run 38  (b) north row, run 39
============================================  ====================  ====================
Global-route usage, all layers (first pass)   32.43%                27.31%
M2 / M3 / M4                                  32.3 / 34.7 / 39.9%   28.7 / 28.2 / 38.2%
M5 / M6 / M7                                  24.4 / 39.7 / 25.6%   16.8 / 41.1 / 15.5%
Edges over derated capacity, first pass       1,532 (1,853 tracks)  120 (125 tracks)
Tightest area, first pass                     110% at (99.2, 62.7)  98% at (95.8, 76.4)
Edges over the real capacity                  0                     0
Wire length, first pass                       727,412 um            632,588 um
Setup at SS after repair on global routes     +45.8 ps              +34.7 ps
Hold at FF / SS after repair                  +6.1 / +22.9 ps       +6.0 / +18.9 ps
Design area after repair (cells and macros)   18,334 um2 (68%)      18,237 um2 (67%)
============================================  ====================  ====================

The usage figures are the global router's first-pass table, before the repairs on global routes. Candidate (a)'s
tightest area lies at the store's east edge beside the constant buffer's region, where the channel's wires and the
region's meet; candidate (b)'s tightest area lies in the band below the store row.

Maps, usage by layer and paths (runs 43 and 44)
-----------------------------------------------

Both candidates were built again to global route at commit aa633a6, where their settings stand in
``flow/settings/compact_two_rows`` (a) and ``flow/settings/compact`` (b). Run 43 is
``ROUTE_GLOBAL_ONLY=1 make compact-two-rows-route`` (``build/compact_two_rows``), and run 44 is
``ROUTE_GLOBAL_ONLY=1 make compact-route COMPACT_BUILD=build/compact_groute``, in a folder of its own so that the
routed layout in ``build/compact`` is kept. Both gave every figure of runs 38 and 39 again. Run 44's global-route
DEF is byte for byte the one that the routed layout's route stage wrote (sha256 ``910ce9d3``), so candidate (b)
was routed in detail from exactly this global route.

The maps, pictures and figures below were made at commit 654b458 from these two builds:

.. list-table:: Figures of the candidates
   :header-rows: 1

   * - File or figure
     - Made by
   * - ``runs/compact_a_congestion.png``, ``runs/compact_a_units.png``
     - ``make compact-two-rows-groute-maps``
   * - ``runs/compact_b_congestion.png``, ``runs/compact_b_units.png``
     - ``make compact-groute-maps COMPACT_BUILD=build/compact_groute``
   * - ``runs/compact_a_layout.png``, ``runs/compact_b_layout.png`` (the small view)
     - ``make compact-two-rows-groute-pictures``, ``make compact-groute-pictures COMPACT_BUILD=build/compact_groute``
   * - Row fill and global-route wire by layer
     - ``make compact-two-rows-groute-figures``, ``make compact-groute-figures COMPACT_BUILD=build/compact_groute``
       and ``make groute-figures`` for release 1.0, each with
       ``ROW_FILL_REGIONS="--region 'constant buffer region' 101 45 143 88"`` for the candidates

Congestion maps
~~~~~~~~~~~~~~~

.. image:: compact_a_congestion.png

.. image:: compact_b_congestion.png

The maps read the route stage's two congestion reports. Note that the route stage names the same report file for
its first global route and for the incremental route after the repair of slew and capacitance, so the first file
holds the second pass: 1,488 edges over by 1,762 tracks for (a) and 93 edges by 94 tracks for (b), in the log's
count. The report lists a gcell boundary once for all its layers, so the maps show 970 and 78 markers, and 866 and
54 after the repair of timing (1,611 and 69 tracks).

Candidate (a) is congested mostly along one line. Of its 970 markers, 541 lie between x = 95 and 102 um, from y = 15 to
113 um, where the channel's horizontal wires leave the store past its east column (stores 6 and 7) and meet the
constant buffer's region. A further 421 lie in and around the region (x 102 to 145 um), along its west, north and
east edges. Only 8 lie east of x = 145 um. Candidate (b) has its 78 markers in small groups. 52 lie in the
setup logic below stores 3 and 4 (x 60 to 100 um, y 49 to 84 um), 22 between lanes 0 and 1 (x 130 to 140 um,
y 23 to 59 um), and 4 at the west pin edge of FIFO 1 (x = 171 um, y = 38 um). None is vertical, and each is over
by one to three tracks.

.. image:: compact_a_units.png

.. image:: compact_b_units.png

.. image:: compact_a_layout.png

.. image:: compact_b_layout.png

Usage by layer against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout is built on release 1.0's, so its usage by layer is taken from the first-pass table of the
1.0 route stage, the same table of the same router as the candidates' (review case 26).
It comes from ``build/flow/logs/route.log`` of run 45, in which ``make eco`` at commit aa633a6 rebuilt the
layouts of 1.0 and 1.1 (final DEFs ``1bd2bf81`` and ``fccd490f``, as released). The ECO stage of 1.1 routes
the whole design globally again, with 4,015 nets left without wires, but it prints no table by layer. It reports
1,015 edges over the derated capacity by 1,146 tracks, all with free tracks, so its report is not the same report
as the candidates'.

.. list-table:: First-pass global route, share of the derated tracks
   :header-rows: 1

   * - Layer
     - Release 1.1 (1.0 route stage)
     - (a) two rows
     - (b) north row
   * - M2
     - 22.6%
     - 32.3%
     - 28.7%
   * - M3
     - 22.8%
     - 34.7%
     - 28.2%
   * - M4
     - 30.0%
     - 39.9%
     - 38.2%
   * - M5
     - 14.4%
     - 24.4%
     - 16.8%
   * - M6
     - 30.0%
     - 39.7%
     - 41.1%
   * - M7
     - 15.2%
     - 25.6%
     - 15.5%
   * - All layers
     - 22.1%
     - 32.4%
     - 27.3%
   * - Edges over derated capacity (tracks)
     - 41 (41)
     - 1,532 (1,853)
     - 120 (125)
   * - Tightest area
     - 101% at (58.1, 71.8)
     - 110% at (99.2, 62.7)
     - 98% at (95.8, 76.4)
   * - Wire length
     - 646,352 um
     - 727,412 um
     - 632,588 um

Candidate (b) uses 1.24 times the tracks of 1.1 over all layers, more than the 1.11 times that the plan expected.
The plan let the wire shrink with the side, about 10%, but the wire is only 2% shorter than 1.1's while the
derated tracks fell by 22% with the area. M6 (1.37 times) and M4 (1.27 times) take most of the rise, and M6 also
holds the largest strap share (26.2%).

Row fill by region
~~~~~~~~~~~~~~~~~~

Row fill is the area of the placed cells (taps and inserted buffers included, filler excluded) over the row area,
whose rows the floorplan cuts at the macros and their halos. The core is split into three columns and two bands.
Placement used a density target of 0.70 in both candidates.

.. list-table:: Row fill after placement (scan-stitched DEF), %
   :header-rows: 1

   * - Region
     - Release 1.0
     - (a) two rows
     - (b) north row
   * - Core
     - 44.9
     - 62.1
     - 62.5
   * - West column, south / north band
     - 42.1 / 40.0
     - 60.0 / 61.1
     - 58.5 / 66.5
   * - Middle column, south / north band
     - 44.9 / 53.2
     - 60.5 / 61.6
     - 65.8 / 62.9
   * - East column, south / north band
     - 44.2 / 42.0
     - 64.5 / 63.5
     - 61.8 / 61.7
   * - Box of (a)'s constant buffer region (x 101 to 143, y 45 to 88 um)
     -
     - 55.3
     - 61.7
   * - Fullest 10 um bin
     - 64.1 at (192, 132)
     - 76.2 at (132, 42)
     - 72.5 at (182, 62)

On the global routes, after the repair, the core fill is 64.7% in both candidates. In (b) the fullest bin then
reads 82.4% at (182, 72) um, in the channel between FIFO 0 and FIFO 2, where the output path's cells stand.
The fill lies between 58% and 67% in every region, as review case 28 expected with the scan swap, and the east part is not the 70 to
80% that the case feared, because the constant buffer did not go east in (b) and its region in (a) took only 55%.

Vertical demand in the east part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review case 32 expected about 1.3 times 1.1's vertical demand in the east part, the part being 24% narrower. The
global-route wire on each layer is read from the route guides of each net (``scripts/route_demand.tcl``), counting
a gcell once a net and leaving out the single-gcell guides of pin access. The east part is the east third of the
core (x from 142.2 um, and from 157.4 um in 1.0). The shares are of the derated tracks with the macros counted as
free, so they read lower than the router's own table.

.. list-table:: Global-route wire as share of derated tracks, core / east third (%)
   :header-rows: 1

   * - Layer
     - Release 1.0 (1.1)
     - (a) two rows
     - (b) north row
     - (b) east over 1.0 east
   * - M3 (vertical)
     - 25.0 / 26.2
     - 34.9 / 40.7
     - 29.7 / 29.2
     - 1.11
   * - M5 (vertical)
     - 12.7 / 11.5
     - 21.6 / 22.2
     - 15.8 / 14.6
     - 1.27
   * - M7 (vertical)
     - 12.7 / 10.7
     - 21.6 / 19.9
     - 13.6 / 11.8
     - 1.10
   * - M4 (horizontal)
     - 27.4 / 27.9
     - 35.0 / 35.8
     - 33.2 / 30.4
     - 1.09
   * - M6 (horizontal)
     - 21.0 / 19.2
     - 29.3 / 23.8
     - 29.6 / 24.1
     - 1.26

Release 1.1's own global route, read from the guides in the ECO stage's routed database (the same script run by
hand with ``DEMAND_DB=build/eco/route.odb``), gives the same east-third shares as 1.0's on every layer and 1.2 to
2.0 points more over the core. In (b) the vertical demand of the east third rose 1.10 to 1.27 times, the most on
M5 beside the clock trunks, and it stays below the core's own average on every vertical layer. No vertical edge of (b) is over capacity anywhere.
In (a), 70 vertical edges are over, all around the constant buffer's region (x 98 to 143 um), and M3 is at 40.7%
in its east third.

Worst paths on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From each build's ``reports/groute_paths.rpt`` and ``groute_hold_paths.rpt``, after the repair:

.. list-table:: Worst paths after repair on global routes
   :header-rows: 1

   * - Check
     - (a) two rows
     - (b) north row
   * - Setup at SS, functional
     - +45.8 ps, ``g_lane[2].u_lane.x_q[23]`` to ``g_lane[2].u_lane.u_fma.s1_align[0]``
     - +34.7 ps, ``u_setup.compare[12]`` to ``u_setup.corner_after[3]``
   * - Launch and capture clock of that path
     - 282.5 and 207.3 ps
     - 258.7 and 208.5 ps
   * - Next setup paths
     - +49.6 ps, ``u_walker.point_k_q[0]`` to ``reciprocal_u[4]``
     - +34.7 to +35.2 ps, the same start to ``corner_after`` and ``inner_after``
   * - Setup at SS, shift
     - +384.9 ps, ``u_ring_node.addr[3]`` to ``u_core_regs.rdata[8]``
     - +440.9 ps, ``u_ring_node.addr[6]`` to ``u_core_regs.rdata[24]``
   * - Hold at FF
     - +6.1 ps, ``u_output.g_entry[13].stored[26]`` to ``u_output.head_data[222]``
     - +6.0 ps, ``ring_in_frame[3]`` to ``u_ring_node.scratch[3]``

In (b) the worst path runs inside the setup unit, 23 cells with two buffers of the repair, and its launch clock
comes 50.2 ps after the capture clock. In (a) it lies in lane 2's FMA, whose launch clock comes 75.2 ps late. The
data part is 968 ps in (b) against 941 ps in (a).

Choice and what is unchecked
----------------------------

Candidate (b) is taken forward to detailed routing. It uses 5 points fewer of the derated tracks, has a
thirteenth of the edges over capacity at the first pass, no area above 98%, no vertical edge over capacity and no
line of congestion, at 11 ps less setup slack on global routes. Its row fill is even, and the east part has
vertical tracks to spare on every layer.

Neither candidate meets the plan's rule of no edge over derated capacity. Candidate (b) ends the route stage with
69 edges one track over (54 places), against 40 in 1.0's route after its repair, all with free real tracks, and
the detailed router routed it with no violation (run 40). No third floorplan was tried. The guide count is an
estimate. A guide covers the gcells that a wire may use, so it counts more wire than the router's own table
(591,395 um against 470,668 um of global route after repair in (b)), and the capacity of the east third ignores
its FIFO macros. The candidates' targets keep the compact configuration's picture folder, so
``make compact-two-rows-maps`` would write into ``build/compact/pictures``. The global-route targets write into
each build's own ``groute_pictures`` folder instead.

Utilization figure
------------------

``scripts/check_floorplan.py`` with ``--outline 214.380 133.380 210.060 129.060 --min-utilization 60`` (what
``make compact-check-floorplan`` passes) on run 38's build and its global-route DEF: PASS, starting utilization
60.00% (9,402.0 um2 of cells, 6,864.9 um2 of macros), 67.65% on the global-route DEF (18,340.9 um2 of cells and
macros). The same command on release 1.0's build (the requirements' outline) failed with 5 faults: die, core and
die area off the compact outline, and starting utilization 48.00% against the least 60.00%; its final DEF reads
54.10%. Run 39's build was not checked with it; its store row lies east of the die's middle, which the check's
store rule, written for the first layout, does not allow.

Candidate (b) routed (run 40)
-----------------------------

``make compact-north-row-final`` and ``make compact-north-row-gds`` at commit c4ad2f2 (settings as run 39), on
four threads and eight for detailed routing. Figures from the stage logs and reports of
``build/compact_north_row``:

- detailed route: 0 router violations; the ECO stage, timing as sign-off does, found setup +28.4 ps at SS and hold
  +4.1 ps at FF on the extracted wires, repaired hold on 62 nets and routed them with 0 violations;
- final stage: setup +28.3 ps at SS (shift +433.5 ps), hold +5.4 ps at FF and +14.1 ps at SS in both modes;
- clock report at SS on the final parasitics: 16,130 sinks (18 macro pins), insertion delay 270.3 ps, skew 60.3 ps;
- design area 18,243 um2 of cells and macros, 67.29% of the core (floorplan check); SLVT share 3.66% of 65,224 cells;
- GDS merged with the layer check (nothing above M7) passing;
- floorplan check with the compact outline and the least 60%: PASS, 16,280 of 16,280 scan flops on 17 chains. Its
  store rule now reads the store arrangement from the settings: a north row must stand on the north edge.

These are the flow's own figures, not sign-off's. A whole sign-off run of this layout with
``signoff/patch_evaluator_compact.toml`` was started at the end of the session (run 41); the README says whether
its result landed.

Run 41: whole sign-off of run 40's layout, partial
--------------------------------------------------

``signoff run signoff/patch_evaluator_compact.toml -j 8`` at commit 9016f37, started at the end of the session. When this
record was written (1,400 s in) it had not ended and had no verdict; these checks had passed (excerpt of its output):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  crossings    5 of 5 items passed, 689 s
    PASS  coverage     3 of 3 items passed, 727 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  electrical   13 of 13 items passed, 1038 s
    PASS  parasitics   3 of 3 items passed, 1041 s
    PASS  corners      11 of 11 items passed, 1045 s
    PASS  slack        36 of 36 items passed, 1045 s
    PASS  macros       15 of 15 items passed, 1140 s
    PASS  rtl          7 of 7 items passed, 1400 s

The checks still running or not yet started (drop, power, DRC, gate-level simulation, mutants and the rest) are
unknown here, so the compact outline is not signed off.
