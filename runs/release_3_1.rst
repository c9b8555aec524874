Release 3.1: the release run and CI
===================================

Release 3.1 is ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone under ``/work`` with an empty build
folder and an empty HOME (run 55). The target now builds every configuration's layout first, two flows side by
side (the change after its base), then runs the six sign-off runs one at a time at ``-j 8`` while the project's
own checks of all six configurations run beside them in one sequence.

Run 55
------

The first start, from a clone of a570b51, stopped at its first step: with two flows side by side, make had no rule
for the first layout's ``make_tracks.tcl``, which the technology step writes beside the two files that its rule
named, so the change of 1.1 could not take its copy while 1.0 was built. Every later step then ran on nothing and
failed. 3649d54 names all four files in that rule and lets the change build its base's technology, chains and
parasitics, and run 55 started again from a clone of 3649d54 at 04:00.

While the layouts were built, CI found the spare figure failing on the placed DEF (the floorplan report's path,
then a name clash in the script). Both fixes touch only ``scripts/spares.mk`` and ``scripts/spare_report.py``.
The release clone was moved forward to ff7cf7a at 04:30, before its check sequence reached ``spares-checks``;
every commit between 3649d54 and ff7cf7a changes those two check files, records or documents only.

.. list-table:: Run 55, status lines in the order written
   :header-rows: 1

   * - Step
     - Status
   * - layouts (1.0, 1.1, 2.1, 3.0, 3.1 base, two at a time)
     - 0, 27 minutes
   * - 3.1 change layout and synthesis of the patched RTL
     - 0
   * - the project's own checks of all six configurations (13 lines, beside the sign-off runs)
     - 0 on every line, by 05:12
   * - 1.0 sign-off
     - 0 (SIGNOFF PASS)
   * - 1.1 sign-off
     - 0 (SIGNOFF PASS)
   * - 2.1 sign-off
     - 0 (SIGNOFF PASS)
   * - 3.0 sign-off
     - 0 (SIGNOFF PASS), at 06:00
   * - 3.1 base sign-off
     - 0 (SIGNOFF PASS), at 06:27
   * - 3.1 change sign-off
     - not seen: its bench check had passed at 06:37 when the machine was shut down

The final DEFs of the clone are those released or built before, byte for byte: 1.0 1bd2bf81, 1.1 fccd490f,
2.1 6232a4e9, 3.0 40c6482d, 3.1's base 5cdfceee and 3.1's change 5e320294.

Run 55 did not end. The machine was shut down during its last sign-off run, that of the change, and its build
folder and log were lost with it, so the change's verdict with ``--release`` and the run's exit status were never
seen. Run 55 therefore does not release 3.1; run 56 repeats it whole.

Run 56
------

A fresh clone of 4e3240a under ``/work`` on the new machine, with an empty build folder and an empty HOME, started
``make signoff SIGNOFF_OPTIONS=--release`` at 06:49. Every commit after ff7cf7a changes records only.

.. list-table:: Run 56, status lines in the order written
   :header-rows: 1

   * - Step
     - Status
   * - layouts (1.0, 1.1, 2.1, 3.0, 3.1 base, two at a time)
     - 0
   * - 3.1 change layout and synthesis of the patched RTL
     - 0, at 07:25 (36 minutes from the start)
   * - the six sign-off runs and the project's own checks
     - running when this record was committed

The six final DEFs of run 56 are again 1bd2bf81, fccd490f, 6232a4e9, 40c6482d, 5cdfceee and 5e320294, byte
for byte (``sha256sum`` of each ``final/patch_evaluator.def``).

CI
--

.. list-table:: CI in fresh clones with an empty HOME (``bash .ci/run``)
   :header-rows: 1

   * - Commit
     - Result
   * - a570b51
     - 39 of 40 steps in 977 s; ``spares-spare-figure`` failed (floorplan report not found)
   * - 5aad2b1
     - 39 of 40 steps in 920 s; ``spares-spare-figure`` failed (name clash in the script)
   * - ff7cf7a
     - 40 of 40 steps in 1,207 s, beside the release run's sign-off of 1.0
   * - 4e3240a
     - 40 of 40 steps in 1,710 s on the new machine, beside run 56's layouts (load about 21 on 15 cores); over the
       issue's bar of about 20 minutes on that shared machine
