Releases 1.2 and 2.2: the mend on the requirements' outline and in the 1.0 GHz grade
===================================================================================

Releases 1.0 to 3.1 keep the two faults of the RTL that release 3.2 mended: the slot rule broken under a
triangle stall, after which the block hangs, and ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` still
high at edge K + 2 of a core reset (``runs/release_3_2.rst``). Release 1.1 was the signed-off release on the
requirements' outline and 2.1 the 1.0 GHz grade, so both get the mend, each as a new layout. Releases 1.0, 1.1,
2.1, 3.0 and 3.1 are no longer delivered: release 3.2 takes the place of 3.0 and 3.1, 1.2 that of 1.0 and 1.1,
and 2.2 that of 2.1. ``make``, ``make signoff`` and CI now build, sign off and run releases 1.2, 2.2 and 3.2 only.

Sources and tests
-----------------

``eco/retire_reset_1_1.patch`` applies after ``eco/shared_edge.patch``. Its RTL and unit bench changes are those of
``eco/retire_reset.patch``, which apply to release 1.1's sources with line offsets only. Five testbench hunks of
3.2's patch did not apply, because release 1.1's testbench has no clockwise order and no triangle port hold. The
new patch adds the hold (``triangle_parked``, ``triangle_hold_left``, ``triangle_pause_at``) to the triangle
port's ready choice and sets 3.2's two tests on 1.1's testbench unchanged: ``stall_fill`` runs ``slot_reuse``
with the triangle port low for 3,000 cycles after 501 triangles, and ``reset_core`` resets the core with a beat
offered at edge K while a vertex, then a vertex and a triangle, wait, and checks K + 2 and E + 3. The reset check
of every run starts at K + 2.

The testbench with the new tests was run by the sign-off command (``--only lock,design,bench``) on the patched
copy with release 1.1's RTL in place of the mended RTL, at 1.111 ns and, for the grade, at 1.000 ns. Release
2.1's RTL is release 1.1's, since the grade's patch changes only the clock period::

   fail run/test=stall_fill: BENCH FAIL core cycle 12055: slot rule: vertex 311 (slot 55) presented before triangle 518, which refers to vertex 183 in the same slot, was accepted (501 triangles accepted)
   fail run/test=reset_core: BENCH FAIL core cycle 151: in reset: patch_in_ready 1 vtx_out_valid 0 tri_out_valid 0, expected 0

Release 1.1's RTL already fails the reset check at the first core reset after power-up, before the test's own
resets, as its ``patch_in_ready`` is high at edge K + 2 there.

.. list-table:: Testbench runs with the new tests (simulator of the sign-off command)
   :header-rows: 1

   * - RTL, clock
     - Runs passed
     - Runs failed
   * - Release 1.1's, 1.111 ns
     - 12 of 16
     - ``stall_fill`` (cycle 12055), ``reset_core`` (151), ``reset_ring`` (17822), ``ring`` (15472)
   * - Release 1.2's, 1.111 ns
     - 16 of 16
     - none
   * - Release 2.1's, 1.000 ns
     - 12 of 16
     - ``stall_fill`` (cycle 12058), ``reset_core`` (168), ``reset_ring`` (18409), ``ring`` (15899)
   * - Release 2.2's, 1.000 ns (sign-off run 61)
     - 16 of 16
     - none

``reset_ring`` and ``ring`` fail on the old RTL because their core resets are now judged from K + 2. Unlike in
release 3.2's record, the two tests were not run with one mend alone.

Layouts (run 61)
----------------

Both releases ran the first layout's stages from synthesis, release 1.2 with its own settings (``make
outline-gds``: release 1.1's pin places and the ECO stage timed as sign-off, with hold repaired up to 10 ps) and
2.2 with the grade's (``make ghz-gds``), side by side at four threads each, at commit 556531e. Each took about
five minutes.

.. list-table:: Run 61, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - 1.2 setup / hold at SS
     - 2.2 setup / hold at SS
   * - After the clock tree
     - +34.2 / +28.1 ps
     - +29.2 / +18.0 ps
   * - Global route
     - +31.9 / +28.6 ps
     - +35.5 / +24.9 ps
   * - ECO stage, before repair
     - +32.3 / +29.3 ps
     - -31.7 / +23.5 ps
   * - Final (the flow's extraction)
     - +32.3 / +29.3 ps (FF hold +10.1)
     - +10.2 / +25.2 ps (FF hold +10.1)
   * - Sign-off
     - +49.1 / +28.5 ps (FF hold +6.6)
     - +46.0 / +22.8 ps (FF hold +8.0)

Release 1.2 synthesizes to 9,406.5 um2 of standard cells, 48.46% starting utilization on the frozen outline, and
2.2 to 48.38%. Global routing ends, after the router's repair passes, with 82 gcell edges (84 tracks) over their
derated capacity in 1.2 and 33 (33 tracks) in 2.2, where the plan asks for none. The detailed router left no
violation in either, and no fix was tried. The ECO stage of 1.2 inserted 134 hold buffers and resized 41 cells.
In 2.2 it found seven endpoints of the setup unit's FMA below zero (worst ``u_setup.u_fma.s2_product[47]``, -31.7
ps), mended them with four threshold-voltage swaps (+10.5 ps), and inserted 131 hold buffers. Sign-off times the
same endpoint at +98.3 ps, so the flow's own extraction reads that path about 88 ps slower than sign-off does. The
cause was not traced. Its effect is an unneeded repair, not a missed path.

Sign-off (run 61)
-----------------

``signoff run signoff/patch_evaluator_outline.toml -j 8 --record`` and ``signoff run
signoff/patch_evaluator_1ghz.toml -j 6 --record`` ran side by side::

   SIGNOFF PASS patch_evaluator_outline: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS patch_evaluator_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off and own checks, run 61
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.2
   * - Setup at SS, functional / shift
     - +49.1 / +391.4 ps
     - +46.0 / +247.9 ps
   * - Worst functional setup path at SS
     - ``u_walker.operand_v[3]`` to ``u_walker.product_v_low[8]``
     - ``g_lane[2].u_lane.x_q[23]`` to ``u_fma.s1_exp[1]``
   * - Hold at FF / SS
     - +6.6 / +28.5 ps
     - +8.0 / +22.8 ps
   * - Insertion delay / skew at SS (own clock report)
     - 287.1 / 66.1 ps over 16,130 sinks
     - 276.4 / 65.6 ps
   * - Static drop, VDD / VSS
     - 1.75% / 2.11%
     - 1.89% / 2.30%
   * - Strap share, M6 / M7
     - 26.9% / 7.0%
     - 26.9% / 7.0%
   * - SLVT share
     - 2.66%
     - 4.17%
   * - Synthesized / placed cells
     - 59,301 / 65,287
     - 58,888 / 65,041
   * - DRC markers in stock rules (72 of 360 windows)
     - 48,112 in 12 rules
     - 46,741 in 12 rules
   * - Compare points left to random runs by the ``rtl`` check
     - 465
     - 505
   * - Coverage, lines / branches
     - 99.74% / 99.64%
     - 99.74% / 99.64%
   * - Mutants caught, all / control
     - 93.3% / 100%, survivors 15 and 21
     - 93.3% / 100%, survivors 15 and 21
   * - Power on the workload at SS
     - 91.6 mW
     - 98.1 mW

Every own check of ``make outline-checks`` (17) passed on release 1.2, and every one of ``make ghz-checks`` (15)
on release 2.2 after one fix. The grade's scan shift, its four-state run on the netlist and its four-state
testbench runs on the netlist read release 1.0's seven-layer LEF from ``build/flow``, which no longer exists
once 1.0 is not built. They failed with ``build/flow/tech/tech7.lef does not exist``, and now read the grade's own
(``flow/grade.mk``), after which all three passed.

New checks
----------

``make outline-drop-in`` holds release 1.2's final DEF to release 1.1's place: every signal pin where the committed
pin places of 1.1 have it, and the feed points of the committed file. On a copy of the final DEF with
``tri_out_valid`` moved 2.88 um north it failed::

   297c297
   < tri_out_valid	M4	237.180	129.804
   ---
   > tri_out_valid	M4	237.180	132.684
   make: *** [flow/outline_handoff.mk:103: outline-drop-in] Error 1

``make ghz-abstract-compare`` compared the grade's hand-off abstract with release 1.2's::

   compare_abstract: 532 pins in both, 553 pin shapes compared
   compare_abstract: PASS outline, pins, obstructions and feed points are the same

``make outline-trial`` and ``make ghz-trial`` built the top-level trial from each hand-off folder, and both ended
``trial: PASS`` with every interface pin timed and met at SS and FF.

``make respin-feed-points-check`` takes the place of 3.2's comparison with 3.1's base in ``make signoff``, since
that base is no longer built. Given release 1.2's final DEF in place of 3.2's it failed on the first feed point
line, and on 3.2's own final DEF it passed.

Release run (run 62)
--------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of 6f6d45f with an empty build folder and HOME, from
04:18 to 05:51, and ended with exit 0::

   layouts 0
   1.2 signoff 0
   2.2 signoff 0
   3.2 signoff 0
   1.2 checks 0
   2.2 checks 0
   2.2 abstract-compare 0
   3.2 checks 0
   3.2 feed-points 0

All three final DEFs came out byte for byte as before: 1.2 82d96a1c and 2.2 d75f542f as in run 61, 3.2 c40482c3
as released. Each sign-off ended ``SIGNOFF PASS`` with 29 checks, the record check among them (20 of 20 figures
as recorded), with the figures of runs 61 and 59. Releases 1.0, 1.1, 2.1, 3.0 and 3.1's base were not built, so
no step of ``make signoff`` reads a retired release's build. ``make`` alone then ran in the same clone and build
and ended with exit 0, with the three hand-off folders and no other. The reports, pictures and trials ran only
in the working build, where release 1.1's patched sources and files of 3.1's base from earlier runs were present.

Not run or not checked
----------------------

- The two new tests were not run with only one of the two mends in place.
- Why the flow's extraction reads the grade's setup-unit FMA path 88 ps slower than sign-off was not traced.
- The gcell edges over derated capacity were not worked on.
