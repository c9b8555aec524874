Whole sign-off run
==================

The first whole run of the sign-off command (commit 6ca6946, ``signoff run signoff/patch_evaluator.toml -j 8``,
29 minutes) passed 27 checks and failed two:

- ``crossings``: the qualified crossing listed the core side's error bit as a source, but that bit is constant 0
  (the ring side refuses bad addresses itself), so it crosses nothing. It was taken off the list (a4efcaf), and
  ``--only crossings`` then passed 5 of 5 items.
- ``record``: ``runs/signoff.csv`` had no row yet.

The second whole run, with ``--record`` (commit a4efcaf, the later commits up to afd17a4 changed documents only),
gave SIGNOFF PASS and wrote ``runs/signoff.csv``. Its verdict lines, with the notes left out::

    signoff 1.6d: patch_evaluator (block, asap7); logs in /var/cache/patch_evaluator/build/signoff/patch_evaluator
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  parasitics   3 of 3 items passed, 408 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  corners      11 of 11 items passed, 411 s
    PASS  macros       15 of 15 items passed, 755 s
    PASS  exceptions   3 of 3 items passed, 1040 s
    PASS  constrained  19 of 19 items passed, 1040 s
    PASS  clocks       16 of 16 items passed, 1041 s
    PASS  sdc          21 of 21 items passed, 1042 s
    PASS  routing      6 of 6 items passed, 1243 s
    PASS  bench        15 of 15 items passed, 1356 s
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  power        4 of 4 items passed, 1434 s
    PASS  ir           2 of 2 items passed, 1655 s
    PASS  gatesim      22 of 22 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  mutants      2 of 2 items passed, 1744 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_bicubic_cycles_per_vertex=60.72 bench_triangle_cycles_per_vertex=38.66 bench_fma_lanes=3 synth_cells=58459 die_area_um2=35227 core_area_um2=33580 cell_area_um2=11328 wire_length_um=4.7372e+05 power_mw=91.48 period_ns=1.111 setup_slack_ns=0.054 hold_slack_ns=0.009286 timed_endpoints=67782 exceptions=14 excepted_endpoints=308 max_delays_ns=1.111 bicubic_lane_cycles_per_vertex=182.16 triangle_lane_cycles_per_vertex=115.98
    SIGNOFF PASS patch_evaluator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - crossings
     - FAIL, 4 of 5
     - PASS, 5 of 5
   * - record
     - ERROR, no row
     - N/A, 18 figures written
   * - every other check
     - PASS or N/A
     - PASS or N/A

Notes the command printed, which are not failures: paths that touch the SRAM macros rest on their typical-only
timing views and are estimates; one set of RC rules serves the slow and the fast corner; the DRC deck ran on 72
of the die's 360 windows and 36,762 markers fell in rules that stock blocks also break; LVS traced metal and vias
to the cells' pins with no device extracted, and took the SRAM macros as black boxes; equivalence and the RTL
comparison held ``scan_en`` at 0, and 479 of 50,244 RTL compare points rest on 20,000 random cycles instead of
a proof. On the later layout of release 1.0 the same check leaves 471 points, of which 306 are FMA registers,
125 lane operand registers, 38 walker products and 2 sequencer parameters (the record FMA equivalence).

The project's own checks on the same final layout (``make own-checks CHECK_DEF=build/flow/final/patch_evaluator.def``)
passed: the four-state reset run on the RTL and on the final netlist (three seeds each), the scan shift through
all 17 chains (0 mismatches), and the SLVT share (2.47%). The clock report (272.7 ps insertion, 42.1 ps skew),
the GDS layer check and the strap share (17.0% of M6, 7.0% of M7) passed in ``make gds`` and ``make flow-check``.

A third whole run at ee3e3eb, after the testbench gained its twelfth run (``wide``), gave SIGNOFF PASS with 29
checks passed (``record`` now compares the figures with ``runs/signoff.csv``, 20 of 20 within 2%), gatesim 24 of
24 and bench 16 of 16 items, in 30 minutes.

``make signoff`` in a fresh clone of commit b604080, with an empty build folder and an empty HOME, ran the whole
flow from synthesis to GDS, the sign-off command and the project's own checks in one call, in 37 minutes. The
final DEF was equal byte for byte to the signed-off one, the verdict was SIGNOFF PASS with 29 checks passed, and
every own check passed (four-state runs, scan shift, SLVT share 2.47%, technology, strap share, floorplan).
