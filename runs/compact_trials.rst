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
Congested gcell edges, first pass             1,853                 125
Tightest area, first pass                     110% at (99.2, 62.7)  98% at (95.8, 76.4)
Overflow after the router's own passes        0                     0
Wire length, first pass                       727,412 um            632,588 um
Setup at SS after repair on global routes     +45.8 ps              +34.7 ps
Hold at FF / SS after repair                  +6.1 / +22.9 ps       +6.0 / +18.9 ps
Design area after repair (cells and macros)   18,334 um2 (68%)      18,237 um2 (67%)
============================================  ====================  ====================

The usage figures are the global router's first-pass table, before the repairs on global routes. Candidate (a)'s
tightest area lies at the store's east edge beside the constant buffer's region, where the channel's wires and the
region's meet; candidate (b)'s tightest area lies in the band below the store row.

Choice and what is unchecked
----------------------------

Candidate (b) is taken forward to detailed routing, because it uses 5 points fewer of the derated tracks, has a
fifteenth of the congested edges at the first pass and no area above 98%, at 11 ps less setup slack on global
routes. This rests on these two runs alone. Not yet done: the congestion maps and pictures of both candidates,
row fill by region, the vertical demand of the east part read on the map (review case 32), release 1.1's usage by
layer from the same report, a third floorplan, and the paths of each. The chosen settings have not yet been moved
to ``flow/settings/compact``.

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
----------------------------------------------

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
