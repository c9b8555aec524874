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

.. list-table:: Run 56, status lines
   :header-rows: 1

   * - Step
     - Status
   * - layouts (1.0, 1.1, 2.1, 3.0, 3.1 base, two at a time)
     - 0
   * - 3.1 change layout and synthesis of the patched RTL
     - 0, at 07:25 (36 minutes from the start)
   * - 1.0 sign-off
     - 0 (SIGNOFF PASS, 29 checks)
   * - 1.0 own checks, flow check, clock report, floorplan
     - 0, 0, 0, 0
   * - 1.1, 2.1, 3.0, 3.1 base and 3.1 change checks
     - 2 on each: the register proof's self-test failed (below); every other check in them passed
   * - the five abstract comparisons
     - 0 on each
   * - 1.1 sign-off
     - stopped at 08:44, when the run was stopped

The six final DEFs of run 56 are again 1bd2bf81, fccd490f, 6232a4e9, 40c6482d, 5cdfceee and 5e320294, byte for
byte (``sha256sum`` of each ``final/patch_evaluator.def``).

The register proof itself passed in all five configurations (exit 0, 18,545 points, or 18,605 with the spare
flops' data inputs). Its self-test, the same run with the data input of
``u_evaluator.g_lane[0].u_lane.y_q[3]`` inverted, ended in each of them after 282 to 302 s with exit 2 (no answer,
"no relation between the registers was found") where it must give exit 1 at that register, as it had in run 55
and in every run before on the earlier machine. The check failed, as it must when the self-test is not met.

Probes on run 56's build, outside make, with the self-test's job of 1.1 as written (four threads) and with one
setting changed at a time:

.. list-table:: The self-test of 1.1's register proof on the new machine (15 cores, Xeon at 2.0 GHz)
   :header-rows: 1

   * - Job
     - Exit
     - Time
   * - as written: four threads, 1,200 s budget
     - 2 (no answer)
     - 330 s
   * - four threads, 3,000 s budget
     - 2 (no answer)
     - 328 s
   * - one thread
     - 2 (no answer)
     - 616 s
   * - eight threads, twice
     - 1 at ``register_3963`` (the inverted register), both times
     - 337 s and 323 s

With eight threads, 3.1's base also found the inverted register (exit 1, 276 s) and still proved its registers
(exit 0, 88 s). The budget does not bind: the search ends by itself about 300 s in. d56a107 runs the register
proof and both its self-tests at eight threads (``EQUIV_REGISTER_THREADS``), keeping the other equivalence runs at
four. ``make metal-eco-equiv-registers`` at d56a107 on run 56's build then passed: proof exit 0 (18,605 points,
63.6 s), the inverted register found at itself and the tied-high spare flop at its data input. Why the search depends on the thread count and the machine was not traced; that it found the register at
four threads before rests on the earlier machine's runs only. Run 56 was stopped at 08:44, since its status
could no longer pass, and run 57 repeats the release from d56a107.

Run 57
------

A fresh clone of d56a107 under ``/work``, with an empty build folder and an empty HOME, started
``make signoff SIGNOFF_OPTIONS=--release`` at 08:51 on the same machine as run 56.

.. list-table:: Run 57, status lines
   :header-rows: 1

   * - Step
     - Status
   * - layouts (1.0, 1.1, 2.1, 3.0, 3.1 base, two at a time)
     - 0
   * - 3.1 change layout and synthesis of the patched RTL
     - 0, at 09:19 (28 minutes from the start)
   * - the project's own checks of all six configurations (13 lines, beside the sign-off runs)
     - 0 on every line, by 10:34; the register proof and both its self-tests passed in all five configurations
   * - 1.0 sign-off
     - 0 (SIGNOFF PASS, 29 checks), 09:19 to 09:59
   * - 1.1 sign-off
     - 0 (SIGNOFF PASS, 30 checks), 09:59 to 10:49
   * - 2.1 sign-off
     - 0 (SIGNOFF PASS, 29 checks), 10:49 to 11:37
   * - 3.0 and 3.1 base sign-off
     - not run in run 57: stopped at 11:38 (below)
   * - 3.1 change sign-off, ``signoff run signoff/patch_evaluator_metal_eco.toml -j 8 --release`` on run 57's
       build, as the make target calls it
     - 0 (SIGNOFF PASS, 30 checks), 11:38 to 12:24; setup +52.6 ps, hold +5.3 ps, as in run 54

Excerpt of the change's sign-off in run 57 (its verdict lines, in the order printed; notes left out):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  structure    6 of 6 items passed, 134 s
   PASS  frozen       13 of 13 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  parasitics   3 of 3 items passed, 558 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  slack        36 of 36 items passed, 579 s
   PASS  corners      11 of 11 items passed, 586 s
   PASS  bench        16 of 16 items passed, 670 s
   PASS  crossings    5 of 5 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 865 s
   PASS  macros       15 of 15 items passed, 955 s
   PASS  exceptions   3 of 3 items passed, 1438 s
   PASS  constrained  19 of 19 items passed, 1439 s
   PASS  clocks       16 of 16 items passed, 1440 s
   PASS  sdc          21 of 21 items passed, 1440 s
   PASS  routing      6 of 6 items passed, 2044 s
   PASS  power        4 of 4 items passed, 2349 s
   PASS  rtl          7 of 7 items passed, 2465 s
   PASS  gatesim      24 of 24 items passed, 2505 s
   PASS  ir           2 of 2 items passed, 2582 s
   PASS  drc          3 of 3 items passed, 2605 s
   PASS  mutants      2 of 2 items passed, 2724 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS patch_evaluator_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The six final DEFs of run 57 are 1bd2bf81, fccd490f, 6232a4e9, 40c6482d, 5cdfceee and 5e320294, byte for byte.

Each sign-off run took 40 to 50 minutes on this machine, against about 25 on the earlier one, so the last three
would have ended about 14:15. The session's time would not have covered that, so at 11:38, once 2.1 had passed,
the make was stopped and the change's sign-off, the one verdict that no run had yet given with ``--release``, was
run alone on the same build. 3.0 and 3.1's base were therefore not signed off in run 57. Their final DEFs are
those that runs 49 and 55 signed off with ``--release`` (SIGNOFF PASS), and run 57's own checks of both passed.
So release 3.1 rests on two runs: run 55 (earlier machine, clone of ff7cf7a) for 3.0 and the base, and run 57
(clone of d56a107) for the change, the layouts, the own checks and 1.0 to 2.1. No single ``make signoff`` from
one fresh clone has yet ended with exit 0 for release 3.1; that stays open.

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
