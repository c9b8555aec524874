Winding control tests
=====================

Release 3.1 adds CONTROL bit 1 (``clockwise``), which exchanges a triangle's second and third slots where
``tri_out_data`` is loaded. The change is ``eco/winding.patch``, applied after ``eco/shared_edge.patch`` to a copy
in ``build/metal_eco/src`` (``make metal-eco-src``). This record gives the function checks of that copy, the runs
that show each new check failing on a bad design, and what is still unchecked. No layout, synthesis or
equivalence run of the patched RTL was made.

Commands
--------

All runs used at most four cores, on the sources of commit 5bdd8c4 (the unit benches, coverage and the
model figures also on cb749c3, whose patch differs only by one testbench line of the run ``workload``):

.. code-block:: text

   make metal-eco-src
   make metal-eco-model
   make metal-eco-units
   make metal-eco-bench-4state
   make metal-eco-bench
   make metal-eco-coverage
   make metal-eco-mutants
   signoff run signoff/patch_evaluator_metal_eco.toml --only lock,design,bench,mutants -j 4 --seed 2 \
       --out build/metal_eco/signoff_mutants_seed2

The sign-off runs found no lock folder beside the worktree and gave the lock check N/A. ``signoff lock`` in a copy
of commit cb749c3 placed beside the shared folder gave ``LOCK PASS`` (0 of 3 locked files missing or changed).

Results
-------

.. list-table:: Function checks of release 3.1
   :header-rows: 1

   * - Check
     - Result
   * - Model self-tests
     - 8 passed, 0 failed. The new ``test_winding.py`` checks both words of 46,301 triangles of the model (mixed,
       workload and four random streams of both patch types): counter-clockwise in (u, v) with the bit clear,
       clockwise with it set, first slot and flags kept
   * - Output unit bench
     - PASS on 4 streams. The first stream loaded 11,848 triangles clockwise, with 34,745 flips of the bit, 11,102
       of them while a triangle waited on the port
   * - Ring unit bench
     - PASS, with the winding bit written alone and beside pause, kept by 6 ring resets and cleared by 6 core
       resets
   * - Testbench, Verilator (sign-off ``bench``)
     - 16 of 16 items passed, the 12 runs included
   * - Testbench, four-state simulator
     - 12 of 12 runs passed
   * - Coverage
     - lines 99.669% (2,706 of 2,715), branches 99.595% (1,965 of 1,973). No new line or branch is uncovered
   * - Mutants, default draw
     - all modules 28 of 30 (93.3%), control logic 20 of 20 (100%), one proved equivalent in each, 252 s. The
       survivors are 15 and 21 of release 1.1 (run record Mutant survivors). No mutant of the draw lies on the new
       lines. In the changed modules it caught mutants 0, 24, 96 and 101 in the output unit and 106 in the core
       registers, and 15 survives in the core registers as before
   * - Mutants, seed 2
     - all modules 28 of 30 (93.3%, one set aside), control logic 17 of 20 (85%, one proved equivalent), 384 s.
       The survivors are 1, 2, 96, 100 and 105, the five of release 1.1's seed-2 draw (run record Mutant
       survivors), 105 among them in the output unit. No mutant lies on the new lines

The workload run with the bit set gives the figures of release 1.1:

.. code-block:: text

   FIGURE bicubic_cycles_per_vertex 60.72
   FIGURE triangle_cycles_per_vertex 38.66
   workload: 182.2 lane-cycles per bicubic vertex (224 allowed), 116.0 per triangle vertex (128 allowed)
   summary: 0 triangles counter-clockwise, 4671 clockwise, 1 writes of CONTROL followed, ...

The run ``winding`` wrote CONTROL nine times in the middle of patches, three of them while a triangle waited on
the port, and held clockwise triangles for two and for three cycles five times each. In Verilator 5 triangles
came out in the old order and 51 in the new one while a write was out, and in the four-state simulator 9 and 51:

.. code-block:: text

   core cycle 2183: triangle 34, 11 triangles ready, writing CONTROL bit 1 = 1 with the port released 0 cycles after the request
   core cycle 5988: triangle 111 waits with 10 triangles ready, writing CONTROL bit 1 = 0
   summary: 280 triangles counter-clockwise, 941 clockwise, 9 writes of CONTROL followed, 5 and 51 triangles in the old and new order while a write was out

The runs ``reset_core`` and ``reset_ring`` gave:

.. code-block:: text

   ring: write of CONTROL in the first ring cycle after the core reset refused in place
   ring: CONTROL after the core reset = 00000000
   ring: CONTROL = 00000003 after the ring reset
   ring: CONTROL = 00000002 after a ring reset alone

The write cut off by the ring reset in ``reset_ring`` (32'h3) was performed by the core before the reset acted,
so pause was set for a moment. The run writes 32'h2 next and goes on.

Seen to fail
------------

Each new check was run once against a bad design or a bad input in a copy under ``/tmp``. None of these is
committed. The RTL variants were built with the sign-off's Verilator options and run with all twelve runs.

.. list-table:: Bad inputs and the checks that caught them
   :header-rows: 1

   * - Bad input
     - Failing runs and messages
   * - Exchange after the hold term (``tri_out_data`` driven from the bit and a plain register)
     - ``winding``: "triangle port changed while stalled", "the waiting triangle changed with the write". Output
       unit bench: "triangle valid dropped or data changed without a transfer"
   * - Exchange at the triangle queue's write
     - ``winding`` and ``ring``: "triangle N is clockwise, CONTROL bit 1 is 0 and no write of it is out" and the
       opposite. Output unit bench: triangles presented in the order of their queueing
   * - ``clockwise`` not reset
     - ``reset_core``: "triangle N is clockwise, CONTROL bit 1 is 0 and no write of it is out", "CONTROL after the
       core reset reads 00000002". Ring unit bench: "clockwise 1 after a core reset, want 0"
   * - ``clockwise`` also cleared while the ring side holds the handshake, as after a ring reset
     - ``reset_ring``: "CONTROL reads 00000000 after a ring reset alone, bit 1 should be 1". Ring unit bench:
       "clockwise 0 after a 1-cycle ring reset, want 1"
   * - Bit 1 not returned by a read of CONTROL
     - ``ring``, ``reset_ring``, ``winding``: "CONTROL reads ..., expected ...". Ring unit bench: "CONTROL read
       00000000, want 00000002"
   * - No exchange at all
     - ``ring``, ``reset_core``, ``reset_ring``, ``winding`` and ``workload`` fail on the triangle words
   * - First and second slots exchanged instead of second and third
     - the same five runs fail on the triangle words
   * - Odd first slots take the bit at once, the others 16 cycles late
     - ``winding``: "triangle N is counter-clockwise after a triangle in the order of the write of CONTROL bit 1 =
       1", the only failing run
   * - The write in ``reset_core`` sent 6 ring cycles after the core reset instead of in the first
     - "write of CONTROL sent in ring cycle 220, the first after the core reset is 215", and the write was then
       done ("CONTROL after the core reset reads 00000002")
   * - A case whose ``clockwise.hex`` equals its ``triangles.hex``
     - "clockwise.hex line 0 is not triangles.hex with slots 2 and 3 exchanged"
   * - A model that does not exchange, and one that always exchanges
     - ``test_winding.py``: "words with bit 1 set", "clockwise in (u, v) with bit 1 set", and "counter-clockwise
       in (u, v) with bit 1 clear"
   * - ``winding`` on cases with few long patches (``+cases=uniform_quad``)
     - "fewer than six patches of 24 triangles or more in the cases"

Unchecked
---------

- The two guards at the end of ``winding`` (no clockwise triangle held for two and for three cycles, no triangles of
  both orders while a write was out) were not seen to fail: the bad designs above failed the run earlier, at the
  error limit, and no bad input tried reached them alone.
- The branch that requires the new order while the response is back but the run has not yet taken it is live for
  at most one ring cycle. The bad designs failed on the next branch instead, which requires the same order once
  the write is settled.
- The ring unit bench's check of the ports after each write of CONTROL was not run against a bad design.
- The unit benches of the other units (FMA, walker, input, cache, evaluator) were not run on the copy. Their
  sources and their RTL are release 1.1's.
- No synthesis, equivalence, gate-level simulation or layout of the patched RTL was run.
