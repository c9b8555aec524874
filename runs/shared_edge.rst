Shared edges in both directions
===============================

Release 1.0 left review case C3 open: a patch edge that the neighbouring patch runs the other way could differ
in the last bit. Release 1.1 adds the specification's shared-edge rule (Arithmetic, Shared edges) as the
source patch ``eco/shared_edge.patch``. This record gives the function runs of that change, on the 1.0 sources
and on the patched copy that ``make eco-src`` writes. The layout of the change has a record of its own.

Reference model
---------------

``tests/model/test_shared_edge.py`` pairs two patches that hold the same four control points on one edge, in
every edge pairing and both directions (quad 4 x 4 x 2, triangle 3 x 3 x 2), at every edge factor from 1 to 64.
The points are random, between 2^-6 and 2^13 in magnitude, so no difference overflows. It compares the
positions of the vertices on the shared edge bit for bit.

.. list-table:: Shared-edge model test
   :header-rows: 1

   * - Model
     - Pairings that differ
     - Quad edge vertices that differ
     - Triangle edge vertices that differ
   * - release 1.0
     - 25 of 50 (every reversed pairing)
     - 29,604 of 68,608
     - 17,536 of 38,592
   * - release 1.1
     - 0 of 50
     - 0 of 68,608
     - 0 of 38,592

The first quad miss of the 1.0 model is at factor 2, step 1 (t = 1/2), and the first triangle miss at factor 3,
step 1. Keys that compare the raw bit patterns, without the rule that -0 counts as +0, made 30 quad and 810
triangle edge vertices differ again (review case 19). The coordinate test covers all 2,144 pairs (a, n) up to 64:
t(a, n) is the exact floor for 2a <= n, t(a, n) + t(n - a, n) = 2^15 everywhere, and only steps with 2a > n and a
quotient that is not whole move, by one LSB, against release 1.0.

The model test also showed a case that the rule cannot cover. A triangle edge whose corners have equal keys
and whose inner points have equal keys is a palindrome, and each patch then puts its own lower-index corner
first. Over 40 random such edges, 4,614 of 6,600 edge vertices differed when the neighbour ran the edge the
other way. The specification lists this case among the exceptions. Quad palindromes match.

Testbench
---------

The run ``shared_edge`` sends 380 patches with 432 listed pairs: every pairing and both directions at edge
factors 1, 2, 3, 8, 63 and 64 (small other factors), palindromic edges, equal corner keys decided by their inner
points, a corner with -0 in one patch and +0 in the other, six triangles in every corner order back to back
with the outputs ready, and shared corners between every combination of patch types. It finds each pair's
vertices at the vertex port by their u and v and compares the positions bit for bit (a zero may differ in sign),
as well as both output streams against the model.

On the 1.0 RTL, with the 1.0 model's streams, the streams matched and 129 of the 432 pairs differed, every one
of them reversed:

.. code-block:: text

   shared edge differs: triangle patches 0 and 1, reversed edges 1 and 1, factor 3, 2 of 4 points, first at step 1: (u 5556 v 2aaa) bfa279d0 41f52389 448b7aa9 against (u 2aab v 5555) bfa27cd0 41f51aed 448b7aeb
   shared edges: 432 pairs, 7827 points compared, 129 pairs differ, 0 points missing
   BENCH FAIL core cycle 617908: 129 pairs of shared edges or corners differ

.. list-table:: Pairs that differ on the 1.0 RTL, by the factor of the shared edge
   :header-rows: 1

   * - Patch type
     - 2
     - 3
     - 4
     - 8
     - 63
     - 64
   * - Quad
     - 14
     - 16
     - 0
     - 10
     - 16
     - 16
   * - Triangle
     - 0
     - 18
     - 9
     - 12
     - 9
     - 9

On the 1.1 RTL, 0 of the 432 pairs differ in 7,827 compared points. A +0 against -0 did occur on a few quad
corners at factor 8 and at one shared corner, so the exception is exercised. The reversed triangle palindrome
is still sent and compared with the model, but it is not listed as a pair.

The bench keeps twelve runs: ``directed_quad`` and ``directed_tri`` run together as ``directed``, and
``shared_edge`` is new. A new case ``cut_70`` (70 patches cut off after 1 to 15 points, then a normal quad) joins
the run ``errors``. It was added because a mutant that never frees the slot of a cut-off patch passed every run
in an extra draw.

.. list-table:: Function figures, release 1.0 against the 1.1 sources
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Bicubic cycles per vertex (``workload``)
     - 60.72
     - 60.72
   * - Triangle cycles per vertex (``workload``)
     - 38.66
     - 38.66
   * - Lane-cycles per vertex, bicubic and triangle (limits 224 and 128)
     - 182.16, 115.98
     - 182.16, 115.98
   * - Line and branch coverage
     - 99.65%, 99.57%
     - 99.67%, 99.60%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The 1.1 figures come from ``signoff run --only lock,design,bench,mutants,coverage`` on the patched sources
before they became the patch. The two survivors are those of release 1.0 (record Mutant survivors). An extra
draw with ``--seed 2`` caught 26 of 30 and 17 of 20 at first. Two of its seven survivors (``ring_hold`` and
``alloc_blocked``) now fail the runs ``reset_ring`` and ``workload``; the other five could not be shown at the
ports (record Mutant survivors, section Release 1.1). With those two tests in the patch, the bench, gate-level
simulation, coverage and mutant checks passed again on the ECO's configuration, with 28 of 30 and 20 of 20 in the
default draw and coverage unchanged.

Range of the read addresses
---------------------------

Reads past the end of the constant buffer (84 words, 7-bit address) and of a lane register file (48 entries,
6-bit address) return any value in the netlist. The patched RTL asserts in simulation that every read which
an operation issues is in range: port A of the buffer below 84, ports B and C below 48 (the point words, since
they address only 64 words), both register file reads below 48. The microprogram generator
(``model/microcode.py``) refuses a word with such an address, and its test shows the refusal of 84 and 48 and
the acceptance of 83 and 47, and that the generated ROM is unchanged.

The assertion was seen to fail once on a bad microprogram: a copy of the ROM with triangle word 1 reading
buffer address 90, in the evaluator unit bench.

.. code-block:: text

   [32000] %Error: pe_evaluator.sv:407: Assertion failed in tb_evaluator.dut: buffer port A address 90 is out of range

With a register word reading address 50, the lane's check fired in the same way (``register read 0 address 50
is out of range``).

What was not run
----------------

Gate-level simulation, equivalence and the layout checks of the change are in the ECO record. The unit
benches passed on the patched sources before they became the patch (``make unit``, 7 of 7). The walker bench
checks the middle step of every even factor and all 992 pairs t(a) + t(n - a) = 0x8000, and failed on the 1.0
walker. The two reversed-direction exceptions that the
specification lists for non-finite points and quad-triangle edges have no test.
