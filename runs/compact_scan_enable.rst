Scan-enable case on the compact layout
======================================

The functional constraints hold ``scan_en`` at 0. On the 1.0 GHz grade's run 26 database, freeing it moved a
path in the setup unit's FMA by 59 ps, and the timing agreement record left open which cell arcs the case
changes. This record traces the case on release 3.0's final database, the layout of candidate (b) built at
commit aa633a6 (``build/compact``, final DEF sha256 ``15104093``, the layout of runs 40 and 42). It is run 46.

``make compact-scan-enable-arcs LAYOUT_COMMIT=aa633a6`` at commit 1a43aee runs one timing session per corner,
SS for setup and FF for hold, on the flow's final parasitics, read before the constraints as sign-off reads them.
Each session times the functional mode three times: with the enable held as the constraints have it, with the
case removed, and with the case removed and the enable's own paths declared false. It writes the timer's list of
disabled edges, every pin's arrival and slew of both edges and its slack, and the worst paths of each state
(``build/compact/reports/scan_enable_arcs``). ``scripts/scan_enable_arcs.py`` compares them.

Arcs that the case disables
---------------------------

The held session disables these edges and the free one does not. The counts are the same at SS and FF.

.. list-table:: Edges disabled by ``scan_en`` at 0
   :header-rows: 1

   * - Cells
     - Arc
     - Reason
     - Edges
     - Instances
   * - Scan flops (``SDFH``)
     - setup and hold of SE against CLK
     - constant
     - 32,560
     - 16,280
   * - Scan flops
     - SE checks whose condition names D and SI
     - condition
     - 64,966
     - 16,280
   * - Scan flops
     - SI checks whose condition names D and SE
     - condition
     - 64,966
     - 16,280
   * - Scan flops with a tied D
     - pulse-width check of CLK under a condition on D, SE and SI
     - condition
     - 77
     - 77
   * - Clock gates (``ICG``)
     - SE checks against CLK, plain and under ``!ENA``
     - constant, condition
     - 476 and 476
     - 238
   * - Buffers and inverters of the enable's tree
     - A to Y
     - constant
     - 324 and 553
     - 877
   * - Nets of the enable's tree
     - driver to load
     - constant
     - 17,395
     -

No other arc is disabled. The case reaches no multiplexer, because the scan multiplexer is inside each flop, and it
disables no clock-to-output arc and no arc of a functional gate. Its whole direct effect is the enable's own tree
and the SE and SI checks of the flops and clock gates.

Effect on timing
----------------

.. list-table:: Worst slack of the functional mode (ps)
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
   * - ``scan_en`` held at 0 (as sign-off)
     - +28.3
     - +5.5
   * - ``scan_en`` free
     - -678.4
     - -13.9
   * - ``scan_en`` free, its own paths false
     - +28.3
     - +5.5
   * - held, gate inputs timed one by one
     - +29.5
     - +5.8
   * - free, its own paths false, gate inputs timed one by one
     - +29.5
     - +5.8

With the enable free, the worst paths start at the ``scan_en`` port, whose constraints give it 500 ps of input
delay, and end at the SE pins of the clock gates (``g_lane[0].u_lane.u_param_gate.u_icg``, -678.4 ps) and the
flops. With those paths false, the worst slack is the held figure at both corners.

Below the worst slack the case does move timing. Outside the enable's tree, 1,123 pins at SS and 760 at FF change
their arrival or slew by more than 0.05 ps, and the slack moves at the D pins of 52 and 30 registers, all of them
in the setup unit's FMA (``u_evaluator.u_setup.u_fma``):

.. code-block:: text

   SS  u_evaluator.u_setup.u_fma.s2_product[22]/D   arrival -106.96 ps with the enable free
       register D pins whose slack moves: 52, the least slack among them 59.4 ps held and 67.6 ps free
       (u_evaluator.u_setup.u_fma.s3_magnitude[73])
   FF  u_evaluator.u_setup.u_fma.s2_product[21]/D   arrival +41.19 ps with the enable free
       register D pins whose slack moves: 30, the least slack among them 11.8 ps held and 29.0 ps free
       (u_evaluator.u_setup.u_fma.s2_product[11])

These changes start at 42 gates at SS and 40 at FF, 16 and 15 of them full adders (``FAx1``), the others AND-OR,
OR-AND, majority, XOR and simple gates of the same adder tree. At each of them the arrival and slew of every input,
rise and fall, are the same in both sessions, and the output differs. The delay of those gates includes a term for
inputs that carry one signal and switch together (multi-input switching), which the timer applies with the enable
held and leaves off with it free. With the
timer set to time the inputs of a gate one by one (``TIMER_HOOK=tools/timer_inputs_apart.tcl``), every pin outside
the enable's tree has the same arrival and slew in both sessions, and no slack moves. The held session is the
pessimistic one, with later arrivals at SS and earlier ones at FF, and it is the mode that the constraints
define.

The grade's difference fits this. There the held session took the full adder's B to SN arc and read 18 to 23 ps
more on the OR and AND-OR gates after it, in the same unit. Its database (run 26) was not rebuilt, so this is
inferred and not measured there.

.. list-table:: Before and after the trace
   :header-rows: 1

   * - Question
     - Before
     - After
   * - Arcs that the case disables
     - not traced
     - SE and SI checks of 16,280 flops and 238 clock gates, 77 pulse-width checks, 877 tree cells
   * - Arcs of functional gates that it changes
     - assumed, OR and AND-OR cells
     - none disabled; 42 gates of the FMA's adder tree take the joint switching term only with the enable held
   * - Effect on the worst slack of 3.0
     - unknown
     - none on run 42's layout (up to 107 ps at SS on paths with 31 ps to spare); 5.7 ps at SS on the layout of
       commit f03bd0c, +14.4 ps held against +20.1 ps free

On the later layout
-------------------

Commit f03bd0c changes the compact layout (``ring_node_id`` in bit order, and the enable's own paths repaired in
the route stage). ``make compact-final COMPACT_BUILD=build/compact_latest`` at commit cb33d46, which holds it, gave
final DEF sha256 ``40c6482d`` with setup +14.4 ps at SS in the final stage. The same trace on it
(``make compact-scan-enable-arcs COMPACT_BUILD=build/compact_latest LAYOUT_COMMIT=f03bd0c``, with and without the
hook) finds the same kinds of disabled edges, with 485 buffers and 191 inverters in the enable's tree, and 39
gates at SS and 43 at FF where the change starts, again in the setup unit's FMA. Here the moved paths are the
worst ones:

.. list-table:: Worst slack on the layout of commit f03bd0c (ps)
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
   * - ``scan_en`` held at 0
     - +14.4
     - +4.9
   * - ``scan_en`` free
     - +20.1
     - +4.9
   * - held or free, gate inputs timed one by one
     - +20.8
     - +5.1

.. code-block:: text

   held   u_evaluator.u_setup.u_fma.s2_product[2] to s3_magnitude[68]   14.4 ps
   free   u_evaluator.u_setup.u_fma.s2_product[2] to s3_magnitude[68]   20.1 ps
          u_walker.operand_v[2] to product_v_high[13]                  20.2 ps

On this layout the joint switching term costs the block's worst setup path 5.7 ps, and only with the enable held
as the constraints have it. The enable's own paths no longer fail with it free.

Seen to fail, and unchecked
---------------------------

The session stops with ``FAIL the constraints do not hold scan_en constant`` (exit 1) when it reads a copy of the
functional constraints without the ``set_case_analysis`` line (``FLOW_SDC`` set to that copy).

Why the case switches the joint term on and off inside the timer was not traced. Only the flow's parasitics were
read, not sign-off's. The shift mode holds the enable at 1 and was not compared. Sign-off's own functional hold at
FF ends at an SI pin (+3.67 ps, ``u_evaluator.u_cb.g_diff[0].value[25]`` to ``u_input.u_slots.free_mask[53]``,
the same path and slack as its shift mode), which the flow's functional sessions do not time, because the SI
checks are disabled by their condition there. The flow's shift mode, which holds the enable at 1, times the SI
checks (worst hold +5.4 ps at FF).

The final stage of this build wrote ``final_summary.txt`` after freeing the enable, so its slacks (setup -677.9 ps
at SS, hold -14.0 ps at FF and -25.5 ps at SS) are the enable's own paths and not the functional timing of
``final_timing.txt`` (+28.3 ps and +5.4 ps). Commit 41ea60a has since moved the summary before the enable is
freed. The figures of the free session above the section on the later layout belong to the layout of aa633a6;
that section gives those of f03bd0c, whose route stage repairs the enable's own paths.
