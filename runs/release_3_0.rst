Release 3.0 from a fresh clone
==============================

Release 3.0 is commit 59be00c. It was cloned into an empty folder beside the project, with an empty build folder
and an empty HOME, and ``make signoff SIGNOFF_OPTIONS=--release`` ran there (run 49). The run rebuilt releases
1.0 and 1.1, the 1.0 GHz grade and the compact outline from the committed sources, signed off each of them with
the release bars, and ran every own check and both abstract comparisons. It took 117 minutes 46 seconds and ended
with exit 0. CI ran beside it in another clone for 14 minutes, from the grade's abstract comparison through the
compact layout into the first minutes of the compact sign-off, so the time is longer than on an idle machine.

Results
-------

.. list-table:: Run 49
   :header-rows: 1

   * - Release
     - Final DEF (SHA-256)
     - Sign-off with ``--release``
     - Own checks
   * - 1.0
     - 1bd2bf81, as released
     - SIGNOFF PASS, 29 checks
     - own checks, flow check, clock report and floorplan passed
   * - 1.1
     - fccd490f, as released
     - SIGNOFF PASS, 30 checks, the frozen check among them
     - ECO layout and ``make eco-checks`` passed
   * - 2.1 (grade)
     - 6232a4e9, as released
     - SIGNOFF PASS, 29 checks
     - ``make ghz-checks`` and ``make ghz-abstract-compare`` passed
   * - 3.0 (compact outline)
     - 40c6482d, as built in run 47
     - SIGNOFF PASS, 29 checks, the record among them
     - ``make compact-checks`` (14 checks) and ``make compact-abstract-compare`` passed

The status file of the run read::

    1.0 signoff 0
    1.0 own-checks 0
    1.0 flow-check 0
    1.0 clock-report 0
    1.0 floorplan 0
    1.1 eco 0
    1.1 signoff 0
    1.1 eco-checks 0
    2.0 layout 0
    2.0 signoff 0
    2.0 checks 0
    2.0 abstract-compare 0
    3.0 layout 0
    3.0 signoff 0
    3.0 checks 0
    3.0 abstract-compare 0

and the verdict lines of the four sign-off runs were:

.. code-block:: text

   SIGNOFF PASS patch_evaluator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In each of them the ``record`` check passed 20 of 20 items against ``runs/signoff.csv``. The compact outline's run
printed:

.. code-block:: text

   signoff 1.6d: patch_evaluator_compact (block, asap7); logs in build/signoff/patch_evaluator_compact
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  crossings    5 of 5 items passed, 414 s
   PASS  bench        16 of 16 items passed, 548 s
   PASS  parasitics   3 of 3 items passed, 552 s
   PASS  electrical   13 of 13 items passed, 552 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  corners      11 of 11 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 638 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  clocks       16 of 16 items passed, 1012 s
   PASS  exceptions   3 of 3 items passed, 1012 s
   PASS  constrained  19 of 19 items passed, 1012 s
   PASS  sdc          21 of 21 items passed, 1013 s
   PASS  rtl          7 of 7 items passed, 1019 s
   PASS  macros       15 of 15 items passed, 1104 s
   PASS  power        4 of 4 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  gatesim      24 of 24 items passed, 1334 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=28594 core_area_um2=27110 cell_area_um2=11290 wire_length_um=4.87e+05
     power_mw=91.715 period_ns=1.111 setup_slack_ns=0.034891 hold_slack_ns=0.002961 ...
   SIGNOFF PASS patch_evaluator_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The abstract comparison with release 1.1 ended::

   compare_abstract: PASS port names, directions, uses, layers, edges and order along each edge are the same for
   532 pins, with 18 differences of outline, positions, obstructions and feed points listed above

Not run
-------

The run does not build the top-level trials (``make compact-trial`` passed on run 47's layout, the same final DEF)
or the integration tables, which ``make compact-reports`` wrote from run 47's layout and sign-off. The commits
after 59be00c change records, documents, the map scripts and the maps' make variables; none of them is read by
the layout stages or by a sign-off configuration.
