Non-finite points and quad edges against triangle edges
=======================================================

The specification lists the cases that the shared-edge rule does not cover (Patch evaluator specification,
Shared edges). Two of them had no test: control points that are infinite or NaN or whose differences overflow,
and a quad edge shared with a triangle edge. Both now have a case of their own, and both run in existing
testbench runs, so the bench keeps its twelve runs.

What was added
--------------

``quad_triangle`` joins the run ``mixed``. At edge factors 1, 3 and 8 a quad has a triangle neighbour for
every pairing of a quad edge with a triangle edge, in both directions, and at factor 64 it has four, 76 pairs
in all. The two patch types use different operations, so only the ends of such an edge are promised. They are
corner control points of both patches (Interpolation: a lerp returns a at t = 0 and b at t = 1; Cubic
triangles: exact at the three corners). The testbench requires both corners of every pair to be equal and
counts the inner points that differ.

``nonfinite_edges`` joins the run ``wide``. Thirteen patches, seven quads and six triangles, hold infinite, NaN,
overflowing or huge points, each with two finite neighbours that hold one of its edges, once in the same order
and once reversed. Among them are the rows of x = -2e38 and +2e38 of Design review case 18, points on the
shared edge and off it, a NaN with a negative sign, and infinite and NaN normal points. The specification's
reason is that infinity times a weight of zero gives NaN at one end, and every NaN result is 7fc00000
(Arithmetic). The testbench therefore lets a position coordinate of the two patches differ only where
one of them gives 7fc00000. Release 1.0 does not match a reversed edge even with finite points (Design review,
case C3), so on 1.0 the reversed pairs are counted and not judged.

Both runs also require every NaN field at the vertex port to be 7fc00000. Every vertex is still compared with
the model bit for bit, positions and normals alike: in ``nonfinite_edges`` the model gives 233 of 450 vertices
a non-finite position field and 191 a non-finite normal field.

The pairs and their rules are in each case's ``edge_rules.hex`` (Test cases gives the word), written
by ``model/gen_cases.py``, which also writes the model's outcome of every rule into ``checks.txt``. The patch of
release 1.1 was regenerated from a patched copy. Its generator sets ``REVERSED_EDGES_MATCH``, so that 1.1 judges
its reversed pairs by the NaN rule too, and its testbench carries the same additions next to its own pair check.
``make eco-src`` and ``make ghz-src`` apply it with no fuzz, and ``build/eco/src/rtl`` and ``build/ghz/src/rtl``
are byte for byte those of the old patch (``diff -r`` against copies made before).

Results
-------

The testbench prints one line per rule. Release 1.0 (``build/so_patch_evaluator``):

.. code-block:: text

   edge rule 0 (quad against triangle, equal corners): 76 pairs, 620 points, 0 corners and 337 inner points differ (52 pairs)
   edge rule 1 (non-finite points, differ only by 7fc00000): 13 pairs, 69 points, 12 corners and 20 inner points differ (6 pairs)
   edge rule 2 (counted only): 13 pairs, 69 points, 12 corners and 36 inner points differ (12 pairs)
   edge rules: 864 NaN fields at the port, every other one listed above

Releases 1.1 and 2.0 (``build/so_patch_evaluator_eco``, ``build/so_patch_evaluator_1ghz``):

.. code-block:: text

   edge rule 0 (quad against triangle, equal corners): 76 pairs, 620 points, 0 corners and 346 inner points differ (52 pairs)
   edge rule 1 (non-finite points, differ only by 7fc00000): 26 pairs, 138 points, 24 corners and 40 inner points differ (12 pairs)

The counts are those that the generator gives from the model. The six patches with a non-finite or overflowing
point off the shared edge give 7fc00000 in the matching coordinates along the whole edge, corners included, so
the corners of a patch are its corner control points only while every point is finite. The patches with such
points on the shared edge itself, and the one with non-finite normal points, give the same positions as their
neighbours (in release 1.0 in the same direction). On 1.0, 46 coordinates of the reversed pairs differ with no
NaN on either side, which is case C3.

In the model, the inner points of a quad edge against a triangle edge differ by at most 32 units in the last
place of the coordinate in release 1.1, and by at most 7.1e-8 of the largest control-point magnitude. In release
1.0 the reversed pairs also differ in their coordinates by one LSB, and the inner points there differ by up to
6.8e-5 of the largest magnitude. The specification's phrase "can still differ in the last bit" therefore
understates both exceptions: a non-finite point gives NaN against a finite value, and a quad edge against a
triangle edge differs by several units in the last place where terms cancel.

Each run was made with ``signoff run CONFIG --only lock,design,bench --out build/so_CONFIG``, and the runs
before the change with the same command on an export of commit 0accc3d, interleaved with the runs after so
that both saw the same machine load. All three ended SIGNOFF PARTIAL with design and bench passed (16 of 16
items) and lock not applicable. The simulated time of each run is exact, and the run times are the simulator's
wall times from the sign-off bench logs, on a machine loaded by other work (load average about 16 on 15 cores).

.. list-table:: Runs that changed, simulated time and wall time
   :header-rows: 1

   * - Configuration
     - Run
     - Before
     - After
   * - 1.0
     - ``mixed``
     - 87 us, 1.22 s
     - 172 us, 1.70 s
   * - 1.0
     - ``wide``
     - 132 us, 1.63 s
     - 163 us, 1.93 s
   * - 1.1
     - ``mixed``
     - 87 us, 1.43 s
     - 172 us, 1.82 s
   * - 1.1
     - ``wide``
     - 132 us, 1.60 s
     - 163 us, 1.69 s
   * - 2.0
     - ``mixed``
     - 78 us, 1.14 s
     - 155 us, 2.12 s
   * - 2.0
     - ``wide``
     - 119 us, 1.65 s
     - 147 us, 2.37 s

.. list-table:: All twelve runs
   :header-rows: 1

   * - Configuration
     - Bench check
     - Wall time of the twelve runs, before
     - After
   * - 1.0 (``patch_evaluator``)
     - PASS, 16 of 16
     - 17.4 s
     - 15.5 s
   * - 1.1 (``patch_evaluator_eco``)
     - PASS, 16 of 16
     - 21.9 s
     - 20.9 s
   * - 2.0 (``patch_evaluator_1ghz``)
     - PASS, 16 of 16
     - 20.3 s
     - 25.3 s

The other ten runs kept their simulated times. The two cases add 116 us of simulated time at 1.111 ns (1,285
to 1,401 us for 1.0, 1,957 to 2,073 us for 1.1) and 105 us at 1.000 ns (1,764 to 1,869 us), so every
configuration stays well under the 40 s that the sign-off command allows the twelve runs together. Between runs
made minutes apart, the wall times move by more than the change itself.

The checks seen to fail
-----------------------

Each new check was run once on a bad input, with the bench of release 1.0 built with the Verilator options
of the sign-off command's ``build.log.cmd`` and given a copy of the cases under ``build/flip`` (``+case_dir``):

- ``quad_triangle/beats.hex``, line 20 (point b300 of the first triangle, a corner of its shared edge), bit 0
  flipped: run ``mixed`` failed with ``shared edge of run patches 7 and 8, edges 0 and 0, step 0 of 1: ...`` next
  to the model compare's ``vertex 809 differs``.
- ``nonfinite_edges/beats.hex``, line 126 (y of an inner point on the shared edge of the neighbour of the
  quad with -inf in its corner), bit 54 flipped: run ``wide`` failed with ``shared edge of run patches 21 and 22,
  edges 1 and 3, step 1 of 4: ...`` at steps 1 to 3. Bit 32 of the same line changes no vertex, because the
  point's weight rounds the change away.
- A copy of the RTL whose FMA returns 7fc00001 for NaN, with the expected vertices changed the same way, so that
  the model compare passes: run ``wide`` failed the NaN rule, and with ``+cases=special_values`` it failed with
  ``vertex 0 field 0 is the NaN 7fc00001``.

What failed or went unchecked
-----------------------------

No new check fails on the RTL of any release, so no row was added to the pending list. Not run: coverage,
mutants and gate-level simulation, and the model self-tests of the patched copies beyond ``run_all.py`` of 1.0
and 1.1 (4 and 7 passed). The size of the inner differences of a quad edge against a triangle edge is counted
but not bounded, because the specification gives no bound. Normals on shared edges are compared only with the
model, because the specification excludes them from the rule.
