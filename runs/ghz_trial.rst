Trial of the 1.0 GHz grade
==========================

Runs 24 and 25 laid out release 1.1's function at 1.000 ns before any lever of the recovery order was applied.
The sources were release 1.1's with the grade's patch changing only the core clock period, at commit a1830eb
(make ghz-place, then make ghz-gds ghz-final, 4 threads, 8 for the detailed router). The floorplan, pins,
macros, grid and every flow setting are release 1.0's. Run 25 is the whole sign-off of that layout
(``signoff run signoff/patch_evaluator_1ghz.toml -j 8``).

The plan expected the FMA's first stage to miss by about 60 ps, because release 1.0 and 1.1 reach its
partial-product registers with about 994 ps of data. That did not happen. Synthesis, given the 1.000 ns clock,
built the first stage about 110 ps faster: the worst data delay on the final layout fell from 994.8 ps (release
1.0, same breakdown) to 883.5 ps, under the budget of about 915 ps. It did so with faster cells on the critical
cones rather than with more logic levels moved: the share of LVT cells rose from 8.1% to 12.9% and of SLVT
from 1.7% to 4.5% of the standard cells, and the synthesized netlist grew by only 0.1% (59,067 cells against
58,473 for release 1.0's RTL).

Path breakdown
--------------

``make ghz-breakdown`` takes the 200 worst setup endpoints of the core clock at SS and splits each slack into
data (cells and wires), launch and capture clock, common-path credit, setup time and uncertainty, and gives
the share of the 5% derates as the slack gained when they are taken out. The parts add up to the slack on
every path, or the script stops. Figures in ps.

.. list-table:: Worst setup path by stage of the flow
   :header-rows: 1

   * - Layout
     - Endpoint
     - Slack
     - Data (cells + wires)
     - Launch - capture clock
     - Credit
     - Setup
     - Uncertainty
     - Derate share
   * - release 1.0 at 1.111 ns, final, flow extraction
     - lane 1 FMA ``s1_part2[26]``
     - +28.5
     - 994.8 (990.8 + 4.0)
     - 261.1 - 222.7 = 38.4
     - 15.2
     - 31.4
     - 33.0
     - 61.8
   * - grade at 1.000 ns, placed, ideal clocks
     - lane 0 FMA ``s1_part0[30]``
     - +15.2
     - 904.0 (899.7 + 4.3)
     - 0
     - 0
     - 47.8
     - 33.0
     - 43.1
   * - grade at 1.000 ns, final, flow extraction
     - lane 0 FMA ``s1_part1[27]``
     - +22.4
     - 883.5 (877.2 + 6.4)
     - 259.7 - 217.0 = 42.8
     - 15.8
     - 34.1
     - 33.0
     - 55.7

Of the 200 worst endpoints of the final layout, those within 50 ps are in the three lanes' FMAs (35, worst
+22.4 ps), the walker's product registers (6, +24.1), the sequencer (9, +41.0) and setup (5, +45.0). Of those 55
paths, 25 start at a lane operand register (``x_q``, ``y_q``) behind the operand clock gate, whose leaf arrives 35
to 57 ps after the ungated leaf of the capture register. The others start at the FMA's third stage (9), the
vertex cache's output register (9), a store bank's read (5), the walker's operands (6) and one addend sign
register. Wires take 3 to 14 ps of the data path. The parasitics part is the
difference between the flow's extraction and sign-off's: sign-off's worst path (lane 2, ``y_q[3]`` to
``s1_part0[31]``) has +33.7 ps, 11.3 ps more than the flow's worst.

Stage by stage
--------------

.. list-table:: Worst slack after each stage, in ps (flow's own figures; sign-off's extraction last)
   :header-rows: 1

   * - Stage
     - Release 1.0 at 1.111 ns, setup SS
     - Grade at 1.000 ns, setup SS
     - Grade, hold SS
     - Grade, hold FF
   * - placement (ideal clocks)
     - +50.3
     - +15.2
     -  
     -  
   * - clock tree and repair
     - +41.7
     - +10.9
     - +23.4
     - +4.2
   * - global route and repair
     - +25.0
     - +20.7
     - +24.2
     - +6.1
   * - final
     - +28.5
     - +22.4
     - +23.7
     - +6.4
   * - sign-off (run 25)
     - +44.0 (run 13)
     - +33.7
     - +22.5
     - +5.1

The global route ended with 100 tracks over the router's adjusted capacity on 98 edges and none over the real
capacity (release 1.0: 41), so detailed routing ran. Sign-off's DRC passed.

Sign-off of the trial (run 25)
------------------------------

Every layout check passed: placement, grid, routing, DRC, LVS, equivalence, parasitics, slack (setup +33.7 ps at
SS in functional mode, +403.5 ps in shift mode; hold +5.1 ps at FF and +22.5 ps at SS in both modes), clocks,
electrical, constraints, power (98.1 mW) and static drop (1.90% VDD, 2.33% VSS, both at the tag macro of way 0).
``vtx_out_ready`` reaches the output clock gate's enable with +169.7 ps at TT and +229.9 ps at FF; at SS it is
not among the worst paths, and the flow's extraction gives it +56.0 ps there. The clock report gives 269.3 ps of
insertion delay and 56.6 ps of skew, and SLVT cells are 4.54% of the standard cells.

The run failed on the testbench: run ``reset_core`` stops with "no response to node 3 kind 1 address 01 ...
after 200 ring cycles" in its sweep of short core resets, and with it coverage, mutants and gate-level
simulation. At 1.111 ns every offset of that sweep passes. The cause and fix are in ``ring_reset_phase.rst``.
The record check failed because the grade had no row in ``signoff.csv`` yet.

Levers
------

With the first stage at 883.5 ps of data and sign-off setup at +33.7 ps, no path report calls for the RTL lever
(moving logic between FMA stages), so the grade's patch moves none. The cell lever was taken by synthesis at
the 1.000 ns clock, as described above. Clock balance inside the lanes (the 43 ps that the gated operand
registers lose to their capture leaves) is left unused, because it would move hold margin away from the lane
scan hops, which have the least (+5.1 ps at FF). The output buffer of review case 21 is not built:
``vtx_out_ready`` keeps more than 50 ps at SS, and the port timing table of the grade gives its figure.

Not checked in these runs: the grade's hand-off views and trial, and a second placement seed.
