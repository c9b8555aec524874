Timing agreement between the flow, the path records and sign-off
================================================================

On the 1.0 GHz grade's layout of run 30, four timings of the same final database disagreed. The path record
(``make ghz-reports``) read the worst hold at FF as -0.1 ps on the flow's parasitics and -1.6 ps on sign-off's,
on ``patch_in_data[84]`` to ``u_input.skid_data[1][84]``. Sign-off read +6.1 ps and the flow's final stage +10.1
ps. With sign-off's parasitics the record's setup read +28.4 ps against sign-off's +24.9 ps. On releases 1.0
and 1.1 the same comparison agreed within 0.4 ps. In run 26 the ECO stage had read +31.2 ps of setup on the
routed database, where the final stage read -27.7 ps on the same database. Two causes were found, and both lay
in how the constraints were read.

Port budgets measured before extraction
---------------------------------------

The constraints give every port budget against the register nearest the clock's mean arrival
(``at_mean_arrival``), which is chosen when the constraints are read. The record's sessions read the constraints
before the parasitics, and every flow stage reads them right after the database. The register was therefore
chosen on a clock tree without wire delay, and on the extracted tree it sat 6.5 ps (flow parasitics) and 7.4 ps
(sign-off's) ahead of the mean. Sign-off reads the parasitics first. The lines of the hold path at FF, from
sessions of one corner on run 30's database, show the whole difference in the launch clock of the input delay:

.. code-block:: text

                                      constraints first            parasitics first (as sign-off)
                                      flow SPEF    sign-off SPEF   flow SPEF    sign-off SPEF
   clock network delay (launch)        122.2        123.5           128.7        130.9
   data arrival time                   171.1        173.4           177.7        180.8
   clock network delay (capture)       156.7        159.2           156.7        159.2
   library hold time                     6.6          6.2             6.6          6.2
   slack                                -0.1          0.0            +6.4         +7.4

Sign-off's own report of run 30 put its reference register, ``u_evaluator.vtx_wr_data[214]``, at 130.9 ps. On
releases 1.0 and 1.1 the register chosen without wires happened to lie close to the mean, so the records agreed
there.

The scan enable freed for the whole ECO stage
---------------------------------------------

The ECO stage released the case analysis on ``scan_en`` for its whole session, so that the repair of slew,
capacitance and fanout sees the scan enable's buffer tree. Its timing and its decision to repair were then made
on other constraints than the final stage's and sign-off's, which hold the enable at 0 in functional mode. On run
26's routed database (``build/ghz21``) a session of both corners gave:

.. list-table:: Run 26's database, both corners in one session, flow parasitics
   :header-rows: 1

   * - ``scan_en``
     - Constraints read again after extraction
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - held at 0 (final stage)
     - no
     - -27.7
     - +5.2
   * - held at 0
     - yes
     - -27.7
     - +6.0
   * - free (ECO stage)
     - no
     - +31.2
     - +5.2
   * - free
     - yes
     - +31.2
     - +6.0

The -27.7 ps path runs from ``u_setup.u_fma.s1_part0[19]`` to ``s2_product[31]``, and its clocks are the same in
both sessions. With the enable free the timer reports a path through the full adder's carry output, and the same
OR and AND-OR cells on it read 18 to 23 ps less. Held, it takes the adder's direct B to SN arc (158.8 ps) and
reads more on each cell. Which arcs of the cells the case analysis enables or disables was not traced further. The
reference register of the port budgets added 0.8 ps at FF on this database.

Fix
---

- ``scripts/report_timing.tcl`` and ``scripts/path_breakdown.tcl`` read the parasitics before the constraints.
- The final stage reads the constraints again after it has read its parasitics. It writes the DEF before that, so
  no layout changes.
- The ECO stage, where ``ECO_TIME_AS_SIGNOFF`` is set, reads the constraints again on the extracted wires, takes
  its trigger figures and its setup and hold repair with ``scan_en`` held at 0, and frees the enable only to count
  and repair slew, capacitance and fanout. The grade sets it (``flow/settings/1ghz/backend_eco.tcl``). Releases
  1.0 and 1.1 leave it off, so that their routed databases and ECOs are the same as released.

The extraction was not at fault: on run 30's database the ECO stage's and the final stage's extraction commands
wrote the same SPEF byte for byte.

The grade's layout was then built again (run 35). Synthesis, placement, the tree and the route came out as before
(routed DEF 02146cb1), and the ECO stage, now timing as sign-off does, read hold at FF as +3.3 ps and setup at SS
as +23.7 ps on the routed database, below its 9 ps hold trigger. It repaired hold to its 10 ps margin, touched
259 nets and routed them with no violation (final DEF 6232a4e9).

Agreement
---------

Each release's path record (``runs/signoff_paths.rst``, ``runs/eco_signoff_paths.rst``,
``runs/ghz_signoff_paths.rst``) ends with its own table of the worst slack of each mode against sign-off's.
The table below collects them, and adds the flow's final stage, which times both corners in one session on the
flow's parasitics.

.. list-table:: Worst slack (ps), flow's final stage, own record on both parasitics, and sign-off
   :header-rows: 1

   * - Release (sign-off run)
     - Check
     - Final stage
     - Record, flow parasitics
     - Record, sign-off parasitics
     - Sign-off
   * - 1.0 (run 13)
     - setup SS, func / shift
     - +28.5 / +366.2
     - +28.5 / +366.2
     - +43.8 / +384.4
     - +44.0 / +384.8
   * - 1.0 (run 13)
     - hold FF
     - +6.3
     - +6.3
     - +4.1
     - +4.1
   * - 1.1 (run 19)
     - setup SS, func / shift
     - +28.8 / +366.9
     - +28.8 / +366.9
     - +44.0 / +384.0
     - +44.2 / +384.4
   * - 1.1 (run 19)
     - hold FF
     - +7.1
     - +7.1
     - +4.2
     - +4.2
   * - 2.0, before (run 30)
     - setup SS, func / shift
     - +22.3 / +390.9
     - +23.7 / +390.9
     - +28.4 / not kept
     - +24.9 / +409.8
   * - 2.0, before (run 30)
     - hold FF
     - +10.1
     - -0.1
     - -1.6
     - +6.1
   * - 2.0, after (run 35)
     - setup SS, func / shift
     - +23.7 / +279.9
     - +23.7 / +279.9
     - +25.1 / +298.4
     - +24.9 / +298.8
   * - 2.0, after (run 35)
     - hold FF
     - +10.1
     - +9.6
     - +7.7
     - +6.9

On the same parasitics the grade's record now agrees with sign-off within 0.8 ps. The 0.8 ps at FF lies on the
macro clock path of ``u_output.u_fifo_bank0``: sign-off drives the clock port with its port model and reads 12.9
and 15.0 ps at ``core_clk`` where the record reads 6.4 and 7.3 ps, and what remains after the common part of the
two clocks is 0.7 ps on ``macro_clock_buffer_3``. Between the two extractions the flow's parasitics read hold 1.9
ps better and setup 1.4 ps worse than sign-off's on the grade. The shift-mode setup moved from +409.8 to +298.8
ps because the grade's shift constraints now bound the clock crossings at 1,000 ps instead of 1,111 ps.

Not checked
-----------

The route stage still repairs on global-route estimates with ``scan_en`` free and its port budgets measured before
any wire, in every release. Its figures are estimates that the ECO stage corrects. The hand-off timing models are
written from constraints read before the parasitics too, which does not change their arcs (the models carry no
port budget), and that was not compared. The top-level trial's own constraints were not changed.
