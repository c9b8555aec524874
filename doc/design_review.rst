Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each fault
below was shown with a failing case, and the plan was changed. A second reading of the plan added cases R1 to
R5. The changed plan (every vertex looked up, three constant-buffer ports, exact interpolation, setup with its
own FMA) was reviewed again in the same way from the requirements and the specification alone, which added
cases C1 to C6. The plan of release 1.1, which makes shared edges match in both directions (case C3), was
reviewed in the same way, which added cases 16 to 19. The plan of release 2.0, the 1.0 GHz grade, was reviewed
against its budgets at 1.000 ns, which added cases 20 to 23, and the grade's first sign-off added case 24. The plan
of release 3.0, release 1.1 on the outline of 60% starting utilization, was reviewed against its budgets on that
outline, which added cases 25 to 32. The plan of release 3.1, the winding control made as a metal-only change,
added cases 33 and 34. A case whose run has not been made yet is marked open. In release 1.1 the tests ``directed_quad`` and
``directed_tri`` run together as the run ``directed``, and ``shared_edge`` is a run of its own. In release 3.1 the
run ``winding`` takes the place of ``random`` with seed 2, whose cases and traffic it keeps. The last column names the testbench run (``+test=NAME``), the unit bench or the layout run that
shows the fault is gone.

.. list-table:: Findings
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Walking rings from the outside in sends 7,100 to 8,000 vertices for the 4,225 points of a factor-64 quad, because reuse falls outside the 124-number window.
     - serious
     - Triangles are emitted in bands with edge stitches at the band ends.
     - ``directed_quad``, ``directed_tri`` (factor 64: every point once)
   * - 2
     - A vertex kept from the last triangle is never aged, so a later miss takes its slot (quad, inside 2, outer 64).
     - serious
     - Every vertex of every triangle is looked up, and every hit is aged against the newest sequence number.
     - ``mixed`` (quad, inside 2, outer 64)
   * - 3
     - A culled patch takes a slot and never frees it; after 64 culls the input stalls.
     - serious
     - Cull is decided at header decode: no slot, beats dropped.
     - ``errors`` (70 culled, then a normal patch)
   * - 4
     - One constant-buffer read port makes each first-level op take two cycles; the triangle budget is missed.
     - serious
     - Three broadcast read ports (difference and both end points).
     - ``workload``
   * - 5
     - Partial groups and per-patch setup were left out of the throughput budget.
     - serious
     - Setup overlaps the last group of the previous patch; the workload mix and the per-factor figures are specified.
     - ``workload``; per-factor table
   * - 6
     - A lone miss waits in its group while hits fill the triangle queue; the walker stops for good.
     - serious
     - A group also issues when the walker is stalled.
     - ``mixed`` (quad, inside 64 x 2, outer 64, 1, 1, 1)
   * - 7
     - A closed clock gate keeps a synchronous reset from a held output register; a stale vertex leaves after reset.
     - serious
     - Gates only on data registers that need no reset; control state on the ungated clock.
     - ``reset_core``; four-state reset simulation
   * - 8
     - A hand-built clock trunk leaves gated branches unbalanced and adds 80 um to the longest branch.
     - serious
     - The tree builder builds from the port, wires estimated on M5; SRAM clock pins are hung on the register tree after.
     - first clock-tree run
   * - 9
     - A core reset shorter than a ring period clears one side of the handshake only, and a stale request replays.
     - minor
     - Each reset is synchronized into the other domain and held until seen.
     - ``reset_core``
   * - 10
     - A ring frame in the first cycles after reset is dropped while the synchronizer still holds the node in reset.
     - minor
     - The interface specification gives the first accepted cycle.
     - ``reset_ring``
   * - 11
     - An 8-entry header queue leaves the 64 slots unused, so the full-store path is never reached.
     - minor
     - The header is kept in the slot; a 64-entry queue of slot numbers.
     - ``stall_fill``
   * - 12
     - A core reset in mid-patch, with the sender not reset, leaves the input one beat off for good.
     - minor
     - Bit 127 marks a header; a framing error drops the partial patch and resynchronizes.
     - ``errors``, ``reset_core``
   * - 13
     - A ring access cut off by a core reset gets no response.
     - minor
     - It gets an error response.
     - ``reset_core``, ``ring``
   * - 14
     - The cross product needs three register operands, but the lane file has two read ports.
     - minor
     - The FMA takes its addend from its last result.
     - ``workload``
   * - 15
     - The 3% IR budget is given to the block though drops of levels add.
     - minor
     - None. The block is one level, and the requirements give the 3% from its M7 feed points.
     - sign-off run (ir)
   * - R1
     - At factor 64 the first inner row is evaluated twice, because the bottom stitch interleaves outer and inner points and ages the row beyond 124.
     - serious
     - Edge 0 is looked up before its strip, and both corner pieces are emitted with that strip. Factor sets that still exceed the window repeat vertices under new slots, as the model predicts.
     - ``directed_quad``, ``directed_tri``, ``mixed``
   * - R2
     - A patch cut off by an early header never frees its slot.
     - serious
     - A slot is queued only after its sixteenth point; a cut-off patch frees its slot at once and produces no output.
     - ``errors``
   * - R3
     - After a short core reset the core executes a stale ring request and then reports it as an error.
     - serious
     - The reset domain's handshake stays in reset until the other side reports that it has cleared.
     - ``reset_core``
   * - R4
     - Inside factors 0 and 1 have no defined result; 0 can start a runaway walk.
     - serious
     - 0 counts as 1; below 2 (quad) or 3 (triangle) is raised unless every factor is 1.
     - ``errors``
   * - R5
     - base + t x difference misses the end point at t = 1, so neighbouring patches crack.
     - serious
     - Every interpolation is exact at both ends: the lane picks the near end point by its hi bit.
     - ``directed_quad`` (crack probe)
   * - C1
     - The cache compares 8-bit sequence numbers, so an entry 256 numbers old looks new (quad, edges 64, iu 64, iv 2).
     - serious
     - A scrubber clears every entry older than 124 long before its 8-bit age can wrap; the specification states it.
     - cache unit bench (ages 118 to 132), ``mixed``
   * - C2
     - The cache's set function and replacement were unstated, and with a 2-way cache the exactly-once claim fails.
     - serious
     - Both are specified. The old XOR hash sent 359 repeats at factor 64; the new skewed hash sends none there, and the claim now lists the factors that repeat.
     - ``directed_quad``, ``directed_tri``; ``factor_table.csv``
   * - C3
     - A shared edge run the other way by the neighbour differs in the last bit (coordinate rounding, the t = 1/2 choice, the order of a triangle's terms).
     - serious
     - Fixed in release 1.1: symmetric coordinates t(a) + t(n - a) = 1.0, an orientation bit per quad edge that picks the start point at t = 1/2 by the corner keys, and a triangle corner order by key applied to the constant buffer's point field and the lane weights. The exceptions are listed in the specification (Shared edges). Release 1.0 still has the fault.
     - ``shared_edge`` (every edge pairing and both directions, quad and triangle, edge factors 1, 2, 3, 8, 63 and 64, vertices of both patches compared bit for bit); model self-test. Two of the exceptions have runs of their own: ``mixed`` (case ``quad_triangle``, 76 quad edges against triangle edges, corners equal in both releases) and ``wide`` (case ``nonfinite_edges``, see case 18)
   * - C4
     - Small patches miss the throughput figures, because a partial group costs a full one (quad factor 2: 58 cycles per vertex with the four lanes of the plan; with the three lanes built, bicubic factor 1 takes 272 lane-cycles per vertex).
     - minor
     - None. The figures are required of the sustained workload, whose factor mix the specification justifies; the per-factor table states the cost of small patches.
     - ``workload``; per-factor table
   * - C5
     - The ports follow a reset pin two cycles late, though the interface said "while the pin is low".
     - minor
     - The interface specification states the two-cycle window.
     - ``reset_core``, ``reset_ring``
   * - C6
     - The stitching rule named the factor across the strip, where the walk uses the factor along it.
     - minor
     - The specification names the factor along the strip.
     - walker unit bench
   * - 16
     - Setup reads all sixteen points in its first four cycles, but a triangle's corner order is known only after three key compares, so a permuted load of the constant buffer must wait or hold 1,536 bits of points.
     - serious
     - The constant buffer is loaded in the input order, and the corner order is applied to the point field of its read address and to the lane weights. It switches with the patch and is known before the patch's first group issues.
     - ``shared_edge`` (triangle patches back to back in every corner order, outputs ready); ``workload`` figures against release 1.0
   * - 17
     - A reciprocal rounded down (2^15 / 6 as 5461) gives t(3, 6) = 0x3FFF, so the tie rule never fires and a triangle's w = 0 edge gets w = 2 LSB.
     - minor
     - The specification states t = 0x4000 when 2a = n. The walker's table is rounded up and gives the exact floor.
     - model self-test (t(a, n) against the exact floor and t(a, n) + t(n - a, n) = 2^15 for every a and n up to 64); walker unit bench at even factors
   * - 18
     - A quad whose rows 0 and 1 hold x = -2e38 and +2e38 gets d = +inf in a column interpolation, and fma(0, inf, r0) = NaN at v = 0, while a neighbour with small inner rows gets -2e38 on the shared edge.
     - minor
     - Control points whose differences overflow are among the specification's exceptions. The random shared-edge cases keep their points in a range where no difference overflows.
     - ``wide`` (case ``nonfinite_edges``: these rows, and infinite, NaN and overflowing points in quads and triangles, each beside a finite neighbour in both directions; an edge differs only where one patch gives 7fc00000, in release 1.0 only in the same direction); the specification's exception list
   * - 19
     - Keys that compare raw bit patterns put a corner (+0, 1, 2) and its neighbour's copy (-0, 1, 2) on opposite sides of (3, 4, 5), so the two patches start from different corners.
     - minor
     - A field of -0 counts as +0 in the key.
     - ``shared_edge`` (a corner with -0 in one patch and +0 in the other)
   * - 20
     - The worst path of release 1.1 takes 994 ps of data from its launch clock to the D pin of an FMA first-stage register. At 1.000 ns it needs 994 + 31.5 (setup) + 33 (uncertainty) = 1,059 ps with no skew at all, so it misses by about 60 ps however the clock is balanced. The plan had put the clock first.
     - serious
     - The FMA's first stage is budgeted at about 915 ps of data delay at SS with derates. RTL rebalancing among the five stages without a change of latency comes first, then LVT and SLVT cells, then clock balance judged on both neighbouring stages. The worst paths of the first trial are broken down into data, clock, derate, common-path credit and parasitics before a lever is chosen.
     - runs 24 and 25 (run record Trial of the 1.0 GHz grade): synthesis at 1.000 ns built the first stage with 883.5 ps of data on the final layout, so no RTL rebalancing or clock balance was needed; sign-off setup +33.7 ps at SS
   * - 21
     - ``vtx_out_ready`` keeps about +13 ps at 1.0 GHz (+123.7 - 111). Registering it at the pin breaks the handshake, because the vertex of a transfer would stay presented one more cycle and transfer twice. Left as it is, the ready still reaches about 232 loads or a clock gate's enable.
     - serious
     - ``vtx_out_ready`` drives only the read pointer and valid register of a two-entry output buffer beside the east pins and no clock gate's enable. The data leaves through a 2:1 multiplexer on that pointer, which costs one multiplexer of the vertex data's +53 ps.
     - Not built. Run 26 built the buffer: the ready gained 44.5 ps and the vertex data lost 65 ps, and the grade's RTL would no longer be release 1.1's (run record Levers of the 1.0 GHz grade). With release 1.1's skid the ready still reaches the output clock gate's enable, and after the hold repair that path is the grade's worst setup path, +24.9 ps at SS in sign-off runs 30 and 35; the grade's port timing table gives the port. The testbench runs in which ``vtx_out_ready`` is drawn at random every cycle (``directed`` at 70% in its triangle half, ``random`` at 20 to 100%) compare every vertex with the model, so that none may leave twice; no run holds ready to a strict toggle
   * - 22
     - The reset pins were said to keep +166.4 ps (SS) and +89.1 ps (FF) against a one-period bound, which would fail at FF by 21.9 ps at 1.000 ns.
     - not a fault
     - None needed. Those figures are the hand-off model's difference from the block, not slacks. Release 1.1's sign-off slacks against the bound are +1,049.7 ps at SS and +1,079.9 ps at FF, so more than 900 ps remain at 1,000 ps. The specification gives the bound's margin.
     - sign-off reset bound at SS and FF; grade port timing table
   * - 23
     - The period changes no hold check, but moving a lane's clock leaves by 25 to 50 ps at SS can take the whole +24.8 ps SS hold margin of a scan hop between a moved and an unmoved register, and LVT cells in the lanes shorten every hop. Hold had been budgeted at FF only.
     - minor
     - Hold is repaired at both corners, scan chains are ordered so that the two registers of a hop share a clock branch, and hold at FF and SS is reported beside release 1.1's.
     - sign-off hold of the grade: +6.9 ps at FF and +27.4 ps at SS in both modes in run 35 (release 1.1: +4.2 and +24.8 ps); scan shift through all 17 chains of the grade's final netlist (make ghz-checks)
   * - 24
     - At 1.000 ns the testbench's run ``reset_core`` offers a ring write in the cycle in which a 5 ns core reset ends, and the write is never answered (step -5 of its sweep).
     - not a fault of the design
     - None in the RTL. The sign-off command's simulator loses the ring clock's rising edge in that time step, so the node never samples the write. With the edge delivered, the write is answered with an error, as the interface specification requires. From release 2.1 the testbench yields once after each short core release before it waits on the ring clock, and every run fails on a missing clock edge.
     - run ``reset_core`` at 1.000 and 1.111 ns in Verilator and in the four-state simulator, the same answer at all 24 steps (run record Ring access unanswered at the 1.0 ns core clock); the grade's testbench, gate-level, coverage and mutant checks in sign-off run 35
   * - 25
     - The requirements ask for 48% starting utilization, yet the plan sized release 3.0 at 60%, said that every target stayed as in release 1.1, and made 3.0 the chip's block from then on.
     - serious
     - Release 3.0 is a derivative with another outline. It departs from the requirements only in the starting utilization and in the outline, pin positions and feed points that follow, and every other target holds. Release 1.1 stays the signed-off release on the requirements' outline.
     - The specification (The compact outline) and the release notes of 3.0 state the departure. Sign-off runs 42 and 47 gave SIGNOFF PASS with ``signoff/patch_evaluator_compact.toml``. On run 47's layout ``make compact-abstract-compare`` passed with 1.1's port names, directions, layers, edges and order, ``make compact-trial`` passed at SS and FF, and the integration notes of 3.0 were generated from it (run record Hand-off of the compact outline). Run 48 rebuilt release 1.1's final DEF byte for byte with the same stage scripts. The release run of ``make signoff`` with ``--release`` from a fresh clone of 59be00c (run 49, run record Release 3.0 from a fresh clone) gave SIGNOFF PASS for all four configurations and rebuilt 1.0's, 1.1's and 2.1's final DEFs byte for byte.
   * - 26
     - The routing baseline (21% of the derated tracks, M6 29%) came from an early build with 0.288 um M6 straps (17.3% of the tracks), not from the released layout, whose 0.544 um straps take 26.9%.
     - serious
     - The baseline is the route stage of release 1.0's released layout, on which 1.1 is built: 22.1% of the derated tracks, M4 and M6 30.0% each, 41 gcell edges one track over, the tightest spot at (58, 72) um at 101%.
     - runs 38, 39 and 45 (run record Compact outline: floorplan candidates at global route): release 1.1's usage by layer from 1.0's route stage, 22.1% of the derated tracks with M4 and M6 at 30.0%, against 27.3% for the chosen floorplan with M6 at 41.1% and M4 at 38.2%, 1.24 times 1.1's where the plan expected 1.11. The same figures stand for run 42's layout in the run record Headroom of the compact outline. Run 47's layout, rebuilt from the pin stage, uses 28.03% in the first pass (run record Compact outline: closure by class and sign-off, Run 47), with M6 at 42.45% and M4 at 39.40% in its route stage's log, which no record reads yet
   * - 27
     - The banks are 42 um tall, so the channel between the store rows falls from 59.5 to about 44.4 um while its width and horizontal demand stay: 1.24 times the demand per track with M6 counted, 1.34 times on M2 and M4 and about 1.7 times beside the stacked tags, in the tightest spot of 1.0's route. The plan's wider column channels add no horizontal track there.
     - serious
     - Two floorplans are judged at global route on the locked outline, with no gcell edge over derated capacity: two store rows with the constant buffer east of the store and the tags side by side, and one north row of eight banks with no channel. The north row is chosen. Should three well-founded floorplans fail to route, the die goal stays pending with its best figure and the layout is finished on the smallest outline that routes.
     - ``make compact-two-rows-TARGET`` and ``make compact-TARGET`` through global route (runs 38, 39, 43 and 44, run record Compact outline: floorplan candidates at global route): no overflow after the router's passes for either, 27.31% of the tracks, 125 congested edges and 98% at the tightest area for the north row against 32.43%, 1,853 and 110%, with the congestion maps, pictures and worst paths of both. The north row routed with 0 router violations (run 40), and its closure by class and sign-off are in the run record Compact outline: closure by class and sign-off (runs 42 and 47). Not met: the chosen floorplan ends global route with gcell edges one track over the derated capacity, all with free real tracks, 69 on run 42's layout and 58 on run 47's (its route stage's log, after 161 at the first pass), and no third floorplan was tried
   * - 28
     - With the scan swap (about 1,170 um2) the rows are about 60% full at global placement, which equals release 1.1's 0.60 density target, and 70 to 80% full in the east part once the constant buffer lies there.
     - minor
     - The placement density target is set from 3.0's own row fill, at 0.70 (release 1.1: 0.60). Cells would be padded only where the congestion map is hot, and none are, because the north row's tightest area is 98% at the first pass.
     - runs 38 to 40 at a density target of 0.70 (run record Compact outline: floorplan candidates at global route): after placement every region of the north row is 58% to 67% full and the east part is not the 70 to 80% feared. The final layout of run 42 is 64.7% full over the core and 68.4% in its fullest region (run record Headroom of the compact outline). Not read: the row fill of run 47's layout
   * - 29
     - The plan reinforced M6 if the drop grew, but the M6 straps are already at their widest (26.9%), and the current density of the east part rises about 1.4 times, not 1.23.
     - minor
     - M7 (7.0%) and M5 are reinforced first. Each tag macro must lie within about 8 um of a VSS strap. The macro power stays that of the requirements.
     - Sign-off ``ir`` check: VDD 2.50% and VSS 2.55% in run 42, with the maps of both rails (run record Static IR drop of the compact outline), and 2.51% and 2.56% in run 47, against 3%, so no strap was reinforced. ``make compact-strap-distance`` on run 42's final DEF: tag way 0 at 7.50 um and way 1 at 0.84 um from a VSS strap, and it fails with ``--max-distance 4``. The tag macros stand at the same places in run 47's layout (``make compact-checks``). Not made: the drop maps of run 47's layout
   * - 30
     - The die goal was a placeholder, and release 1.1's synthesized area an estimate.
     - minor
     - The outline is derived from 1.1's synthesis report: 16,119.4 um2 less 6,717.4 um2 of macros by Liberty area leaves 9,402.0 um2 of cells, and with 6,864.9 um2 of macros by LEF area 60% gives a 214.380 x 133.380 um die (28,594 um2). The goal is ``die_area_um2`` at most 28,600 um2.
     - ``scripts/check_floorplan.py --outline 214.380 133.380 210.060 129.060 --min-utilization 60`` (``make compact-check-floorplan``): 60.00% on run 38's build, and 5 faults on release 1.0's build, 48.00% among them (run record Compact outline: floorplan candidates at global route). ``make compact-checks`` passed 14 of 14 on the final layouts of runs 42 and 47, with a die area of 28,594.0 um2, and both sign-off runs report ``die_area_um2=28594`` (run record Compact outline: closure by class and sign-off, run record Hand-off of the compact outline)
   * - 31
     - The plan kept release 1.1's constraint files and also measured figures in them on 3.0's layout.
     - minor
     - The constraint files stay 1.1's, unchanged. Their port budgets count from the measured mean clock arrival, so no figure in them follows the layout.
     - Sign-off runs 42 and 47 timed both modes with those files and gave SIGNOFF PASS. Run 47 gives setup +34.9 ps (functional) and +446.9 ps (shift) at SS, and hold +3.0 ps at FF and +26.0 ps at SS (run record Compact outline: closure by class and sign-off). Run 46 traced the arcs that the scan-enable case changes: none of a functional gate is disabled, and the held case adds a joint switching term to about 40 gates of the setup unit's FMA, which costs run 47's worst setup path 5.7 ps (run record Scan-enable case on the compact layout). The hand-off SDC files keep 1.1's budgets (run record Hand-off of the compact outline). Not traced: why the case switches the joint term inside the timer
   * - 32
     - The east part is 24% narrower, so its vertical demand rises about 1.3 times, on M5 beside the clock trunks and the FIFO pin edge.
     - minor
     - The vertical demand is read on the congestion map together with the horizontal layers.
     - runs 38 and 39 (run record Compact outline: floorplan candidates at global route): over the whole block M5 takes 16.8% of its derated tracks with the north row against 24.4% with two store rows. Read from the route guides, the east third's vertical demand rose 1.10 to 1.27 times 1.0's, the most on M5, and stays below the core's average on every vertical layer. None of the north row's congestion markers is vertical. The guide count is an estimate, and the east third's capacity ignores its FIFO macros. Not read on run 47's layout
   * - 33
     - Exchanging the slots after the triangle port's hold term, on the port's output, makes a word that waits with ``tri_out_ready`` low follow the bit at every edge, so a write of CONTROL changes a triangle that the port already shows.
     - serious
     - The slots are exchanged where ``tri_out_data`` is loaded, so the bit is read only at the load edge and a waiting word never changes.
     - ``winding`` (writes while a triangle waits, and clockwise triangles held for two and for three cycles, the port checked every cycle); output unit bench (the bit flipped at random, 11,102 times with a triangle waiting in its first stream). Both fail with the exchange moved after the hold term (run record Winding control tests). On the metal-only change, five bits whose data nets reach M5 take their exchange after the hold gate with ``clockwise`` AND the load enable as select; the change's netlist passes sign-off's ``equiv`` against the patched RTL's synthesis and ``rtl`` against the patched RTL, and the register proof (16,280 of 16,280 bits), in run 54. ``tri_out_ready`` keeps +50.0 ps at SS on the change against +242.3 ps on the base, so the path took about 192 ps of the margin where about 100 ps were budgeted (run record Metal-only change of release 3.1)
   * - 34
     - The fallback of exchanging at the triangle queue's write gives each triangle the bit of the time it was queued, so a triangle that waited in the queue across a write comes out in the old order after the write's response is back, and the rule at the ports breaks.
     - minor
     - Not used. The exchange is at the load, and the specification (The winding control) states from the ports which triangles take a write made in mid-traffic.
     - ``winding`` (writes in the middle of patches with the queue filled first, and the port released 0 to 18 cycles after the request); ``ring`` (writes between pauses). Both fail with the exchange at the queue's write, and so does the output unit bench (run record Winding control tests)
   * - 35
     - At the plan's base density about 5 groups (10 AO22, 10 NAND2) lie within 40 um of the triangle port register, and the exchange needs 14 multiplexers. The NAND2 fallback needs three gates a bit, so the 4 missing bits need 12 NAND2 where 10 are in reach, and the group area assumed the barred ``xp`` sizes.
     - minor
     - The port register gets at least 8 groups within 40 um and the core registers at least 3 within 20 um (7 and 2 are required), the mix is fixed at x1 sizes (1.40 um2 a group), and the change's count was checked against the groups in reach before the mix was frozen.
     - ``make spares-spare-figure`` on the base: 60 groups, 780 cells, 84.0 um2, starting utilization 60.00% to 60.31%, farthest row point 19.99 um, 9 groups within 40 um of the port register and 3 within 20 um of the core registers; fails on the base with the groups of a box removed (``make spares-spare-refusal``). The change used 16 AO22, 11 inverters, 7 NAND2, 4 buffers, 2 NOR2 and 1 flop, no NAND2 multiplexer (run record Metal-only change of release 3.1)
