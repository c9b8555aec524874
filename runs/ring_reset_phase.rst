Ring access unanswered at the 1.0 ns core clock
===============================================

The 1.0 GHz grade runs release 1.1's RTL with ``core_clk`` at 1.000 ns. On the grade's patched sources the
sign-off command's testbench check failed in one of its 16 items, the run ``reset_core``. Its last part sweeps
5 ns core resets across a write of CONTROL, one step per nanosecond, and the write of the step labelled -5 was
never answered:

.. code-block:: text

   fail run/test=reset_core,case_dir=cases: BENCH FAIL ring cycle 1922: no response to node 3 kind 1 address 01 data 00000001 after 200 ring cycles
   ring: 5 ns core reset starting -5 ns after the edge that offers the write: cut off

Cause
-----

The RTL is not at fault. The sign-off command builds the testbench with Verilator 5.046 (``--timing``), and
that build loses one rising edge of ``ring_clk``. No process of the testbench or the design sees it, so the
ring node skips one ring cycle, and the write was on the ring during exactly that cycle. The node never sampled
the write, ``ring_out_valid`` stayed low from the idle cycle before, and the ring agent took the empty slot for
a request taken off the ring. No request existed in the node, so nothing ever answered it. No handshake state of
the node or of the core registers was lost.

The edge is lost when the testbench releases ``core_rst_n`` in the same time step as a rising edge of
``ring_clk`` and then waits for a falling edge of ``ring_clk``. At 1.000 ns the core clock falls at k + 0.5 ns,
and the sweep releases the reset 4.8 ns after such an edge, so the release lands on a ring edge (0.3 ns plus a
multiple of 5 ns) in four of its 24 steps. Two of them are rising edges, at the steps labelled -5 and +5. At +5
the write was already in the core handshake, and the lost cycle only delayed its error response by one ring
cycle. At 1.111 ns none of the run's 52 changes of ``core_rst_n`` lands on a ring edge.

The sweep was traced with a wrapper module, kept outside the repository, that instantiates the locked
testbench and prints the node at every change of ``ring_clk``. In the sign-off command's simulator the rising
edge at 17210.300 ns is missing:

.. code-block:: text

   17205.300  ring_clk=0  in_valid=1 in_frame=370100000001  req=0 pending=0 error=0 core_hold_sync=0  out_valid=0  agent_pending=0
   17205.500  core_rst_n=0
   17210.300  core_rst_n=1
   17215.300  ring_clk=0  in_valid=0 in_frame=000000000000  req=0 pending=0 error=0 core_hold_sync=0  out_valid=0  agent_pending=1
   17220.300  ring_clk=1  in_valid=0 in_frame=000000000000  req=0 pending=0 error=0 core_hold_sync=0  out_valid=0  agent_pending=1
   17230.300  ring_clk=1  in_valid=0 in_frame=000000000000  req=0 pending=0 error=0 core_hold_sync=1  out_valid=0  agent_pending=1

In a copy of the testbench, also outside the repository, with a ``#0`` after the release, the same build
delivers the edge. The node takes the write at 17210.300 ns, drops its request when the core's hold arrives, and
answers with an error frame (node 3, kind 3, address 01, data 0), as the interface specification requires
(Resets):

.. code-block:: text

   17210.300  core_rst_n=1
   17210.300  ring_clk=1  in_valid=1 in_frame=370100000001  req=1 pending=0 error=0 core_hold_sync=0  out_valid=0  agent_pending=0
   17220.300  ring_clk=1  in_valid=0 in_frame=000000000000  req=1 pending=0 error=0 core_hold_sync=1  out_valid=0  agent_pending=1
   17230.300  ring_clk=1  in_valid=0 in_frame=000000000000  req=0 pending=1 error=1 core_hold_sync=1  out_valid=0  agent_pending=1
   17240.300  ring_clk=1  in_valid=0 in_frame=000000000000  req=0 pending=0 error=1 core_hold_sync=1  out_valid=1  out_frame=3c0100000000

The project's four-state simulator runs the locked testbench unchanged at 1.000 ns and shows the same
sequence at the step labelled -5 (release at 17170.300 ns, error frame 3c0100000000 at 17200.300 ns). The
whole run passes there.

The loss needs no design. In the module below the rising edge at 120.3 ns reaches no process in Verilator
5.046, which counts 14 rising edges. The four-state simulator counts 15, and so does Verilator when the two
delays are replaced by one of 120.3 ns.

.. code-block:: systemverilog

   `timescale 1ns/1ps
   module lost_edge;
     logic clock = 1'b0;
     int rises = 0;

     initial begin
       #(0.3);
       forever begin
         clock = 1'b1;
         #(5.0);
         clock = 1'b0;
         #(5.0);
       end
     end

     always @(posedge clock) rises++;

     initial begin
       #(116.3);
       #(4.0);
       @(negedge clock);
       #(22.0);
       $display("rising edges by %0.1f ns: %0d of 15", $realtime, rises);
       $finish;
     end
   endmodule

Fix
---

The first version of this record left the testbench as it was, because it was locked then. The testbench now
yields once (``#0``) after each 5 ns release of the sweep, before it waits on the ring clock, with a comment that
gives the reason. The release instants, the 24 steps and their phases are unchanged, since ``#0`` takes no time.
Each step still waits for its answer, and the ring agent still checks the answer frame.

The testbench also watches both clocks. A rising edge more than one and a half periods after the one before fails
the run (``ring clock rising edge missing between ...``). A simulator that drops an edge for every process no
longer passes or fails a run for another reason. The monitor was seen to fail: with the monitor and without the
yield, run ``reset_core`` at 1.000 ns reports both lost edges.

.. code-block:: text

   BENCH FAIL core cycle 17220: ring clock rising edge missing between 17200.300 and 17220.300 ns
   BENCH FAIL ring cycle 1922: no response to node 3 kind 1 address 01 data 00000001 after 200 ring cycles
   BENCH FAIL core cycle 21950: ring clock rising edge missing between 21930.300 and 21950.300 ns

No RTL change was made, and the grade's patch still changes only the core clock period.

Runs before the change
----------------------

Every run below used the locked testbench with its twelve runs, wrapped in a module that counts the clock
edges and reports any edge that comes more than one period after the one before. Only the row marked as a copy
changed the testbench.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Simulator
     - Sources
     - Core period (ns)
     - ``reset_core``
     - Other runs
     - Lost ``ring_clk`` edges
   * - Verilator, the sign-off command's build
     - 1.0 GHz grade
     - 1.000
     - fails, no response at ring cycle 1922
     - 11 pass
     - 2 rising
   * - Verilator, testbench copy with ``#0`` after the release
     - 1.0 GHz grade
     - 1.000
     - passes, the write at -5 answered with an error
     - not run
     - 0
   * - Verilator
     - 1.0 GHz grade
     - 0.998, 0.999, 1.001, 1.002
     - passes
     - 11 pass
     - 0
   * - Verilator
     - release 1.1
     - 1.000
     - fails as on the grade
     - 11 pass
     - 2 rising
   * - Verilator
     - release 1.1
     - 1.050, 1.090, and 1.100 to 1.130 in steps of 1 ps
     - passes
     - 11 pass
     - 0
   * - Verilator
     - release 1.0
     - 1.000
     - fails as on the grade
     - 11 pass
     - 2 rising
   * - Verilator
     - release 1.0
     - 1.090, 1.100, 1.111, 1.120, 1.130
     - passes
     - 11 pass
     - 0
   * - four-state simulator
     - 1.0 GHz grade
     - 1.000
     - passes
     - 11 pass
     - 0
   * - four-state simulator
     - release 1.1
     - 1.000, 1.050, 1.090, 1.100, 1.105, 1.110, 1.111, 1.112, 1.115, 1.120, 1.125, 1.130
     - passes
     - 11 pass
     - 0
   * - four-state simulator
     - release 1.0
     - 1.000, 1.090, 1.100, 1.111, 1.120, 1.130
     - passes
     - 11 pass
     - 0

Releases 1.0 and 1.1 have the same ring node, core registers and synchronizers as the grade, so their RTL is
not exposed at any period either. Their sign-off testbench fails in the same way at 1.000 ns, and it did not
lose an edge at 1.111 ns or at any other period in the table.

The ring node's unit bench passed on the grade's copy with seeds 1 to 5. Its clocks are fixed inside it at
1.111 ns and 10 ns. A copy of it with the core clock at 1.000 ns, outside the repository, passed with seeds 1 to
60, each of which starts the ring clock at another phase. With seed 1, 60 accesses met a 5 ns core reset, and
31 were answered with an error while 29 had finished. The reference model tests of the grade's copy passed (7
of 7).

The sign-off command's function checks on the grade (lock, design, testbench, mutants and coverage) gave
SIGNOFF FAIL. Lock had nothing to compare and design passed. The testbench failed on ``reset_core`` as above,
and coverage and mutants stopped because that run fails with no mutant on, so no mutant was drawn and no
survivor is known.

Runs after the change
---------------------

The grade's sources were built by ``make ghz-src`` from the testbench before (commit 8f6d32f) and after (commit
0accc3d) the change. Run ``reset_core`` was built as the sign-off command builds it (Verilator 5.046,
``--timing``) and in the four-state simulator (``scripts/bench_4state.py --only reset_core`` on a design file
with the period set), with seed 1.

.. list-table:: Run ``reset_core`` before and after the change
   :header-rows: 1

   * - Simulator
     - Core period (ns)
     - Before
     - After
     - Steps -5 and +5 after the change
   * - Verilator
     - 1.000
     - fails, no response at ring cycle 1922
     - passes
     - error frame, error frame
   * - Verilator
     - 1.111
     - passes
     - passes
     - error frame, completed
   * - four-state simulator
     - 1.000
     - passes
     - passes
     - error frame, error frame
   * - four-state simulator
     - 1.111
     - passes
     - passes
     - error frame, completed

After the change both simulators give the same answer at each of the 24 steps, at both periods. At 1.000 ns
22 steps end in an error frame and the last two complete, and at 1.111 ns 19 end in an error frame and 5
complete. The sign-off command's testbench check on the grade then passed all 16 items (run 35,
``signoff run signoff/patch_evaluator_1ghz.toml --only lock,design,bench``), and the four ``tool:`` rows were
removed from ``tb/pending``.

Not checked
-----------

No other Verilator version was tried, and the loss was not reported to its authors. Gate-level simulation was not
run for this record. The grade's whole sign-off (runs 25, 28 and 30) failed its gate-level check on the same run,
on both netlists and from every start, before the change, and passed it after the change (runs 35 and 36, 24 of
24 items). Other places where the testbench releases a core reset and then waits on the ring clock at once
(``overlapping_resets``) were not changed; the edge monitor would fail any run in which they lose an edge. Core
resets of other lengths than the testbench's 4.8 ns were covered only by the unit bench. The handshake has no
formal proof, so its correctness at every phase rests on the simulations above.
