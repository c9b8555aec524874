FMA equivalence
===============

The sign-off command's ``rtl`` check on the release 1.0 layout proves 49,773 of its 50,244 compare points. The
other 471 rest on its random runs of 20,000 cycles, as ``points.txt`` of the check lists them:

.. code-block:: text

   undecided registers u_evaluator.g_lane[0].u_lane.u_fma.s1_part0[10]

The sign-off record calls all of them FMA partial products, but 165 lie outside the FMA units.

.. list-table:: Undecided registers of the ``rtl`` check, release 1.0
   :header-rows: 1

   * - Registers
     - Bits
   * - ``s1_part0``, ``s1_part1``, ``s1_part2`` of the three lane FMA units
     - 252
   * - ``s2_product`` of the four FMA units (9, 18, 4 and 19 bits)
     - 50
   * - ``s4_sticky`` of the four FMA units
     - 4
   * - Lane operand registers (``y_q`` 96, ``z_q`` 28, ``x_q`` 1)
     - 125
   * - Walker products (``product_u_high``, ``product_u_low``, ``product_v_high``, ``product_v_low``)
     - 38
   * - Sequencer parameters (``g_entry[0].param``, ``g_entry[1].param``)
     - 2

Whole-design check
------------------

``make equiv`` compared the netlist of ``build/flow/scan_stitch.odb`` with the RTL, with ``scan_en`` held at 0 and
the scan outputs removed, and proved it equivalent in 23 s (57 s of CPU on four threads, 2.0 GB). All 2,265 compare points of the RTL were proved, and none was open,
skipped, broken or one-sided. These points are the 307 outputs, 1,244 pins of the 14 memory macros and 714 pins of
the 238 clock gates (clock, enable and test enable of each). The 16,241 register bits of the RTL are not among
them. The check leaves registers unpaired and lets the RTL power up in whatever state matches the netlist, so the
FMA registers are judged only by what they do at the outputs, the macros and the clock gates. It does not prove
that any of the 471 registers holds what the RTL holds. The netlist lacks 10 register bits of sequence numbers that
synthesis removed as unused, and the 5,842 tap cells were left out of the comparison.

The step takes an x of the RTL as don't-care (``EQUIV_GOLDEN_X`` in ``tools/equivalence.mk``). The reference
names two sources of x, both reads past the end of an array: port ``a`` of the constant buffer (84 words, 7-bit
address) and the two read ports of each lane register file (48 entries, 6-bit address). Both feed the lane
operand registers ``x_q``, ``y_q`` and ``z_q``, and through them the three lane FMA units. In a state where a
lane reads past the end, the step accepts any value in those operand registers and in the partial products
behind them. The setup FMA unit takes its operands from the point store and -1.0, so no x reaches it.

Unit check
----------

``make equiv-fma`` (commit 9213229) proves each FMA unit against the RTL of ``pe_fma`` register by register. It
cuts each instance out of the netlist at its operand registers, ``fma_in_valid`` and the core reset
synchronizer, holds scan off by tying the scan pins of its flip-flops low, and brings every register out as an
output on both sides. Each of the 448 register bits is then a compare point, so the RTL must start in the
netlist's state, and no x is taken as don't-care (``pe_fma`` has no source of x). The setup unit has ``y`` held
at -1.0, as the setup stage wires it. Each unit had a budget of 3,600 s on four threads. The same target ran on
the final netlist of the release:

.. code-block:: text

   make equiv-fma
   make equiv-fma EQUIV_BUILD=build/equiv_final EQUIV_FMA_NETLIST=build/flow/final/patch_evaluator.v

.. list-table:: FMA units against ``pe_fma``, each with 448 register bits
   :header-rows: 1

   * - Unit
     - Gates, placed
     - Points proved, placed
     - Time, placed
     - Gates, final
     - Points proved, final
     - Time, final
   * - ``g_lane[0]``
     - 3,692
     - 449 of 449
     - 2.0 s
     - 3,667
     - 449 of 449
     - 2.1 s
   * - ``g_lane[1]``
     - 3,764
     - 449 of 449
     - 2.4 s
     - 3,688
     - 449 of 449
     - 2.1 s
   * - ``g_lane[2]``
     - 3,701
     - 449 of 449
     - 2.6 s
     - 3,651
     - 449 of 449
     - 2.0 s
   * - ``u_setup``
     - 2,347
     - 449 of 449
     - 1.5 s
     - 2,407
     - 449 of 449
     - 1.4 s

The 449 points are the 448 registers and ``out_valid``. Every run used about 0.3 GB, and the whole target took
15 to 18 s. As a check of the method, the gate before ``s1_part0[10]`` of lane 0 (an XOR2) was swapped for an
XNOR2 in a copy, and the check found the difference at ``s1_part0[10]`` in the second frame, in both netlists.

Registers paired by name, which is how the ``rtl`` check compares, gave no answer on these cones. In trial runs
on lane 0 the equivalence checker stopped after about 10 s with 77 to 87 points open, from ``s1_part0[4]`` or
``s1_part0[7]`` on, and did the same against a synthesis of ``pe_fma`` alone with its inner stages as hints. The
unit check therefore brings the registers out as outputs instead.

So the 306 undecided points inside the FMA units are proved, in the placed and in the final netlist. The final
netlist came from the backend run again from ``scan_stitch.odb`` in this build folder, which gave the release's
final netlist and DEF byte for byte.

Open
----

- The 165 points outside the FMA units were not attempted here. The record Compare points of the rtl check later
  proved them, with every register bit as a compare point. The lane operand registers are the ones that the reads
  past the end reach, and that proof takes their x as any value.
- The ``rtl`` check of the sign-off command does not read this proof and still lists the 471 points.
- The unit check judges neither the clock tree (it only checks that each FMA register is clocked from
  ``core_clk`` through buffers) nor scan, which is held off.
