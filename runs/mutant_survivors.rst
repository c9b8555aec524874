Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs
the twelve runs of the top-level testbench against each. A mutant is caught when a run fails or hangs. The bars
are 26 of 30 and 14 of 20. The draw follows the text of each expression and the seed, so releases 1.1 and 2.0,
whose RTL is the same, get the same 50 mutants, and release 1.0 gets the same places at its own line numbers.

Every draw below passes both bars. No run was added or changed for them, because no survivor changes a port in
a way that the specification rules out. Each survivor is listed with the reason it stays.

Draws on the current testbench
------------------------------

All draws ran on commit 0accc3d, with the sources of each release built by ``make eco-src ghz-src``. Each run
used four cores and its own folder:

.. code-block:: text

   signoff run signoff/patch_evaluator.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_10_mutants
   signoff run signoff/patch_evaluator_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_11_mutants
   signoff run signoff/patch_evaluator_1ghz.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_ghz_mutants
   signoff run signoff/patch_evaluator_eco.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/so_11_seed2
   signoff run signoff/patch_evaluator_1ghz.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/so_ghz_seed2

Every run ended SIGNOFF PARTIAL with design, bench, coverage and mutants passed. The lock check had no lock
folder to compare in this checkout and gave N/A.

.. list-table:: Mutant check per draw
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
     - Survivors
     - Run time (mutant check)
   * - Release 1.0, default
     - 28 of 30 (93.3%), 1 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent
     - 15, 21
     - 195 s (193 s)
   * - Release 1.1, default
     - 28 of 30 (93.3%), 1 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent
     - 15, 21
     - 255 s (254 s)
   * - Release 2.0 (1.0 GHz grade), default
     - 28 of 30 (93.3%), 1 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent
     - 15, 21
     - 228 s (227 s)
   * - Release 1.1, seed 2
     - 28 of 30 (93.3%), 1 set aside
     - 17 of 20 (85%), 1 proved equivalent
     - 1, 2, 96, 100, 105
     - 378 s (377 s)
   * - Release 2.0, seed 2
     - 29 of 30 (96.7%), 2 set aside
     - 17 of 20 (85%), 1 proved equivalent
     - 2, 96, 100, 105
     - 375 s (373 s)

In both second draws the command set aside its mutant 21, which holds the chip enable of store bank 5 at 1, by
its rule for a RAM's idle pins. On the grade it also set aside mutant 1, because its analysis proved within
its 25 s limit that the extra load reaches only reads that no output uses, and the mutant drawn in its place
was caught. On release 1.1 the same analysis stopped at its limit (the last report at 20.8 s against 22.1 s on
the grade), so there mutant 1 stays a survivor. The RTL is the same, so the two draws differ only in that time.

.. list-table:: Bench and coverage in the same runs
   :header-rows: 1

   * - Configuration
     - Bench items
     - Twelve runs together
     - Lines
     - Branches
   * - Release 1.0
     - 16 of 16
     - 11.5 s
     - 99.65%
     - 99.57%
   * - Release 1.1
     - 16 of 16
     - 18.4 s
     - 99.67%
     - 99.59%
   * - Release 2.0
     - 16 of 16
     - 17.7 s
     - 99.67%
     - 99.59%

The second draws gave the same bench items and coverage, with 18.0 s (1.1) and 17.8 s (2.0) for the twelve runs.

This is the grade's first own draw. Until the testbench fix of 0accc3d its run ``reset_core`` failed in the
sign-off command's simulator, and coverage and mutants could not run. The grade now draws the 50 mutants of
release 1.1 and leaves the same two. On the grade's configuration the command also noted that nothing fails
under the rows of ``tb/pending`` for its bench run ``reset_core``, its coverage and its mutants. Gate-level
simulation was not part of these runs, so its row was not judged.

.. list-table:: Survivors and why they stay
   :header-rows: 1

   * - Mutant
     - Change
     - The command's own analysis
     - Why no run catches it
   * - 15 (default draw)
     - ``core_release`` stuck at 0 in the core registers
     - reaches an output in 22 frames of a model in which both domains step together
     - with the specified clocks the release stage never holds back a request
   * - 21 (default draw)
     - write clock of output FIFO bank 3 inverted
     - differs at the macro's pin, which the analysis cuts out
     - the earlier write lands on an entry that no read takes before the original write
   * - 1 (seed 2, release 1.1)
     - lane 1's entry 43 also loads when entry 11 is written
     - undecided at its limit on 1.1, proved and set aside on the grade
     - every extra load lands too early or too late for a read to see it
   * - 100 (seed 2)
     - lane 0's entry 0 loads in every cycle that addresses it without a write
     - undecided at its limit
     - every extra load lands too early or too late for a read to see it
   * - 96 (seed 2)
     - the store's write ready ignores the core reset
     - reaches the store macro's pins in 6 frames
     - the word written in reset is overwritten before any read
   * - 105 (seed 2)
     - the output's bypass for a vertex written while it is awaited stuck at 0
     - undecided at its limit
     - one cycle of latency, in no figure the specification gives
   * - 2 (seed 2)
     - the cache's ``blocked_q`` set after hits instead of after blocked misses
     - undecided at its limit
     - only throughput after long output stalls changes, and no document gives a figure for it

The analysis results come from the ``spread`` logs in each run's ``mutants/proofs`` folder. Line numbers below
are those of release 1.0, and they are the same in 1.1 and 2.0 for every file named except
``rtl/pe_evaluator.sv``.

Release stage stuck at 0
------------------------

The core performs a request only in a cycle in which ``serving`` and the synchronized request are high
(``rtl/pe_core_regs.sv`` lines 76 and 77). ``serving`` is the only reader of ``core_release``, so the mutant
matters only in a core cycle in which the stage is set and ``req_sync`` is high. That cycle cannot occur:

- On the ring side, ``ring_hold_seen`` rises only while ``req`` is low and the synchronized core hold is high
  (``rtl/pe_ring_node.sv`` lines 58 to 65). ``req`` rises only through ``start``, which needs
  ``core_ready`` and therefore a low synchronized core hold and a low ``ring_hold_seen`` before the edge
  (lines 75, 103 and 138 to 143). The two bits are never high together, and ``req`` rises at least one ring
  cycle after ``ring_hold_seen`` fell. A ring reset clears both.
- Both bits cross through the same two registers of ``pe_sync`` (``rtl/pe_core_regs.sv`` lines 37 to 43), so
  the core sees them in that order. With a core period of 1.111 ns (1.000 ns in release 2.0) against 10 ns, at
  least eight core edges see both low between the last view of ``ring_hold_seen`` high and the first view of
  ``req`` high.
- The stage is set only while ``ring_hold_seen_sync`` is high and falls at the first core edge that sees it low
  (lines 48 to 60). In every cycle with the stage set, ``req_sync`` is therefore low, and ``perform`` is low with
  or without the stage.

The command's analysis steps every register once per frame, so its ring side runs as fast as the core side, and
in that model the two bits can reach the core in the same frame. The earlier equivalence attempts also found a
difference only with both clocks free, in a trace with more ring edges than core edges (section Earlier work on
mutant 15).

Inverted write clock of a FIFO macro
------------------------------------

Bank 3 holds the vertex's u, v, slot and first flag. Its write enable, address and data come from registers of
the evaluator that change only at rising core edges (``rtl/pe_evaluator.sv`` lines 417 to 442, and 565 to 590 in
releases 1.1 and 2.0, the data on a gated clock that rises with the core clock). The falling edge in between
therefore writes the same word to the same entry as the next rising edge would, half a cycle earlier. Reads are
taken at rising edges, so only a read of that entry at that next rising edge could see the difference.

The output never reads such an entry. A fetch needs ``check_written``, registered from the written flag or from a
write in the cycle before (``rtl/pe_output.sv`` lines 147 to 159), so a vertex is read at the earliest one cycle
after its write. The entry's next write is vertex n + 128, which gets its sequence number only after vertex n
was accepted at the port (``rtl/pe_vertex_cache.sv`` lines 163 to 165), long after the read. An earlier probe of
bank 3 in the runs ``stall_fill``, ``mixed`` and ``directed_tri`` found every read at least one cycle after the
write of its entry and every rewrite at least 4,844 cycles after its read. In silicon the inverted clock would
halve the write's setup time, which only static timing of a netlist with the inverted clock would show. The
command sets aside some RAM-pin mutants without proof, but not an inverted clock pin.

Release 1.1, and a second draw
------------------------------

On release 1.1's sources a draw with ``--seed 2`` first caught 26 of 30 and 17 of 20. Two of its seven
survivors have failed a run since then, through two testbench changes that release 1.1's patch carries:

- ``ring_hold`` stuck at 0 answered a core register read in the first ring cycle after a ring reset alone.
  The run ``reset_ring`` gives the ring short resets of 2 to 6 cycles on their own and expects such a read to be
  refused in place (the specification, Clocks and resets).
- ``alloc_blocked`` inverted issued partial groups too early and ran the workload at 60.83 and 39.21 cycles per
  vertex. The run ``workload`` fails when it is slower than the specification's throughput table (60.72 and
  38.66 cycles per vertex).

The five survivors of the draws above are the five left then, under the draw's own numbers.

Lane register file enables (1 and 100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry of a lane register file has its own clock gate (``rtl/pe_lane_rf.sv`` lines 19 to 36). Mutant 1
loads lane 1's entry 43 whenever entry 11 is written. Mutant 100 loads lane 0's entry 0 in every cycle in which
the write stage's address is 0, and the microprogram gives address 0 to every word without a register write
(``model/microcode.py``, ``encode``). A word's result can be read by the word issued 7 slots later or after. A
read goes wrong only if an extra load lands after the word that produced its value and at least 7 slots before
the read. The ROM in ``rtl/pe_microcode.sv`` has no such case, which ``python3 scripts/rf_extra_loads.py``
checks for every read of the two entries (it ends ``0 reads see an extra load`` on the ROM of every release):

.. list-table:: Reads of the two entries, and the nearest extra load after their producer (program slots)
   :header-rows: 1

   * - Program and entry
     - Reads
     - Own writes
     - Closest case
   * - bicubic, entry 0 (mutant 100)
     - 10, from slot 36 to 167
     - 0, 48, 102, 132, 151
     - read at 151 of the write at 132, extra load at 148 (4 slots short)
   * - triangle, entry 0 (mutant 100)
     - 8, from slot 7 to 112
     - 0, 7, 19, 36, 53, 72, 86, 104
     - read at 112 of the write at 104, extra load at 108 (3 slots short)
   * - bicubic, entry 43 (mutant 1)
     - 2, at slots 65 and 83
     - 43, 67
     - read at 83 of the write at 67, write of entry 11 at 82 (6 slots short)

The triangle program neither reads nor writes entry 43. Both programs write entry 0 in slot 0 and the bicubic
program writes entry 43 in slot 43, after every extra load left by the previous program, whose last words land
before the new program's own writes. With either mutant, every run also passed with every vertex word equal to
the reference model bit for bit. The equivalence checker was not run on either mutant.

Store write ready in reset (96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, ``wr_ready`` ignores the core reset (``rtl/pe_point_store.sv`` line 21), so a point that the
patch input offers in the first reset cycle is written to the store. Every register of the patch input and of
the slot allocator is reset at the end of that cycle, and after it no write is offered. A slot is queued for
setup only when its sixteenth point is written (``rtl/pe_patch_input.sv`` lines 166 to 214 and 241), the
sixteen points of a patch fill every bank and row of its slot (``rtl/pe_point_store.sv`` lines 23 to 29), and a
slot is allocated again only after the reset. The word written in reset is therefore overwritten before setup
can read it. The analysis found the difference at the store macro's pins, which it cuts out.

Fetch bypass stuck at 0 (105)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``writing_fetch`` lets the output see a vertex in the cycle it is written (``rtl/pe_output.sv`` lines 147 to
151). Without it, ``check_written`` stays low for that cycle and the fetch comes one cycle later. The stale
``check_first`` of that cycle is never used, because no fetch happens without ``check_written``. The vertex
order, the data and the triangle order are unchanged. The bicubic phase of the workload takes 91,503 cycles
instead of 91,502 and the triangle phase 45,041 instead of 45,040, which are still 60.72 and 38.66 cycles per
vertex. No other run changed its cycle count. No document fixes the latency of a vertex.

Cache block flag after hits (2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets ``blocked_q`` after a hit instead of after a miss that waits for room (``rtl/pe_vertex_cache.sv``
line 283). The sequencer then issues a waiting partial group when a hit finds the lanes free, which the
specification does not list among the reasons to issue (Evaluation hardware), and it no longer issues one when a
miss waits for room. Outputs keep their order and values. A miss waits for room only when 128 vertices are
outstanding, and the partial group then holds the newest one or two of them. The port still has at least 126
vertices to send at one every other cycle (252 cycles, longer than the group's 181) before it needs them, and at
worst it waits for them, with no change of order or value.

The changed issue points cost lane cycles only when the lanes are idle with a group waiting, which happens
after long output stalls. The workload with the outputs always ready is unchanged, so the specification's
throughput table does not show it. A scratch copy of release 1.1's testbench, in which the run ``workload``
takes its traffic shape from plusargs, measured the phases:

.. list-table:: Workload phases with mutant 2, release 1.1, seed 1 (cycles)
   :header-rows: 1

   * - Traffic shape
     - Bicubic, RTL
     - Bicubic, mutant
     - Triangle, RTL
     - Triangle, mutant
   * - outputs always ready (the listed run)
     - 91,502
     - 91,502
     - 45,040
     - 45,040
   * - input gaps of 5% or 30%
     - equal
     - equal
     - equal
     - equal
   * - vertex port stalls of up to 30 or 100 cycles
     - equal
     - equal
     - equal
     - equal
   * - vertex port stalls of up to 800 cycles, 1 per mille
     - 95,260
     - 96,488
     - 51,775
     - 53,704
   * - triangle port stalls of up to 800 cycles, 1 per mille
     - 95,007
     - 97,681
     - 52,153
     - 52,210

In the listed runs the mutant lengthens ``directed`` from 474,631 to 501,202 core cycles and ``wide`` from
118,601 to 122,660, and both still pass. A test could hold these runs to recorded cycle counts, but any
legitimate timing change would break it as well, and no document gives a figure under stalls.

Earlier work on mutant 15
-------------------------

The sequences that looked most likely to need the release stage were added at the end of the run ``reset_ring``,
and they pass with the mutant. Both resets start as the node takes a write of CONTROL, the ring reset ends first,
and 32 reads of CONTROL follow from the first ring cycle after it while the core reset ends 0 to 5 ring cycles
later. A 5 ns core reset also cuts off a write of CONTROL with a second one 0 to 60 core cycles later. The tail
adds 0.1 s to ``reset_ring``, and it also runs alone as ``+test=reset_overlap``, which is not a listed run. The same sequences fail a scratch copy that serves requests without the core hold
(``CONTROL after two core resets reads 00000001``). A probe of the RTL counted the core cycles with the release
stage set.

.. list-table:: Release stage in the RTL, simulator, seed 1
   :header-rows: 1

   * - Run
     - Cycles with the stage set
     - Of those with the request up
     - Nearest request after the stage cleared (core cycles)
   * - ``reset_overlap``
     - 511
     - 0
     - 27
   * - ``reset_ring``
     - 507
     - 0
     - 18
   * - ``reset_core``
     - 698
     - 0
     - 9
   * - ``ring``
     - 56
     - 0
     - 18

The equivalence checker compared the core registers, the ring node and both reset synchronizers against a
netlist with the stage tied to 0, from a reset of both domains (the tools folder's README, Other files).

.. list-table:: Equivalence of mutant 15
   :header-rows: 1

   * - Clocks
     - Budget
     - Outcome
   * - ring clock made from the core clock, unset registers fixed
     - 600 s
     - undecided at 555 s
   * - both free, unset registers chosen after the reset
     - 1,200 s
     - not equivalent after 14 s, with 64 ring edges to 63 core edges
   * - ring clock made from the core clock, unset registers chosen after the reset
     - 1,200 s
     - undecided at 1,115 s

Probes
------

The survivors of the second draw were run through the twelve runs of release 1.1 with the command's own mutant
testbench (``build/so_11_seed2/mutants/bench0/obj/bench`` with ``+signoff_mutant=N``, as in its
``runs/N.log.cmd``), and the summary lines compared with the same binary without a mutant. Mutant 2's traffic
shapes ran on a scratch copy of release 1.1's sources and testbench built with Verilator, which is not part of
the project.

Not run
-------

Gate-level simulation and the rest of the sign-off runs were not part of these runs. The equivalence checker was
not run on any survivor this time. The arguments for mutants 2, 96 and 105 are reasoned from the RTL, and those
for mutants 1 and 100 rest on the ROM check and on the issue distance of the microprogram's schedule, not on a
proof of the lane pipeline. The factor sweep of ``doc/factor_figures.csv`` was not repeated with mutant 2,
and no netlist with the inverted write clock of mutant 21 was timed.
