Compare points of the rtl check
===============================

The block keeps 16,241 register bits in release 1.0 and 16,290 in release 1.1 and the 1.0 GHz grade. The final
netlist holds each of them but 10 as a scan flip-flop of its RTL name and polarity. The sign-off command's ``rtl``
check pairs these flip-flops with the RTL's registers and proves each next state, but it leaves 471 points of each
release to 64 random runs of 20,000 cycles, and 499 of the grade. The record FMA equivalence proved the points
inside the four FMA units with a check of each unit. This record proves all of them, the lane operand, walker,
sequencer, setup and output points included, with one check of the whole netlist in which every register bit is a
compare point.

Open points by unit
-------------------

The points come from ``points.txt`` of the ``rtl`` check of each release's final layout. Every point is a
register bit, and every bit has a flip-flop of its name in the netlist.

.. list-table:: Points that the rtl check leaves open
   :header-rows: 1

   * - Unit
     - Registers
     - 1.0
     - 1.1
     - 1.0 GHz grade
   * - Lane 0 operands
     - ``x_q``, ``y_q``, ``z_q``
     - 39 (0, 32, 7)
     - 42 (0, 32, 10)
     - 47 (1, 32, 14)
   * - Lane 1 operands
     - ``x_q``, ``y_q``, ``z_q``
     - 50 (1, 32, 17)
     - 45 (0, 32, 13)
     - 47 (1, 32, 14)
   * - Lane 2 operands
     - ``x_q``, ``y_q``, ``z_q``
     - 36 (0, 32, 4)
     - 36 (0, 32, 4)
     - 51 (0, 32, 19)
   * - Walker
     - ``product_u_high``, ``product_u_low``, ``product_v_high``, ``product_v_low``, ``product_round_u``,
       ``product_round_v``
     - 38
     - 40
     - 40
   * - Sequencer
     - bits 54 to 56 of ``g_entry[N].param``
     - 2
     - 3
     - 2
   * - Setup
     - ``corner_after[1]``
     - 0
     - 1
     - 0
   * - Output
     - ``check_first``, ``check_written``
     - 0
     - 0
     - 2
   * - Outside the FMA units
     -
     - 165
     - 167
     - 189
   * - FMA units
     - ``s1_part0`` to ``s1_part2``, ``s2_product``, ``s4_sticky``
     - 306
     - 304
     - 310

The walker's ``product_round_u`` and ``product_round_v`` exist from release 1.1 on.

Why they stay open
------------------

The ``rtl`` check sweeps the paired netlist with a SAT solver at a limit of 3,000 conflicts
(``&fraig -x -C 3000; &sat -a -z -C 3000`` in its ``abc.log.cmd``), and what it cannot settle goes to the random
runs. The open points are cones that such a sweep finds hard: the FMA partial products and the walker's products
of a 7-bit numerator and a 14-bit reciprocal half are multipliers that synthesis restructured, and each lane
operand register selects among reads of 48 register file entries and 84 constant buffer words, the group
parameters and the accumulator.
The register file and the constant buffer are flip-flop arrays, and a read past the end of either is x in the
RTL, which the check must allow for.

Retiming and merging play no part. Synthesis removed 10 register bits of sequence numbers that nothing
reads (bit 7 of ``g_entry[N].seq``, ``run_seq[N]`` and ``vtx_wr_seq``, and bits 7, 15 and 23 of ``drain_seq``),
and none of them is a listed point or in the cone of one. The set of open points also changes from netlist to
netlist of the same RTL, as it does when a solver's limit decides. Release 1.1 and the grade share their RTL, yet
``corner_after[1]`` and bit 56 of ``g_entry[1].param`` are open in 1.1 alone, and ``check_first`` and ``x_q[0]``
of lanes 0 and 1 in the grade alone.

The whole-design check of ``make equiv`` leaves them open for another reason. It pairs no register, so its 2,265
compare points are the outputs, the macro pins and the clock gate pins, and a register counts only through what
it does there.

Register check
--------------

``make equiv-registers`` (and ``eco-equiv-registers``, ``ghz-equiv-registers-final`` for the final netlists of
1.1 and the grade) takes the reference and the netlist of the whole-design check and brings every register bit
out as an output of both: the RTL register directly, and the flip-flop of the same name through an inverter on
its QN pin. The job is the whole-design job unchanged. Each register bit is then a compare point, so the RTL
must start in the netlist's state, and the check proves that both designs reach the same next state from every
state, reachable or not.

Every register bit is thus a cut point, and the cut is sound for these reasons:

- A cut register may hold any value, which only adds states. A pass from every state holds for the reachable
  ones, and a difference from an unreachable state would fail the check, never pass it.
- The pairing is by name, and it is checked. A flip-flop without an RTL register of its name stops the script.
  Polarity is not assumed, because the RTL's Q is compared with the netlist's inverted QN, so a flip-flop that
  held the complement would fail.
- The 14 SRAM macros are cut at their pins as in the whole-design check: their inputs are compare points and
  their outputs are free inputs that both designs share.
- The 238 clock gates are library cells in both designs, and their clock, enable and test enable pins are
  compare points.

The check assumes what the whole-design check assumes: ``scan_en`` is held at 0, glitches on clocks and resets
are not looked for, and an x of the RTL may take any value. The last matters for the lane operand registers,
as shown below.

Results
-------

Each run used four threads and a budget of 1,200 s, on the final netlist written from each release's final
database (SHA-256 prefix of the written netlist given).

.. list-table:: Every register bit against the RTL
   :header-rows: 1

   * - Release
     - Netlist
     - Register bits
     - Compare points
     - Verdict
     - Time
     - CPU
     - Memory
   * - 1.0
     - ``b8e3822530de``
     - 16,231
     - 18,496
     - proved
     - 37.4 s
     - 109 s
     - 2.0 GB
   * - 1.1
     - ``655fd623a8b3``
     - 16,280
     - 18,545
     - proved
     - 40.3 s
     - 131 s
     - 2.3 GB
   * - 1.0 GHz grade
     - ``2b67c81a57ed``
     - 16,280
     - 18,545
     - proved
     - 34.2 s
     - 109 s
     - 2.2 GB

The compare points are the register bits, 307 outputs, 1,244 macro pins and 714 clock gate pins. Every point was
compared and none was open or skipped, and the checker's certificate of each pass was accepted by its own proof
checker. So all 471 open points of 1.0 and 1.1 and all 499 of the grade are proved, 165, 167 and 189 of them
outside the FMA units. None is disproved or undecided.

Each target then runs the same check with the data input of ``u_evaluator.g_lane[0].u_lane.y_q[3]`` inverted in
the netlist, and passes only if the check fails at that register. It did so in every release, with exit 1 after
131 s (1.0), 139 s (1.1) and 119 s (grade). Two more registers with an inverted data input were run on release
1.1, both among the open points of its ``rtl`` check (``EQUIV_INVERT`` names the register). Each was found at its own register.

.. list-table:: Registers with an inverted data input, release 1.1
   :header-rows: 1

   * - Register
     - Exit
     - Found at
     - Time
   * - ``u_evaluator.g_lane[0].u_lane.y_q[3]``
     - 1
     - the same register, frame 207
     - 139 s
   * - ``u_walker.product_u_high[5]``
     - 1
     - the same register, frame 442
     - 110 s
   * - ``u_evaluator.u_sequencer.g_entry[0].param[56]``
     - 1
     - the same register, frame 540
     - 103 s

The checker gives the frame in which its search met the difference, which need not be the first frame in which
the two registers can part.

A failed check is recorded as such. Given a netlist of release 1.1 with the data input of
``u_walker.product_u_high[5]`` inverted as the netlist under test, the script ended FAIL (the check exited 1 after
103 s), with that register disproved, the other 16,279 bits and 470 listed points undecided, and none proved.

The placed netlist of release 1.0 (``build/flow/scan_stitch.odb``, netlist ``5df73883be89``), which ``make
equiv-registers`` checks by default, was proved the same way: 16,231 register bits in 31.9 s, and the inverted
register found after 114 s.

The grade's check ran on its final database as rebuilt in the main build at 03:21 UTC on 22 December, which the
grade's current ``rtl`` check also reads. An earlier final netlist of the grade (``956cfb264234``) was proved the
same way in 40.3 s.

An x of the RTL
---------------

The RTL gives x when a lane reads its register file at entry 48 to 63, or the constant buffer at word 84 to 127.
The check takes such an x as any value, as the sign-off command does. Run with ``golden_x: free`` instead, so that
the netlist must match every value of the x, the check on release 1.1 found 192 lane operand points that differ
(``y_q`` and ``z_q`` of lane 0 named first) and gave no proof (exit 2 after 113 s). The lane operand
registers are therefore proved only where the RTL defines them. Whether a lane can read past either end in
operation is left to the simulations, and this check does not decide it.

Commands
--------

On a full build the targets below run the whole-design check where it is missing, then the register check and
its inverted register. The points file is optional and only sorts the summary.

.. code-block:: text

   make equiv-registers EQUIV_BUILD=build/equiv_final EQUIV_DB=build/flow/final/patch_evaluator.odb \
       EQUIV_POINTS=build/signoff/patch_evaluator/rtl/points.txt
   make eco-equiv-registers
   make ghz-equiv-registers-final

The runs of this record were made from a second checkout whose build folder read the main build's databases
and left them untouched, so the inner target ran with the folders named on its command line. ``MAIN`` stands for
the main build folder, and ``FILES`` for the grade's RTL files in the order of its design file. For release 1.1
the check read a copy of the whole-design check folder of ``make eco-equiv``, whose netlist is the one written
from the current ``build/eco/final/patch_evaluator.odb`` apart from its header line.

.. code-block:: text

   make equiv-registers EQUIV_BUILD=build/equiv_final EQUIV_DB=MAIN/flow/final/patch_evaluator.odb \
       EQUIV_STAGES=MAIN/flow/synth/stages EQUIV_SYNTH_NETLIST=MAIN/flow/synth/patch_evaluator.v \
       EQUIV_POINTS=MAIN/signoff/patch_evaluator/rtl/points.txt
   make equiv-registers EQUIV_BUILD=build/eco/equiv EQUIV_POINTS=MAIN/signoff/patch_evaluator-eco/rtl/points.txt \
       -o build/eco/equiv/run/job.yaml -o build/eco/equiv/run/in/patch_evaluator.v
   make equiv-registers EQUIV_BUILD=build/ghz_now EQUIV_DB=MAIN/ghz/final/patch_evaluator.odb \
       EQUIV_RTL="FILES" EQUIV_DESIGN=MAIN/ghz/src/design.json EQUIV_STAGES=MAIN/ghz/synth/stages \
       EQUIV_SYNTH_NETLIST=MAIN/ghz/synth/patch_evaluator.v \
       EQUIV_POINTS=MAIN/signoff/patch_evaluator_1ghz/rtl/points.txt

The two further inverted registers ran as the second command with ``EQUIV_INVERT='u_walker.product_u_high[5]'``
or ``EQUIV_INVERT='u_evaluator.u_sequencer.g_entry[0].param[56]'``, once the summary of the previous run was
removed. The run with ``golden_x: free`` was made by hand, on a copy of the register check's folder of release 1.1 with
that one line of the job changed.

Open
----

- The sign-off command's ``rtl`` check does not read this proof and still lists the points as resting on random
  runs.
- Reads past the end of the register files and the constant buffer are x in the RTL and unproved in the netlist.
- Scan mode is held off, and the clock tree is judged only through the clock gates.
- The grade's placed netlist was not run through this check, and CI does not run it.
- ``make eco-equiv-registers`` and ``make ghz-equiv-registers-final`` were checked by their expansion alone
  (``make -n``), because the runs above took their inputs from the main build folder.
