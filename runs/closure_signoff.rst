Closure sign-off
================

The block was signed off again after the outline was frozen in the settings, the bus pins were placed in bit
order, the M6 straps were widened and the hold repair was reworked (the records Static IR drop and Hold buffers
give the causes). Each change had been judged on its own layout. These runs are the first with all of them.

Runs
----

Run 12, at commit 76a72d2 (the merge of those changes; the two commits made during the run changed no flow
input), rebuilt the layout from the floorplan on in the main build folder and ran the whole sign-off with
``--record``. It gave SIGNOFF PASS, but hold at FF was only +0.4 ps in both modes (+1.0 ps in the flow's own
timing), on paths between registers of the constant buffer:

.. code-block:: text

   Startpoint: u_evaluator.u_cb.g_diff[35].value[15]$_DFF_P_
   Endpoint: u_evaluator.u_cb.g_diff[18].value[14]$_DFF_P_
                                  1.0   slack (MET)

Hold at that level leaves nothing for a top level that times the block flat, which reads hold inside a block a
few ps worse than the block's own timing. The ECO stage now runs when hold at any scene is under 5 ps and
repairs it to 6 ps (commit 9d6e863). It found 17 endpoints, inserted 19 hold buffers, touched 38 nets and routed
them with no router violation.

Run 13, at commit 9d6e863, redid the ECO, final and GDS stages and the whole sign-off with ``--record``
(``make signoff SIGNOFF_OPTIONS=--record``), and every step of ``make signoff`` passed: the sign-off command, the
four-state reset runs, the scan shift through all 17 chains, the SLVT share, the strap share, the technology and
floorplan checks and the clock report. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS patch_evaluator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD  1.7576 % (at most 3), 11.1 mV at u_output.u_fifo_bank3.u_ram (218.452, 51.504)
   drop/VSS  2.1179 % (at most 3), 13.3 mV at u_cache.u_tag_way0.u_ram (44.659, 81.024)
   insertion delay   282.3 ps (limit 350.0)
   skew              70.7 ps (limit 80.0)

Before and after
----------------

Before is run 7 (abb0eac, ``make signoff`` from an empty build folder). Slack, power, drop, cells and wire are
the sign-off command's, hold buffers are from ``make hold-report``, and insertion and skew from the project's
clock report, which run 7 did not run (its figures are those of commit 83b26ab, whose clock tree stage was the
same).

.. list-table:: Run 7 against runs 12 and 13
   :header-rows: 1

   * - Figure
     - Run 7, abb0eac
     - Run 12
     - Run 13, 9d6e863
   * - Setup at SS, functional / shift (ps)
     - +54.0 / +406.8
     - +44.0 / +384.8
     - +44.0 / +384.8
   * - Hold at FF, both modes (ps)
     - +9.3
     - +0.4
     - +4.1
   * - Hold at SS, both modes (ps)
     - +31.3
     - +24.8
     - +24.8
   * - Hold buffers
     - 3,353
     - 723 (run 13's less the ECO's 19)
     - 742 (1.1% of the cells)
   * - Placed cells, cell area (um2)
     - 67,021, 11,328.0
     - 64,561, 11,129.2
     - 64,580, 11,130.6
   * - Wire length (um)
     - 473,722
     - 490,620
     - 490,629
   * - Power on the workload at SS (mW)
     - 91.48
     - 91.34
     - 91.34
   * - Static drop, VDD / VSS
     - 2.33% / 2.90%
     - 1.76% / 2.12%
     - 1.76% / 2.12%
   * - Strap share, M6 / M7
     - 17.3% / 7.0%
     - 26.9% / 7.0%
     - 26.9% / 7.0%
   * - Insertion delay / skew at SS, own report (ps)
     - 272.7 / 42.1
     - not run
     - 282.3 / 70.7
   * - Sign-off clock latency / skew (ps)
     - 230.5 / 34.9
     - 237.5 / 34.5
     - 237.5 / 34.5
   * - SLVT share
     - 2.47%
     - not run
     - 1.74%
   * - DRC violations (stock-rule markers, not judged)
     - 0 (36,762)
     - 0 (47,411)
     - 0 (47,411)

The hold buffers fell less than on the hold repair's own layout (474): the ordered bus pins move the port
registers, and hold repair on global routes added 139 buffers on the vertex output path's SRAM inputs that meet
hold without them (``make hold-report``: 290 SRAM, 296 port, 106 scan hop and 50 functional buffers, 230 of
them margin only). The clock report's skew rose from 42.1 to 70.7 ps, because each macro clock buffer now hangs
one tree level above its leaf, which makes the macro clock pins the earliest sinks (211.5 ps against a mean
of 260.3 ps); it stays within the 80 ps of the specification.

Release runs
------------

Run 14 ran the whole sign-off with ``--release`` at commit 1f893d4, the release commit, on the
layout of run 13 in the main build folder (``signoff run signoff/patch_evaluator.toml --release -j 6``). No flow
input changed between 9d6e863 and 1f893d4.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS patch_evaluator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 15 was ``make signoff`` in a fresh clone of 1f893d4 with an empty build folder. It rebuilt the layout from
the RTL in 2,194 s (37 minutes), gave the same verdict (29 passed, the record within 2%), and passed every own
check, the clock report included (282.3 ps insertion, 70.7 ps skew). Its final DEF is equal byte for byte to
that of run 13, and every figure of its sign-off report equals run 13's but the testbench's run time. The two
GDS files differ in 1,542 bytes, all within the first 3.6 MB of 102 MB; they were compared no further.

Not run
-------

Run 12's clock report and SLVT count were not run. Flat timing of the block inside a top level was not run; the top-level trial
times the block through its timing models.
