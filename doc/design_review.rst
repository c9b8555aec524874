Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each fault
below was shown with a failing case, and the plan was changed. A second reading of the plan added cases R1 to
R5. The last column names the testbench run (``+test=NAME``) or the layout run that shows the fault is gone.

.. table:: Findings

   ====  ==========================================================  ========  ===========================================================  ===========================
   #     Failing case                                                Severity  Fix                                                          Test or run
   ====  ==========================================================  ========  ===========================================================  ===========================
   1     Walking rings from the outside in sends 7,100 to 8,000      serious   Triangles are emitted in bands with edge stitches at the     ``directed_quad``,
         vertices for the 4,225 points of a factor-64 quad, because            band ends.                                                   ``directed_tri`` (factor 64:
         reuse falls outside the 124-number window.                                                                                         every point once)
   2     A vertex kept from the last triangle is never aged, so a    serious   Every vertex of every triangle is looked up, and every hit   ``mixed`` (quad, inside 2,
         later miss takes its slot (quad, inside 2, outer 64).                 is aged against the newest sequence number.                  outer 64)
   3     A culled patch takes a slot and never frees it; after 64    serious   Cull is decided at header decode: no slot, beats dropped.    ``errors`` (70 culled, then
         culls the input stalls.                                                                                                            a normal patch)
   4     One constant-buffer read port makes each first-level op     serious   Three broadcast read ports (difference and both end         ``workload``
         take two cycles; the triangle budget is missed.                       points).
   5     Partial groups and per-patch setup were left out of the     serious   Setup overlaps the last group of the previous patch; the     ``workload``; per-factor
         throughput budget.                                                    workload mix and the per-factor figures are specified.       table
   6     A lone miss waits in its group while hits fill the          serious   A group also issues when the walker is stalled.              ``mixed`` (quad, inside
         triangle queue; the walker stops for good.                                                                                         64 x 2, outer 64, 1, 1, 1)
   7     A closed clock gate keeps a synchronous reset from a        serious   Gates only on data registers that need no reset; control     ``reset_core``; four-state
         held output register; a stale vertex leaves after reset.              state on the ungated clock.                                  reset simulation
   8     A hand-built clock trunk leaves gated branches unbalanced   serious   The tree builder builds from the port, wires estimated on    first clock-tree run
         and adds 80 um to the longest branch.                                 M5; SRAM clock pins are hung on the register tree after.
   9     A core reset shorter than a ring period clears one side of  minor     Each reset is synchronized into the other domain and held    ``reset_core``
         the handshake only, and a stale request replays.                      until seen.
   10    A ring frame in the first cycles after reset is dropped     minor     The interface specification gives the first accepted cycle.  ``reset_ring``
         while the synchronizer still holds the node in reset.
   11    An 8-entry header queue leaves the 64 slots unused, so the  minor     The header is kept in the slot; a 64-entry queue of slot     ``stall_fill``
         full-store path is never reached.                                     numbers.
   12    A core reset in mid-patch, with the sender not reset,       minor     Bit 127 marks a header; a framing error drops the partial    ``errors``, ``reset_core``
         leaves the input one beat off for good.                               patch and resynchronizes.
   13    A ring access cut off by a core reset gets no response.     minor     It gets an error response.                                   ``reset_core``, ``ring``
   14    The cross product needs three register operands, but the   minor     The FMA takes its addend from its last result.               ``workload``
         lane file has two read ports.
   15    The 3% IR budget is given to the block though drops of      minor     None. The block is one level, and the requirements give the  sign-off run (ir)
         levels add.                                                           3% from its M7 feed points.
   R1    At factor 64 the first inner row is evaluated twice,        serious   Edge 0 is looked up before its strip, and both corner        ``directed_quad``,
         because the bottom stitch interleaves outer and inner                 pieces are emitted with that strip. Factor sets that still   ``directed_tri``, ``mixed``
         points and ages the row beyond 124.                                   exceed the window repeat vertices under new slots, as the
                                                                               model predicts.
   R2    A patch cut off by an early header never frees its slot.    serious   A slot is queued only after its sixteenth point; a cut-off   ``errors``
                                                                               patch frees its slot at once and produces no output.
   R3    After a short core reset the core executes a stale ring     serious   The reset domain's handshake stays in reset until the other  ``reset_core``
         request and then reports it as an error.                              side reports that it has cleared.
   R4    Inside factors 0 and 1 have no defined result; 0 can start  serious   0 counts as 1; below 2 (quad) or 3 (triangle) is raised      ``errors``
         a runaway walk.                                                       unless every factor is 1.
   R5    base + t x difference misses the end point at t = 1, so     serious   Every interpolation is exact at both ends: the lane picks    ``directed_quad`` (crack
         neighbouring patches crack.                                           the near end point by its hi bit.                            probe)
   ====  ==========================================================  ========  ===========================================================  ===========================
