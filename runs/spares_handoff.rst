Hand-off of release 3.1's base
==============================

The base of release 3.1 is release 3.0's compact layout of release 1.1's sources with spare cell groups. This
record gives its first hand-off, made on a build whose placement cap reached east to lane 2 and took the triangle
port register to the south-west corner (59 groups). That cap was not kept: the released base (commit 60e9718,
final DEF 5cdfceee, 60 groups) caps the band alone, and its figures, sign-off and register proof stand in the run
record Release 3.1's base. The figures below are those of the first build. The layout was built by ``make spares-gds`` at e142a18 in an empty build
folder (4 min 57 s, final DEF ``7d698bbd``). The flow's files did not change after that, so the layout is also that
of 0d535de, where ``make spares-checks``, ``spares-abstract-compare``, ``spares-abstract-refusal``,
``spares-reports``, ``spares-trial``, ``spares-pictures`` and ``spares-change-paths`` ran. ``make compact-handoff``
rebuilt release 3.0's final DEF in the same build folder byte for byte (``40c6482d``, as released), and its
abstract is the one that the comparison reads.

Own checks
----------

``make spares-checks`` runs release 3.0's checks on the base's final layout and the spare cell report. Its run at
0d535de failed three of its 15 checks. Scan shift and the reset run on the netlist passed once they were given
the base's technology LEF. The register proof still fails, on its own self-test, so ``make spares-checks`` fails.

=============================  ======================================================================  ========
Check                          Figure                                                                  Result
=============================  ======================================================================  ========
spares-rtl-same                RTL and design file equal to release 1.1's patched copy                 PASS
spares-scan-shift              17 chains, 16,339 flops, the 59 spare flops among them                  PASS
spares-xprop                   three reset runs on the RTL                                             PASS
spares-xprop-netlist           three reset runs on the final netlist                                   PASS
spares-slvt                    SLVT share 3.22% (limit 25%)                                            PASS
spares-clock                   insertion delay 280.0 ps (limit 350), skew 52.3 ps (limit 80) at SS    PASS
spares-straps                  strap share                                                             PASS
spares-gds-layers              no shape above M7                                                       PASS
spares-handoff-gds-layers      no shape above M7 in the copy handed over                               PASS
spares-floorplan               3.0's outline, starting utilization 60.00% (least 60%)                  PASS
spares-tech                    seven-layer technology                                                  PASS
spares-equiv-final             2,265 of 2,265 points, 16,577 registers of the netlist, 21 s            PASS
spares-equiv-fma-final         4 of 4 units proved, mutant found                                       PASS
spares-equiv-registers-final   16,280 register bits and 59 spare data inputs proved, self-test with    FAIL
                               an inverted register gave no answer
spares-spare-figure            59 groups, reach 19.92 um, 8 groups near the triangle port register,   PASS
                               3 near the core registers
=============================  ======================================================================  ========

Scan shift and the reset run on the netlist failed at first with no netlist at all. The script that writes the
netlist of a DEF reads release 1.0's technology LEF (``build/flow/tech/tech7.lef``) unless ``TECH_LEF`` names
another, and a build folder that holds only the base has no such file. The base's targets now pass its own LEF.
Note that ``make compact-scan-shift`` has the same dependence and passes only where release 1.0's layout was
built first.

The register proof stopped at first on the spare flops, which have no register in the RTL. It now takes them as
inserted flip-flops (``EQUIV_INSERTED``): each spare flop's data input comes out as an output and is compared
with a constant 0 of the reference, in the same run as the design's registers. That run is proved (exit 0, 18,604
of 18,604 points, 35.5 s), and a copy with ``spare_cell_000_flop_0``'s data input tied high fails at that flop,
as it must. The self-test with ``u_evaluator.g_lane[0].u_lane.y_q[3]`` inverted, however, ends with exit 2 (no
answer) where release 3.0 gives exit 1 at frame 207, in two runs:

.. code-block:: text

   eqcheck_registers: inverted u_evaluator.g_lane[0].u_lane.y_q[3]: exit 2 (1 expected), found at None
   eqcheck_registers: tied high spare_cell_000_flop_0: exit 1 (1 expected), found at spare_cell_000_flop_0.D
   eqcheck_registers: result FAIL: 16280 of 16280 register bits proved

eqcheck's diagnosis of that run names the spare flops as candidate registers without a partner, and says that no
relation between the registers was found. The bad copy is still refused, since only exit 0 passes, but the check
no longer shows where the fault is. A second version gave each spare flop a partner register in the reference, on
``core_clk`` and loading 0, with both outputs compared like the design's registers. Its proof itself then ended
with exit 2, so it was dropped. The self-test is left failing rather than accepting exit 2, and this stays open.

A trial outside the make targets confirms the cause. In a copy of the self-test's netlist with each of the 59
spare flops replaced by a tie-low cell on its QN net, eqcheck finds the inverted register at frame 207, as on
release 3.0 (exit 1 at ``register_3963``). The spare flops' QN nets reach SI pins and, at the end of a chain, the
output buffer of a ``scan_out`` bit, which the job removes as a port. A fix along those lines must check that
structure before it puts the tie cells in, and was not made here.

Sign-off's ``rtl`` and ``equiv`` checks pass with the spare flops in the final netlist, because with ``scan_en``
held low nothing of the design reads them:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  rtl          7 of 7 items passed, 584 s
   PASS  power        4 of 4 items passed, 606 s
   PASS  ir           2 of 2 items passed, 735 s

The 484 points that ``rtl`` leaves to random runs are the FMA partial products, as in release 3.0, and the
register proof proves all 484.

Abstract comparison
-------------------

``make spares-abstract-compare`` passes against release 3.0's abstract with the outline held
(``--same-outline``). The feed points of the final DEF equal ``signoff/feed_points_compact.toml``, so the base's
sign-off reads that file and no feed point file of its own was made.

.. code-block:: text

   compare_abstract: 532 pins in both, 532 before and 532 after
   compare_abstract: east edge 259 pins, from vtx_out_data[0] to tri_out_data[23], order the same
   compare_abstract: north edge 104 pins, from ring_in_frame[0] to ring_rst_n, order the same
   compare_abstract: south edge 37 pins, from scan_in[0] to scan_out[16], order the same apart from 35 free pins
   compare_abstract: west edge 130 pins, from patch_in_data[0] to patch_in_data[127], order the same
   compare_abstract: LISTED pin positions: 36 of 532 pins have other shapes
   compare_abstract: LISTED pin positions: south edge: the 35 pins of scan_* stand in another order

The 36 pins are the 35 scan pins and ``ring_node_id[3]``, which stands at x = 183.132 um against 182.844 um in
3.0, 0.096 um from bit 2, still west of it. Obstructions and straps are equal. ``make spares-abstract-refusal``
saw all three bad copies refused (two bits swapped, a pin on another edge, the block 0.054 um wider).

Integration tables and trial
----------------------------

``make spares-reports`` wrote the tables of ``doc/integration_spares.rst`` and compared them with release
3.0's at 59be00c. The sign-off run above served the power table: 91.7 mW and 145.6 mA a rail at SS, static drop
2.55%. ``scan_en`` reaches its farthest SE pin in 431 ps (297 ps in 3.0).

The largest change is at the triangle port. Global placement put the 24 flops of ``u_output.tri_out_data`` at
(67.5, 23.2) um, about 140 um west of their pins on the east edge, where release 3.0 has them at (208.7, 118.6)
um. Their clock-to-output time at SS rose from 233.1 to 486.1 ps, and the setup margin of the triangle outputs
fell from +384.6 to +129.8 ps (+130.6 ps at FF). The base's build in the shared build folder, made with an earlier
``flow/settings/spares/place.tcl`` (before the density cap of the congestion work), has them at (205.8, 32.2) um.
The cap's box (60 45 126 86) is the likely cause, but no placement without it was run here. The spare groups
near the triangle port register follow the register, so they too stand in the south-west.

``make spares-trial`` passed: 3,187 of 3,187 pins reached, 21 of 21 straps joined, no router violation, and every
interface met at SS and FF (triangle outputs 627.3 ps setup and 241.3 ps hold at SS).

Timing at the registers of the change
-------------------------------------

``make spares-change-paths`` gives the slack at the D pins of the triangle port register and of the core
registers on the final database with its own parasitics, each corner in a session of its own:

=============================  ======  ================  ===============  ====================================
Group                          Corner  Worst setup (ps)  Worst hold (ps)  Pins
=============================  ======  ================  ===============  ====================================
``u_output.tri_out_data``      SS      +195.6            +91.8            24 (setup bit 23, hold bit 2)
``u_output.tri_out_data``      FF      +388.9            +37.4            24
``u_core_regs``                SS      +166.1            +75.7            249 (setup ``rdata[8]``, hold
                                                                          ``u_sync.stage2[2]``)
``u_core_regs``                FF      +646.1            +30.1            249
=============================  ======  ================  ===============  ====================================

Continuous integration
----------------------

In a fresh clone of 0d535de with an empty HOME, all 38 steps passed in 13 minutes 18 seconds. The base's
sequence passed its seven steps in 7 minutes 11 seconds, the early sign-off taking 5 min 21 s of it. The patched copy's two steps were left out, because
``make metal-eco-src`` and ``signoff/patch_evaluator_metal_eco.toml`` are not in the checkout yet.

Not run
-------

The whole sign-off of the base was not run, so its setup and hold slack, DRC, LVS and the other layout checks are
open. The spare report's refusal and the mask report were not run on this layout.
