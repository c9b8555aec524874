Levers of the 1.0 GHz grade
===========================

The trial (runs 24 and 25, ``ghz_trial.rst``) met 1.000 ns with release 1.1's RTL and release 1.0's flow
settings, so the recovery order was worked through against the trial's path reports rather than against a
miss. This record gives each lever with its before and after.

.. list-table:: Levers
   :header-rows: 1

   * - Lever
     - Path report
     - Outcome
   * - 1. RTL: logic moved between FMA stages
     - FMA first stage at 883.5 ps of data on the final layout (budget about 915 ps); sign-off setup +33.7 ps
     - not applied, nothing calls for it
   * - 2. Cells: LVT base, SLVT on critical cones
     - synthesis at 1.000 ns took LVT from 8.1% to 12.9% and SLVT from 1.7% to 4.5% of the cells
     - applied by synthesis, no setting changed
   * - 3. Clock balance inside the lanes
     - 25 of the 55 worst paths launch from gated operand registers 35 to 57 ps after their capture leaf;
       hold at FF is +5.1 ps on a lane scan hop
     - not applied, it would take hold margin from the lane hops and setup already meets
   * - Review case 21: ``vtx_out_ready`` at registers beside its pin
     - ``vtx_out_ready`` to the enable of ``u_output.u_head_gate``: +56.0 ps at SS (flow extraction), worst
       functional path of sign-off at TT (+169.7 ps) and FF (+229.9 ps)
     - tried in run 26, not adopted (below)

Run 26: the output buffer of review case 21
-------------------------------------------

Run 26 replaced the output skid of ``pe_output`` (a head register and a spare, both behind clock gates whose
enables take ``vtx_out_ready``) by a two-entry buffer. Each entry was written from registered state through its
own clock gate, ``vtx_out_ready`` reached only the output pointer, the valid bits and the transfer count, and
the data left through a 2:1 multiplexer on the output pointer. The fetch rule was the same, so the port's
behaviour did not change: all twelve runs of the testbench passed at 1.000 ns in the four-state simulator. The
layout was built from synthesis to the final stage in ``build/ghz21`` with the same settings (grade patch of
that run kept outside the repository, with the run's other outputs).

.. list-table:: Port paths at SS on the flow's extraction, in ps
   :header-rows: 1

   * - Path
     - Grade, skid (run 24)
     - Grade, two-entry buffer (run 26)
   * - ``vtx_out_ready`` to its first register or clock gate
     - +56.0 (clock gate enable)
     - +100.5 (``accept_seq``)
   * - ``vtx_out_valid`` and ``vtx_out_data`` to the pins
     - +171.0
     - +106.0
   * - ``tri_out_ready`` to ``next_present``
     - +130.7
     - +80.4
   * - worst setup of the core clock, final stage
     - +22.4
     - -27.7

The buffer gave the ready 44.5 ps and took 65 ps from the vertex data, because the output pointer now selects
231 bits and its multiplexer and fan-out sit on every data bit. The least port slack rose from +56.0 to
+80.4 ps. Inside the block, run 26's final stage read -27.7 ps on the setup FMA's first-to-second stage path,
where the repair stage before it had read +31.2 ps on its own extraction of the same routed database, and had
therefore repaired nothing. That disagreement was not traced.

The buffer was not adopted. The trial's ready path already meets with more than 50 ps at SS, the gain moves
the least port slack by 24 ps, and it would make the grade's RTL differ from release 1.1's. While the sign-off
command's simulator loses a ring clock edge in run ``reset_core`` at 1.000 ns (``ring_reset_phase.rst``), the
grade's coverage and mutants can't be measured by sign-off, and release 1.1's figures stand for them only
because the RTL is the same. The grade therefore keeps release 1.1's output skid, and ``vtx_out_ready`` still
reaches the output clock gate's enable. Review case 21 lists this.

Not checked in run 26: sign-off, the clock report, the cause of the -27.7 ps final-stage reading, and the
unit bench of the output unit on the buffer.
