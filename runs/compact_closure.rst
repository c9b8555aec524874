Compact outline: closure by class and sign-off
==============================================

Run 40 built the chosen floorplan, candidate (b), from synthesis to GDS with ``make compact-gds``; the same
commands at commit aa633a6, after the settings moved to ``flow/settings/compact``, gave the same final DEF
(md5 d6781a10). Run 42 is the whole sign-off of that layout, ``signoff run signoff/patch_evaluator_compact.toml
-j 8 --record``, in 21 minutes. Figures below come from the stage logs in ``build/compact/logs`` and the stage
timing tables in ``build/compact/reports``, which time every stage from the clock tree on as sign-off does
(``TIME_AS_SIGNOFF``): parasitics estimated first, then the constraints read again, with ``scan_en`` held at 0
except in electrical repair.

Timing by stage
---------------

Setup is at SS in ``func``, hold at FF and SS, in ps. The ``shift`` mode had at least 431 ps of setup slack and
the same hold as ``func`` at every stage.

.. list-table:: Worst slack by stage
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Hold SS
     - Repair
   * - tree built, before repair
     - +72.0
     - -29.9 (TNS -2,688)
     - -45.4 (TNS -1,894)
     -
   * - clock tree stage
     - +35.4
     - +4.2
     - +20.6
     - 405 hold buffers, 7,492 cells resized (6,407 of them a Vt swap)
   * - global route, first pass
     - +34.9
     - -1.4
     - +18.9
     -
   * - global route, after repair
     - +34.7
     - +6.0
     - +18.9
     - 62 hold buffers, 10 buffers on 4 nets for slew
   * - detailed route (ECO stage's start)
     - +28.4
     - +4.1
     - +14.0
     -
   * - final, after the ECO stage
     - +28.3
     - +5.4
     - +14.1
     - 18 hold buffers on the routed database
   * - sign-off (run 42)
     - +48.3
     - +3.7
     - +14.9
     -

Sign-off's setup figure is 20 ps better than the flow's. Its worst setup path runs inside the walker
(``u_walker.operand_u[1]`` to ``u_walker.product_u_low[8]``). Its hold figure at FF is 1.7 ps below the flow's, on a
scan hop from the constant buffer to the input slots (``u_evaluator.u_cb.g_diff[0].value[25]`` to
``u_input.u_slots.free_mask[53]``/SI), and the same in both modes. At SS the worst hold path is ``scan_in[16]`` into
the ring node's chain (+14.9 ps). The ``shift`` mode's setup slack at SS is +452.2 ps.

Other classes
-------------

.. list-table:: Closure by class
   :header-rows: 1

   * - Class
     - Before
     - After
   * - Global-route overflow
     - 125 congested edges at the first pass, tightest 98% at (95.8, 76.4) um
     - 0 after the router's passes, and 0 after the incremental reroutes of the repair (82 and 2 left, rerouted)
   * - Detailed-route violations
     - 8,290 at the first iteration
     - 0 after the sixth; the ECO stage's reroute ended with 0
   * - Slew, capacitance, fanout (flow, ``scan_en`` free)
     - 1 slew violation after the tree
     - 0 0 0 at the final stage; sign-off ``electrical`` 13 of 13
   * - Clock tree, own clock report at SS
     - limits 350 ps and 80 ps
     - insertion 270.3 ps, skew 60.3 ps over 16,130 sinks with the 18 macro clock pins
   * - Static drop (sign-off ``ir``)
     - limit 3% per rail
     - VDD 2.50% (15.8 mV at ``u_cache.u_tag_way1.u_ram``), VSS 2.55% (16.1 mV at ``u_cache.u_tag_way0.u_ram``)
   * - DRC and LVS
     -
     - ``drc`` 3 of 3 and ``lvs`` 7 of 7 items passed

The eight banks' clock pins lie 5 to 66 um from the nearest leaf of their registers, so the tree stage feeds them
from a leaf of their own registers' branch. The earliest sinks at SS are the tag and FIFO macros (210 to 212 ps),
and the skew of 60.3 ps is the spread between them and the latest flops.

Sign-off
--------

The first whole run gave SIGNOFF PASS. Its verdict lines, with the notes left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  lvs          7 of 7 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 436 s
    PASS  electrical   13 of 13 items passed, 596 s
    PASS  slack        36 of 36 items passed, 598 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  bench        16 of 16 items passed, 870 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  clocks       16 of 16 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1238 s
    figures: ... die_area_um2=28594 core_area_um2=27110 cell_area_um2=11241 wire_length_um=4.7842e+05
      power_mw=91.69 period_ns=1.111 setup_slack_ns=0.04832 hold_slack_ns=0.00367 ...
    SIGNOFF PASS patch_evaluator_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage was 99.67% of lines and 99.59% of branches, mutants 93.3% (28 of 30) and 100% of control (20 of 20),
port skew at SS 11.6 ps against the 55.6 ps bar. The command's notes are those of release 1.1: the SRAM macros'
timing, power and drop rest on typical-only views and are estimates, one set of RC rules serves both corners,
and the DRC deck takes the macros as black boxes.

Unchecked here
--------------

The project's own checks on this layout (scan shift through every chain, four-state reset on the netlist, the
register-by-register proof, strap share, GDS layers) are ``make compact-checks`` and have their own record with
the hand-off. The tree stage's worst hold at FF (+4.2 ps) and sign-off's (+3.7 ps) leave little margin for the
top, where hold inside a block can read 4 to 6 ps worse in flat timing than alone. The integration notes give the
port-register figures that the top depends on.
