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

Run 47: bit order of ring_node_id and the scan enable's tree
------------------------------------------------------------

The hand-off of run 42's layout found two faults that sign-off does not judge (``runs/compact_handoff.rst``).
``make compact-abstract-compare`` failed because the four ``ring_node_id`` pins stood in the order [0] [3] [2] [1]
from the west, against [3] [2] [1] [0] in release 1.1. The automatic pin placement sets them, not the bus
placement. The integration tables showed ``scan_en`` reaching its farthest SE pin through 11 cells in 1,053 ps,
against 318 ps in release 1.1, so that with ``scan_en`` free the SE pins missed setup by 673 ps and hold by 30 ps.
Both modes hold ``scan_en`` constant, so the sign-off-style repairs leave its buffers untimed and size them down;
release 1.1 was repaired with ``scan_en`` free and kept a fast tree.

Commit f03bd0c fixed both for the compact outline only. The pin stage puts each bus of ``ORDERED_PIN_BUSES``
(empty by default, ``{ring_node_id descending}`` in ``flow/settings/compact/pins.tcl``) in bit order on the places
that the placer gave it. Under ``TIME_AS_SIGNOFF`` the tree and route stages run one more setup and hold repair
with ``scan_en`` free after the held ones. In the tree stage the repair took its own setup pass back because it
cost hold slack, and added 7 hold buffers. In the route stage it took ``scan_en``'s paths from -1,072.2 ps to
+21.9 ps on global routes, with 683 buffers removed, 499 inserted and 4,598 cells resized. The layout was rebuilt
from the pin stage (``make compact-gds``, final DEF 40c6482d) and signed off whole again with ``--record``.

.. list-table:: Run 42 against run 47
   :header-rows: 1

   * - Figure
     - Run 42 (aa633a6)
     - Run 47 (f03bd0c)
   * - ``ring_node_id`` from the west
     - [0] [3] [2] [1]
     - [3] [2] [1] [0], as in 1.1
   * - ``scan_en`` to its latest SE pin at SS
     - 1,053 ps
     - 297 ps
   * - SE pins with ``scan_en`` free, setup / hold at SS
     - -672.9 / -30.5 ps
     - +132.0 / +26.8 ps
   * - Global-route usage and congested edges, first pass
     - 27.31%, 125
     - 28.03%, 161
   * - Hold buffers, tree / route / ECO stage
     - 405 / 62 / 18
     - 784 / 30 / 8
   * - Final stage, setup SS / hold FF / hold SS
     - +28.3 / +5.4 / +14.1 ps
     - +14.4 / +6.1 / +24.8 ps
   * - Sign-off setup SS, hold FF / SS
     - +48.3, +3.7 / +14.9 ps
     - +34.9, +3.0 / +26.0 ps
   * - Insertion delay / skew at SS (own clock report)
     - 270.3 / 60.3 ps
     - 277.4 / 46.3 ps
   * - Static drop VDD / VSS
     - 2.50% / 2.55%
     - 2.51% / 2.56%
   * - Cell area (sign-off)
     - 11,241 um2
     - 11,290 um2
   * - ``make compact-abstract-compare``
     - FAIL (bit order)
     - PASS
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

The setup margin fell by 13.4 ps at sign-off, on a path inside the setup unit's FMA
(``u_evaluator.u_setup.u_fma.s2_product[2]`` to ``s3_magnitude[68]``). The scan-enable record traces part of it:
with ``scan_en`` held, about 40 gates of that adder tree take the timer's joint-switching term, which costs the
path 5.7 ps against a session with ``scan_en`` free. ``make compact-checks`` passed 14 of 14 on run 47's layout,
and ``make compact-trial`` and ``make compact-reports`` passed.

Unchecked here
--------------

The records of the candidates, the static drop and the headroom read run 42's layout, not run 47's; the drop
figures above come from run 47's sign-off. The tree stage's worst hold at FF (+4.3 ps) and sign-off's (+3.0 ps)
leave little margin for the top, where hold inside a block can read 4 to 6 ps worse in flat timing than alone.
The integration notes give the port-register figures that the top depends on.
