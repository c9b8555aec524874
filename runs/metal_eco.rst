Metal-only change of release 3.1
================================

Release 3.1's change adds CONTROL bit 1, ``clockwise``, to the base's routed database with spare cells and M1 to
M4 and V1 to V3 alone (``make metal-eco``, specification, Spare cells).
This record gives how the mapping came to its present rules, the spares and nets it takes, the masks that
differ, and the slack of the touched paths. Figures are those of the base built at commit 60e9718 (final DEF
5cdfceee) and the change built from it at commit 8e0a659 (final DEF 5e320294), unless a row names another build.

Mapping and routing, run by run
-------------------------------

The first mapping (run 50, on the first base without the band's cap) put one AO22 on each bit's new-data net,
the clockwise register at the swap gates' centre and one inverter for the select. It routed its 65 nets in 7 s
with no violation, and the final stage gave the base's timing, but the select inverter drove sixteen inputs
with a 440 ps slew at SS (limit 320 ps). Two inverters, one for each half of the port register, removed that.

A layer-by-layer XOR of both GDS files then showed V4 (2 shapes) and M5 (1 shape) different. Every changed net
had been routed anew, and bit 17's data net ``_051634_`` reached its hold gate through an M5 hop. Three ways of
keeping that hop were tried:

.. list-table:: Keeping a changed net's M5 hop
   :header-rows: 1

   * - Trial
     - Result
   * - Keep the wires of nets that only gain pins, route the rest anew
     - net2946 kept its wires and the router added a branch, so extension works; the M5 hop was still moved,
       because the data net loses its hold-gate pin and was routed anew
   * - Hand the lost pin's branch, M5 hop included, to the pin's new net (cut at the branch's junction)
     - the detailed router, limited to M4, replaced the branch by M3 and M4 wires and dropped the hop
   * - Hold the hop as special wiring of its own net while the net is routed
     - the router routed round it and left the hop with no pin (extraction fault RCX-0571); the router does
       not count a regular net's special wiring as connected
   * - Keep the data net untouched: that bit's swap follows its hold gate, with clockwise AND the load enable
       as select, and its partner bit reads the hold gate's output
     - only M1 to M4 and V1 to V3 differ; taken

On the base of run 51 (the band's cap), five data nets (bits 12, 13, 17, 19 and 20) reach M5, the load enable's
gate had been cloned by the repair, and ``rdata[1]``'s read-term net reaches M5 too. The edit stage now takes the
load enable from every gate that the bits share, puts the read bit's OR after ``rdata[1]``'s D gate (so only the
short net from that gate to its flop loses a pin), and refuses any changed net that reaches above M4. Taking the
register at the swap gates' centre then gave setup -0.4 ps at SS on the path from the core reset through
``pause``'s write and hold terms, which had been stretched 80 um to the register. The register is now the spare
flop nearest the core registers, and its output reaches the swap gates 88 um away through two spare buffers and
then through spare inverters and buffers of at most five inputs each (350 to 440 ps of slew before).

Spares and nets
---------------

.. list-table:: Spares used (``build/metal_eco/reports/metal_eco_edits.txt``)
   :header-rows: 1

   * - Kind
     - Used
     - For
   * - AO22
     - 16
     - 14 slot exchanges, clockwise's next state, the OR of its read into ``rdata[1]``
   * - inverter
     - 11
     - the select (3 swap groups and 1 at the core registers), 5 select-and-load signals, 2 data polarities
   * - NAND2
     - 7
     - 5 select-and-load gates, the write enable and the read select
   * - buffer
     - 4
     - 2 repeaters and 2 drivers of the select's complement
   * - NOR2
     - 2
     - the write value and the read term
   * - flop
     - 1
     - ``clockwise`` (spare_cell_059_flop_0, renamed ``u_core_regs.clockwise$_DFFE_PP_``)

No NAND2 multiplexer was needed, since 16 AO22 stood within reach (9 groups within 40 um of the port register).
83 nets were routed: 40 new nets, 17 tie nets of the groups whose spares were taken, 15 nets of the base that lost
a pin and were routed anew, and 11 that only gained pins and kept their wires, which the router extended. The
scratch session held 68,643 nets as 1,576,452 special shapes, and the detailed router went from 22 violations
at its first pass to none (``build/metal_eco/logs/route.log``, 7 to 10 s).

Masks and frozen layers
-----------------------

``make metal-eco-masks`` (55 layers compared in 64 s)::

    M1    19/0   1647663   1647772    0.0244  yes
    M2    20/0   1073928   1074470    3.2323  yes
    V1    21/0   2335451   2335487    0.1056  yes
    V2    25/0    366812    367151    0.1902  yes
    M3    30/0    756839    757898   18.4034  yes
    V3    35/0    139899    140253    0.1771  yes
    M4    40/0    295691    296229    9.5662  yes
    masks that differ: M1 M2 V1 V2 M3 V3 M4
    mask_report: PASS

The first whole sign-off of the change (run 52) passed 28 checks and failed ``frozen`` on its clock tree alone
(``spare_cell_059_flop_0 (removed), u_core_regs.clockwise$_DFFE_PP_ (added)``): the spare flop is renamed after the
patched RTL's register, so that the proofs pair them. The base layers and the held layers V4 to M7 passed. The
frozen table lists the two names as its one exception, with that reason. Run 52 also failed ``record``, since
``runs/signoff.csv`` had no row for the configuration yet.

Sign-off
--------

Run 54, ``signoff run signoff/patch_evaluator_metal_eco.toml -j 8 --record`` on the change built at 8e0a659,
with the frozen table's exception (verdict lines, notes left out)::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS patch_evaluator_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures are one cell added and one removed (the renamed flop), none resized or moved, and 83 nets
rerouted. ``equiv`` compares the final netlist with the synthesis of the patched RTL (``make metal-eco-synth``),
and ``rtl`` with the patched RTL itself. ``make metal-eco-checks`` passed eleven of its twelve checks on the same layout.
Its scan shift had been given the change's folder as the first layout's build folder, which made
make run the first layout's stages there and overwrite the change's chain file (16 of 17 chains failed); with
that removed, ``make metal-eco-scan-shift`` passed alone on all 17 chains, 16,340 flops, the renamed register and the 59 other spare
flops among them. The register proof passed with 16,280 of 16,280 register bits of the patched RTL and both
self-tests, the spare flops taken as inserted flip-flops.

Slack of the touched paths
--------------------------

``make metal-eco-slack``, the worst slack of each group of end points on the base (edit stage, base's parasitics)
and on the change (its own parasitics), in ps:

.. list-table::
   :header-rows: 1

   * - End points
     - Setup SS before / after
     - Hold FF before / after
   * - ``tri_out_data[20:7]``
     - +318.6 / +40.1
     - +30.4 / +35.0
   * - ``tri_out_data``, other bits
     - +301.7 / +290.4
     - +23.4 / +27.2
   * - ``pause``
     - +341.3 / +300.7
     - +62.2 / +62.1
   * - ``rdata[1]``
     - +483.9 / +430.2
     - +45.4 / +69.5
   * - ``clockwise``
     - (none) / +289.7
     - (none) / +74.7

The change's worst setup path is now ``tri_out_ready`` through the load enable, bit 17's hold gate and bit 10's
swap into ``tri_out_data[10]``: a bit that keeps its data net lends its hold gate's output to its partner, which
adds that gate and a swap to the port's path. The integration notes give ``tri_out_ready``'s margin as +242.3 ps
on the base and +50.0 ps on the change, where the plan budgeted about 100 ps. It is positive, and the whole
block's setup slack is +40.1 ps at SS against the base's +40.4 ps. Hold at FF is +6.1 ps on both.

Not checked or open
-------------------

- The exception in the frozen table names the spare that this base's query took; a rebuilt base must have it
  checked again, and the sign-off's ``frozen`` check does so.
- ``tri_out_ready`` keeps +50.0 ps at SS, below the plan's budget of about 100 ps used of its margin.
