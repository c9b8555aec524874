Sign-off of the 1.0 GHz grade
=============================

Two whole sign-off runs of ``signoff/patch_evaluator_1ghz.toml`` judged the grade's layout with release 1.1's pin
places: run 28 on the layout of run 27, and run 30, with ``--record``, on the layout of run 29, which only adds
the hold repair of the ECO stage. Both ended SIGNOFF OPEN with 24 checks passed. The four open checks (bench,
coverage, mutants and gate-level simulation) are the tool rows of ``tb/pending``: at 1.000 ns the sign-off
command's simulator loses a ring clock edge in run ``reset_core`` (``ring_reset_phase.rst``). Every layout check
passed in both runs.

Hold repair (run 29)
--------------------

Run 28 read hold at FF +3.2 ps on ``vtx_out_ready`` to ``u_output.spare_valid``, where the flow's own extraction
had read +6.1 ps. Release 1.1 keeps +4.2 ps, and a top level that times the block flat reads hold a few ps
worse, so the grade's ECO stage now repairs hold up to 10 ps on the flow's extraction
(``flow/settings/1ghz/backend_eco.tcl``). It touched 160 nets with no router violation.

The repair put its delay on ``vtx_out_ready`` too, whose other path ends at the enable of the output skid's
clock gate. That path became the grade's worst setup path, at +24.9 ps in run 30, where the lane FMA's first
stage had been worst in run 28 at +36.1 ps. Review case 21's two-entry buffer would take the ready off that
gate (``ghz_closure.rst``); it is listed as the lever for the ready if the top level needs more.

.. list-table:: Sign-off figures, release 1.1 (run 19) and the grade (runs 28 and 30)
   :header-rows: 1

   * - Figure
     - Release 1.1, 1.111 ns
     - Run 28, 1.000 ns
     - Run 30, 1.000 ns
   * - Setup at SS, functional / shift (ps)
     - +44.2 / +384.4
     - +36.1 / +409.8
     - +24.9 / +409.8
   * - Worst setup path at SS
     - lane FMA first stage
     - lane 0 ``y_q[19]`` to ``s1_part2[27]``
     - ``vtx_out_ready`` to ``u_output.u_head_gate``
   * - Hold at FF / SS, both modes (ps)
     - +4.2 / +24.8
     - +3.2 / +24.3
     - +6.1 / +27.4
   * - Static drop VDD / VSS
     - 1.76% / 2.12%
     - 1.91% / 2.33%
     - 1.91% / 2.33%
   * - Power on the workload at SS (mW)
     - 91.5
     - 98.1
     - 98.1
   * - Leakage (mW)
     - (not recorded here)
     - 2.33
     - 2.33
   * - Placed cells / cell area (um2)
     - 66,916 / 11,380.4
     - 65,763 / 11,314.2
     - 65,837 / 11,319.7
   * - DRC stock markers (not judged)
     - 52,303
     - 49,023
     - 48,637
   * - Lane-cycles per vertex, bicubic / triangle
     - 182.16 / 115.98
     - 182.16 / 115.98
     - 182.16 / 115.98

Run 30's sign-off lines, as printed (notes left out):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  bench        15 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN patch_evaluator_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on run 29's layout
-----------------------------

``make ghz-checks`` passed all 14 of its checks on the final DEF of commit c0d71c4: the grade's RTL is release
1.1's byte for byte; all twelve testbench runs pass at 1.000 ns in the four-state simulator on the RTL and on the
final netlist; the shift through all 17 chains (16,280 flops); the four-state reset run on the RTL and the netlist;
SLVT 3.97% of the cells; insertion delay 282.4 ps and skew 40.2 ps at SS (limits 350 and 80 ps); strap share 26.9% on
M6 and 7.0% on M7; no shape above M7; outline, macros and pins; the seven-layer technology; the equivalence of the
final netlist with the RTL, and of the four FMA units register by register. ``make ghz-abstract-compare`` found the
outline, all 532 pins, the obstructions and the 161 feed points equal to release 1.1's, and ``make ghz-trial`` met
every interface at SS and FF with all 3,187 pins reached (``ghz_handoff.rst``).

Release run (run 31)
--------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran from a fresh clone of c5c904c with an empty build folder and an
empty HOME, and exited 2 after 4,266 s. It rebuilt the final DEFs of releases 1.0, 1.1 and 2.0 byte for byte
(``1bd2bf81``, ``fccd490f`` and ``b1a9b44b``). Releases 1.0 and 1.1 passed, and with ``--release`` the grade's
four tool rows count as failures, so the grade's run failed on them and on nothing else:

.. code-block:: text

   SIGNOFF PASS patch_evaluator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS patch_evaluator-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL patch_evaluator_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the three releases passed, and so did the grade's abstract comparison with 1.1 (status
file: 1.0 signoff, own-checks, flow-check, clock-report and floorplan 0; 1.1 eco, signoff and eco-checks 0; 2.0
layout 0, signoff 1, checks 0, abstract-compare 0).

Not run here: a second placement seed, and the coverage and mutants of the grade's own RTL, which the open tool
rows cover with release 1.1's figures on the same RTL.
