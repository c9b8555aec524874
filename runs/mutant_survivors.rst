Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the
top-level testbench against each. Two of the 50 survive. Mutant 15 ties the release stage of the ring
handshake's reset coupling (``core_release`` in the core registers) to 0. Mutant 21 inverts the write clock of
output FIFO bank 3. Neither was killed in this run. A new testbench sequence covers the resets around the
release stage, but it passes with the mutant as well, and the equivalence checker did not decide the mutant.
The inverted write clock cannot be seen in a zero-delay simulation.

Release stage stuck at 0
------------------------

The core side performs a request only in a cycle in which its hold, its release stage, its answer to a ring
hold and the synchronized ring hold are all low. After a core reset the hold stays up until the core sees the
ring node's answer (``ring_hold_seen``). The release stage then stays up until the core sees that answer fall.
The stage can change the outcome only in a core cycle in which it is set and the synchronized request is high.

That cycle cannot occur. The ring node raises its answer only while no request is up, and starts a request only
while the answer is down and the core hold is no longer seen. A new request therefore starts at least one ring
cycle after the answer fell. Both bits cross through the same two-register synchronizer, so the core sees them
in that order, and with nine core edges in a ring cycle it sees the answer fall about eight core cycles before
the request rises. By then the release stage has cleared. The ring node drops a request cut off by a core
reset before it answers the core's hold, and a ring reset clears both the request and the answer, so no old
request is left for the stage to hold back.

The sequences that looked most likely to need the stage were added at the end of the testbench run
``reset_ring``. They also run alone as ``+test=reset_overlap``, but that is not a listed run, because the
locked limits allow at most 12 runs and a 13th failed the design check (``bench/runs: 13 runs (at most 12)``).

- Both resets start as the node takes a write of CONTROL. The ring reset ends first, and a read of CONTROL is
  offered in the first ring cycle after it, followed by 31 more back to back. The core reset ends 0 to 5 ring
  cycles later.
- A 5 ns core reset cuts off a write of CONTROL, and a second one follows 0 to 60 core cycles later, during the
  reset exchange. 32 reads of CONTROL are offered back to back.

The checks come from the interface specification, section Resets. A request for a core register while the
core is in reset is refused in place, the cut-off write is lost or answered with an error, and every read of
CONTROL that is answered reads 0. The tail adds 0.1 s to ``reset_ring`` (0.31 s before, 0.41 s after, in
sign-off's testbench logs).

.. list-table:: The new sequences in the simulator, seed 1
   :header-rows: 1

   * - Run
     - RTL
     - Mutant 15 (scratch copy)
     - Serving without the core hold (scratch copy)
   * - ``reset_overlap``
     - pass
     - pass
     - fail: ``CONTROL after two core resets reads 00000001``
   * - ``reset_ring``
     - pass
     - pass
     - fail, the same message

The last column shows that the sequences catch an old write that acts after a core reset (the run
``reset_core`` already caught that change). A probe of the RTL
that counted core cycles with the release stage set confirms the argument above.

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

Proof attempt
~~~~~~~~~~~~~

The equivalence checker compared the core registers, the ring node and both reset synchronizers against a
netlist of the same logic with the stage tied to 0, from a reset of both domains. The script is described in
the tools folder's README, under Other files. The last two rows below ran through it at commit 836f6ad, and the
first undecided row ran by hand with the same harness and the checker's default for registers without a
reset. The unchanged RTL, compared the same way with its own netlist, was proved equivalent in both clock
forms.

.. list-table:: Equivalence of mutant 15
   :header-rows: 1

   * - Clocks
     - Budget
     - Outcome
   * - ring clock made from the core clock, unset registers fixed
     - 600 s
     - undecided, the search ran out at 555 s
   * - both free, unset registers chosen after the reset
     - 1,200 s
     - not equivalent, after 14 s
   * - ring clock made from the core clock, unset registers chosen after the reset
     - 1,200 s
     - undecided, the search ran out at 1,115 s

In the second form the ring clock has one rising edge every nine core cycles or more, the least spacing of
10 ns edges among 1.111 ns edges. With both clocks free, the checker's trace has 64 ring edges to 63 core edges in 135 frames. The clocks of the
specification never do that. Both undecided runs found no trace of a difference. The mutant therefore stays a
survivor that was neither killed nor proved equivalent.

Inverted write clock of a FIFO macro
------------------------------------

The FIFO wrapper drives the macro's write and read clocks from the core clock. The macro model writes on the
rising edge of its write clock and reads on the rising edge of its read clock, with non-blocking assignments.
Its write enable, address and data come from registers of the evaluator on the rising core edge (the enable on
the free-running clock, address and data on a gated clock that rises with it). They are stable from just after
one rising edge to the next, so the falling edge in between writes the same word to the same entry as the next
rising edge would, half a cycle earlier. A read could see the difference only at the rising edge that follows
such a write, and only from the same entry. The output logic reads an entry at the earliest one cycle after its
write, because the read is decided from a registered copy of the written flag. An entry is rewritten only after
its vertex was read and accepted. A probe of bank 3 in the runs ``stall_fill``, ``mixed`` and ``directed_tri``
(seed 1) found every read at least 1 cycle after the write of its entry and every rewrite at least 4,844 cycles
after its read. In silicon the inverted clock would halve the time the write has to set up, which only static
timing of a netlist with the inverted clock would show. No test was added.

Mutant check before and after
-----------------------------

Both runs are ``signoff run --only lock,design,bench,mutants -j 4``, with the same draw.

.. list-table:: Sign-off mutant check
   :header-rows: 1

   * - Figure
     - Before, commit abb0eac
     - After, commit d074787
   * - All modules, caught
     - 28 of 30 (93.3%), 1 proved equivalent
     - 28 of 30 (93.3%), 1 proved equivalent
   * - Control logic, caught
     - 20 of 20 (100%), 1 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent
   * - Survivors
     - 15 and 21
     - 15 and 21
   * - Testbench items passed
     - 16 of 16
     - 16 of 16
   * - Time of the mutant check
     - 292 s
     - 339 s

Not run
-------

The coverage check, the rest of the sign-off run and the CI script were not run after the change. No test and no
proof was tried for mutant 21, and the timing of a netlist with the inverted write clock was not analysed.

Release 1.1, and a second draw
------------------------------

On release 1.1's sources (``eco/shared_edge.patch``), the default draw catches the same 48 of 50, and mutants 15
and 21 survive as before. A second draw with ``--seed 2`` caught 26 of 30 and 17 of 20 at first, and left seven
survivors. Two of them now fail a run, through two testbench changes that are part of the patch:

- ``ring_hold`` stuck at 0 (seed 2, mutant 11) answered a core register read in the first ring cycle after a
  ring reset alone. The run ``reset_ring`` now gives the ring short resets of 2 to 6 cycles on their own and
  expects such a read to be refused in place, since the ring side must hold its half of the handshake until the
  core reports back (the specification, Clocks and resets).
- ``alloc_blocked`` inverted (mutant 7) issues partial groups too early and ran the workload at 60.83 and 39.21
  cycles per vertex, within the lane-cycle limits. The run ``workload`` now fails when it is slower than the
  specification's throughput table (60.72 and 38.66 cycles per vertex), which it repeats to the cycle.

After them the second draw catches 28 of 30 and 17 of 20. Five survive, and no test was found for them:

- Mutants 1 and 100 change clock-gate enables of the lane register files: 1 also writes lane 1's entry 43
  whenever entry 11 is written, and 100 writes lane 0's entry 0 in every cycle without a register file write.
  In the microprogram, at the issue distance of 7, none of the 10 bicubic and 8 triangle reads of entry 0 and
  the 2 bicubic reads of entry 43 comes after such an extra write and before the program's own write, and each
  program writes these entries at least 7 cycles after it starts, after the previous program's last writes.
  No read sees the wrong data, so no port can show them.
- Mutant 96 lets the store's write ready ignore reset, which writes one point in the first reset cycle. A slot
  is read only after all 16 of its points were written since it was allocated, so that point is overwritten
  before any read.
- Mutant 105 (``writing_fetch`` stuck at 0) fetches a vertex that is written while the output waits for it one
  cycle later. The workload takes 91,503 cycles instead of 91,502, still 60.72 cycles per vertex. No document
  fixes a vertex latency, so a test would have to hold a recorded cycle count that any legitimate timing
  change would also break.
- Mutant 2 sets the cache's ``blocked_q`` after hits instead of after blocked misses. It loses the signal that
  the output has no room, so while the vertex port is stalled the last partial group is evaluated only after
  the port resumes. The 128 vertices ahead of it take at least 256 cycles to send, longer than the group's 181,
  so the ports do not show it, and the workload's cycle counts are unchanged. Its effect on the per-factor
  figures of ``doc/factor_figures.csv`` was not measured.

These arguments were reasoned from the microprogram and the specification; none was proved by the
equivalence checker. Coverage stayed at 99.67% of lines and 99.59% of branches.
