Release 2.1 from a fresh clone
==============================

Release 2.1 is commit 519234c. It was cloned into an empty folder beside the project, with an empty build folder
and an empty HOME, and ``make signoff SIGNOFF_OPTIONS=--release`` ran there (run 37). The run rebuilt releases
1.0 and 1.1 and the 1.0 GHz grade from the committed sources, signed off each of them with the release bars, and
ran every own check and the grade's abstract comparison. It took 77 minutes 39 seconds and ended with exit 0.

A first attempt at the same commit stopped in release 1.0's sign-off when the machine's disk filled with the build
folders of earlier runs, and its checks reported tools that gave no output. The folders were removed and the run
was started again from a new clone. The attempt decided nothing and is not in the run table.

Results
-------

.. list-table:: Run 37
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
     - ECO layout and ``make eco-checks`` passed, the register proof among them
   * - 2.1 (grade)
     - 6232a4e9, as built in run 35
     - SIGNOFF PASS, 29 checks, the record among them
     - ``make ghz-checks`` (15 checks) and ``make ghz-abstract-compare`` passed

The verdict lines of the three runs were:

.. code-block:: text

   SIGNOFF PASS patch_evaluator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the grade's run printed:

.. code-block:: text

   signoff 1.6d: patch_evaluator_1ghz (block, asap7); logs in build/signoff/patch_evaluator_1ghz
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  corners      11 of 11 items passed, 257 s
   PASS  crossings    5 of 5 items passed, 258 s
   PASS  macros       15 of 15 items passed, 595 s
   PASS  bench        16 of 16 items passed, 605 s
   PASS  routing      6 of 6 items passed, 806 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  power        4 of 4 items passed, 971 s
   PASS  exceptions   3 of 3 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  clocks       16 of 16 items passed, 982 s
   PASS  sdc          21 of 21 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  mutants      2 of 2 items passed, 1182 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS patch_evaluator_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of runs 13, 19 and 36: setup +44.0, +44.2 and +24.9 ps at SS, hold +4.1, +4.2 and +6.9
ps at FF, coverage 99.65%, 99.67% and 99.67% of lines, and 93.3% and 100% of the drawn mutants in every release.

Not checked
-----------

The run judges only the three configurations and the own checks that ``make signoff`` names. The top-level
trial, the hand-off folders and the integration tables were not rebuilt in the clone; they were built in the
project's build folder from the same layout (run 35).
