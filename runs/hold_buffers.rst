Hold buffers
============

The final layout of main carried 3,353 hold buffers, 5.0% of its 67,021 cells (fill, decap, taps and macros
left out). Most of them were not needed for sign-off. They came from scan chains that crossed clock-tree leaves,
from SRAM inputs clocked late, and from repair aims and padding above the 8 ps hold uncertainty that sign-off
already counts. After the changes below, the final layout carries 474 hold buffers and passes sign-off's
hold, setup, electrical, power and clock checks.

Counting the buffers
--------------------

``scripts/hold_buffers.tcl`` reads a database with both modes and both corners, as the flow stages do, and
the extracted parasitics beside it (else it estimates them from the placement). It takes every cell that hold
repair inserted (``hold`` and a number), follows it through its chain of hold buffers to the pins that it
delays, and times each of those endpoints at the four sign-off scenes. The slack without buffers is the slack
less the delay of the hold buffers on the worst early path. A scene needs the buffers when that figure is under
0, with the clock uncertainty counted. Buffers at endpoints that no scene needs are counted as "margin only".
Each buffer takes the class of its worst endpoint:

.. list-table:: Classes
   :header-rows: 1

   * - Class
     - Endpoint
   * - scan hop
     - ``SI`` of a scan flop, launched by the previous flop of the chain
   * - scan enable
     - ``SE`` of a scan flop
   * - port
     - launched by an input port or captured by an output port
   * - SRAM
     - a macro pin, or launched by a macro
   * - functional
     - any other register-to-register path

The report also counts every scan hop by whether its two flops share a leaf buffer. You can run it on the
final database of a build with::

    make --eval 'hold-report: ; $(call run_pnr,scripts/hold_buffers.tcl)' hold-report

``HOLD_REPORT_DB`` names another database and ``HOLD_REPORT_FILE`` another report. It writes
``build/flow/reports/hold_buffers.rpt`` and a table with one line for each buffer beside it.

Causes
------

Scan hops were the largest class, with 1,900 buffers. Chains were stitched by location after global placement,
before the tree existed, and 10,947 of the 16,182 hops joined flops on two different leaves. Every delayed hop
was such a hop. None of the 5,235 hops within one leaf needed a buffer, because the clock-to-QN delay covers the
SI hold time and the uncertainty there. At the delayed hops the capture clock came up to 38 ps later than the
launch clock at FF (median 25.5 ps, early and late derates included).

The route stage added 1,308 buffers although no endpoint missed its 5 ps aim (the worst was 7.9 ps). The layout
tool's hold repair pads endpoints that meet the aim narrowly, as an allowance for coupling that sign-off does
not time. With the 10 ps aim of the clock tree stage, 2,171 of the 3,353 buffers sat at endpoints that meet
hold at every scene without them.

The 943 SRAM buffers all delay macro inputs (641 of them on the four FIFO macros). The macro views ask for 50 ps
of hold on every input, and the macros were the latest sinks of the tree (247 to 273 ps at SS, against a mean
of 250.6 ps), because each macro clock buffer was fed from the net of a leaf buffer. The 10% early derate of the
typical-only views is not the cause. It applies to the macros' own delays, and their 218 ps clock-to-output
leaves no hold miss on any path from a macro.

The 391 port buffers meet the 0 ps minimum input delays, which the specification fixes, on ``patch_in_data``
into the input skid registers and on ``scan_in`` into the first flop of each chain. Their delay counts from the
mean clock arrival, taken early, while the capturing register is timed late, so the derates alone open about
25 ps at SS.

Modes gave no saving. The ``SDFH`` flop has an unconditional hold check on ``SI`` beside the ones that ``SE``
selects, so functional mode times the scan hops too, and both modes have the same hold uncertainty and derates.
Every buffer that a scene needs is needed in both modes. The free scan enable in functional mode added no
buffer.

Fix
---

- The clock tree stage stitches the chains again once the tree is built. The flops of each leaf follow one
  another, nearest first, and the leaf groups are cut into 16 strips from west to east and run up and down
  each strip as before. The scan ports and their buffers keep their places. 1,281 hops still cross leaves.
  The core chains are now 983 to 1,025 flops long, against 1,003 and 1,004, so shift takes 2% more cycles.
- Each macro clock buffer is fed one tree level above the leaf buffer (``MACRO_CLOCK_LEAD``). The macros are
  now clocked 214 to 250 ps at SS, ahead of their registers. Paths into the macros had at least 174 ps of
  setup slack at SS, and paths out of them gain.
- Hold repair aims at 4 ps past the uncertainty after the tree, 6 ps on global routes and 2 ps in the ECO,
  in place of 10, 5 and 3 ps. The layout tool's option that stops the padding is set in its make include.
  A first run with 4 ps on global routes had 418 buffers, but sign-off's hold slack at FF was only 1.0 ps
  (2.3 ps in the flow's own timing), so the aim there was raised.

Results
-------

Both columns are final databases of the whole back-end flow. Before is the reference build of main, whose
flow files are those of abb0eac, and after is commit fb0d383. Buffer counts and cell area are from the report above, slack and power from the sign-off command
(the whole run for before, ``--only slack,electrical,power,clocks`` for after, all four passing), and the
insertion delay and skew from the flow's clock report.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers
     - 3,353 (5.0% of cells)
     - 474 (0.7%)
   * - Scan hop / port / SRAM / functional / scan enable
     - 1,900 / 391 / 943 / 119 / 0
     - 34 / 344 / 93 / 3 / 0
   * - Needed in both modes / margin only
     - 1,182 / 2,171
     - 372 / 102
   * - Needed at FF only / at FF and SS
     - 1,115 / 67
     - 33 / 339
   * - Cells, cell area (um2)
     - 67,021, 11,328.0
     - 64,172, 11,116.7
   * - Hold buffer area (um2)
     - 265.2
     - 38.7
   * - Hold slack at FF, func and shift (ps)
     - +9.3
     - +3.8
   * - Hold slack at SS, func and shift (ps)
     - +31.3
     - +28.2
   * - Hold slack at TT, func and shift (ps)
     - +19.3
     - +15.3
   * - Setup WNS, func SS (ps)
     - +54.0
     - +47.3
   * - Workload power (mW)
     - 91.48
     - 91.40
   * - Clock insertion / skew at SS (ps)
     - 272.7 / 42.1
     - 271.1 / 57.1

Some lines of the reports, before::

    hold buffers      3353, 265.2 um2, 5.0% of the cells
    scan_hop        1900  120         1780
    sram             943  707         236
    same   leaf    5235 hops,     0 of them delayed, with     0 hold buffers
    other  leaf   10947 hops,  1842 of them delayed, with  1899 hold buffers
    groute_first: FF         setup    311.2 tns        0.0  hold      7.9 tns        0.0
    groute: FF         setup    311.2 tns        0.0  hold     10.5 tns        0.0

and after::

    hold buffers      474, 38.7 um2, 0.7% of the cells
    port             344  342         2
    other  leaf    1278 hops,    34 of them delayed, with    34 hold buffers
    eco: worst setup 38.6 ps, worst hold 4.5 ps, 0 limit violations
    hold/func/FF | 0.003787 ns (at least 0), u_evaluator.g_lane[0].u_lane.u_rf.g_entry[13].value[23]$_DFF_P_/QN
                   to u_evaluator.g_lane[0].u_lane.u_rf.g_entry[8].value[28]$_DFF_P_/SI

The port buffers are now most of what is left, and nearly all of them are needed at both corners. Setup lost
6.7 ps at sign-off (47.3 ps against 54.0), on register paths in ``u_core_regs`` and the FMA stages, none of them
to or from a macro. The worst hold path at FF is a scan hop between two leaves. The macro clock pins are now the
earliest sinks (214.1 to 249.6 ps at SS against a register mean of 252.0 ps), which widens the project's skew
figure to 57.1 ps of its 80 ps bound. Sign-off's clock check, which looks at the registers, passed with
16.0 ps of port skew at SS.

A run with the macro clock buffers on the leaf's input net as before (``MACRO_CLOCK_LEAD`` 0) and the other
changes kept, in a scratch folder of this branch's build, shows what the lead trades. Its figures are the flow's
own timing of the final database, since sign-off was not run on it.

.. list-table:: Macro clock lead, flow timing of the final database
   :header-rows: 1

   * - Figure
     - Lead 0
     - Lead 1
   * - Hold buffers (scan hop / port / SRAM)
     - 1,018 (35 / 229 / 754)
     - 474 (34 / 344 / 93)
   * - Setup WNS at SS (ps)
     - +38.6
     - +32.9
   * - Hold WNS at FF (ps)
     - +2.9
     - +4.5
   * - Clock skew at SS (ps)
     - 42.1
     - 57.1

The lead takes 661 buffers off the SRAM inputs and puts 115 on the ports. The branches that now feed the
macro buffers carry more load, which moves the clocks of the registers under them, but the port registers were
not traced further. The lead also costs 5.7 ps of the flow's setup slack. With the macro
buffers back on the leaf nets, the rest of the changes still cut the buffers from 3,353 to 1,018.

Not run
-------

The whole sign-off was not run on the new layout. Not run there: equivalence, gate-level simulation, the
testbench, DRC, LVS, IR drop, routing, SDC and the other layout checks. The scan shift through every chain of
the final DEF passed (``make scan-shift``, 17 chains, no mismatch). The flow's scene reports
``final_SS_setup.rpt`` and ``final_FF_setup.rpt`` show shift-mode paths, so setup in functional mode was read
from the stage summary and from sign-off. The port class was not worked on.
