Integration notes, release 3.1
==============================

Release 3.1 is the patch evaluator on release 3.0's compact outline, handed over as two layouts. The base is
release 3.0's design laid out again with groups of spare cells spread over the rows, and its masks are the base
layers of the tape-out. The metal-only revision is the base with CONTROL bit 1 (``clockwise``) wired onto
those spare cells, and it changes only M1 to M4 and the vias between them. Both layouts keep release 3.0's
outline, ports, pin edges, supply straps, clocks and constraint files, and the order of the pins along each edge
but for the scan pins.

This page is written for the metal-only revision, whose views ``make metal-eco-handoff`` writes into
``build/handoff_metal_eco/``. A top level built for the base takes the revision in its place without a change to
its floorplan, power grid or routing. The technology set-up, the rules for the straps and the blockages, the use
of the Liberty models, the test and the resets are as the integration notes of the compact outline describe them.

The winding control
-------------------

With CONTROL bit 1 set, the triangle port lists every triangle clockwise in (u, v): the second and third vertex
slots of each triangle word are exchanged, and the first slot and the flags are kept. The bit is cleared by the
core reset, so the revision starts in release 3.0's order. The base has no bit 1 and reads it as 0. The interface
specification gives the register and the triangle word, and the specification (Release 3.1: the winding control)
states which triangles take a write made while triangles flow.

What the top level does
-----------------------

Nothing changes at the ports, so your netlist around the block, your floorplan, your power grid and your routing
stay as they are for the base. To move from the base to the revision:

- take the revision's Liberty models, netlist, SPEF and GDS in place of the base's, and rerun your timing and
  your GDS merge with them,
- keep the abstract, the SDC files and the technology files, which the revision shares with the base (see
  `Hand-off views`_),
- let software set CONTROL bit 1 where it needs clockwise triangles.

Software written for release 3.0 must write bit 1 as 0, or read CONTROL and write it back with bit 1 kept,
because a 1 written there on 3.0 had no effect and now changes the order of the triangles.

Hand-off views
--------------

``make metal-eco-handoff`` rebuilds every view of the revision from the checkout. It writes the same files as the
hand-off of release 3.0 and runs the same checks: no shape above M7 in the copied GDS, the pins, straps and
blockages of the abstract against the netlist's ports, and a manifest of every file with its SHA-256 and the
commit. The first layout's hand-off scripts write the views from the revision's final database, and each Liberty
model is written in a session of its own corner from the functional SDC without its ``set_driving_cell`` lines.
Check a copy of the folder before you use it:

.. code-block:: sh

   python3 scripts/handoff_manifest.py build/handoff_metal_eco --check

.. table:: Views against the base

   ================================  ================================================================================
   View                              Against the base
   ================================  ================================================================================
   Technology (``tech/``)            the same files
   LEF abstract                      the same pins, obstructions, outline and feed points
                                     (``make metal-eco-abstract-compare``), though the file may list
                                     the pins in another order
   SDC, functional and scan shift    the same constraint files and port budgets
   Liberty, SS and FF                new, timed on the revision's layout at 1.111 ns
   Netlist and SPEF                  new, with the winding control's cells and nets
   GDS                               new in M1 to M4 and V1 to V3 alone (see `Masks`_)
   ================================  ================================================================================

``make metal-eco-abstract-compare`` runs ``scripts/compare_abstract.py`` twice on the revision's abstract. Against
the base's (``make spares-handoff``) every pin shape, obstruction and outline statement must be the same, and so
must the feed points that ``scripts/feed_points.py`` reads from both final DEFs. Against release 3.0's
(``make compact-handoff``) the port names, directions, layers, edges, the order along each edge and the outline
must be the same, and the feed points are compared with those of 3.0's sign-off configuration. The scan pins are
left out of that order, because each stands below the first or last register of its chain in each layout.
``make metal-eco-abstract-refusal`` checks that both comparisons refuse an abstract with two bits of a bus
swapped, one with a pin moved to another edge and one with a wider outline.

Masks
-----

Only the masks of M1 to M4 and V1 to V3 may differ between the base and the revision, so the revision is made
from the base's masks and seven new ones. ``make metal-eco-masks`` compares the two GDS files layer by layer and
fails on any other layer that differs.

.. generated masks begin

The table is generated by ``scripts/mask_table.py`` (``make metal-eco-reports``) from the comparison that ``make
metal-eco-masks`` writes, layer by layer by XOR, of ``build/metal_eco/final/patch_evaluator.gds`` against
``build/spares/final/patch_evaluator.gds``, both of commit 3e20f34. The change uses 41 spare cells (16 AO22, 4 BUF,
1 FLOP, 11 INV, 7 NAND2, 2 NOR2) and wires 83 nets anew or further. Of the 55 layers compared, 7 differ. The other
31 layers that hold shapes are the same in both files: well, well.pin, fin, P_SUB.pin, GATE, GCut, Active, Nselect,
Pselect, LIG, LISD, V0, M1.PIN, M2.PIN, M4.LABEL, M4.PIN, V4, M5, M5.LABEL, M5.PIN, V5, M6, V6, M7, M7.LABEL,
M7.PIN, SDT, SLVT, LVT, BOUNDARY, DIEAREA.

.. list-table:: Masks that differ from the base
   :header-rows: 1

   * - Mask
     - GDS layer
     - Base shapes
     - Change shapes
     - XOR area (um2)
   * - M1
     - 19/0
     - 1,647,663
     - 1,647,772
     - 0.024
   * - M2
     - 20/0
     - 1,073,928
     - 1,074,470
     - 3.232
   * - V1
     - 21/0
     - 2,335,451
     - 2,335,487
     - 0.106
   * - V2
     - 25/0
     - 366,812
     - 367,151
     - 0.190
   * - M3
     - 30/0
     - 756,839
     - 757,898
     - 18.403
   * - V3
     - 35/0
     - 139,899
     - 140,253
     - 0.177
   * - M4
     - 40/0
     - 295,691
     - 296,229
     - 9.566

.. generated masks end

The layout of the revision is pictured in ``doc/layout_3_1.png``. The picture ``runs/metal_eco_cells.png`` (and
its close-up ``runs/metal_eco_cells_zoom.png``) marks the spare cells that the revision uses and the wires of the
nets that it changes, over the base's units (``make metal-eco-pictures``).

Clock arrivals
--------------

The revision keeps the base's clock tree. The clockwise register is a spare flop that was already clocked, so
the count of registers is the base's. Balance your clock tree to the figures below.

.. generated clock arrivals begin

The table is generated by ``scripts/clock_arrivals.py`` (``make metal-eco-reports``) from the final database of
commit 3e20f34 and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure
is the late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the
block. The BUFx4 that the sign-off set-up puts on the clock pin adds 27 ps at SS and 10 ps at FF to every arrival,
which the top level's own tree replaces. The budget reference is the mean of the registers' arrivals midway between
early and late, which the port budgets of the interface specification count from.

.. list-table:: Clock arrivals from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Sinks
     - Count
     - Earliest
     - Mean
     - Latest
     - Skew
     - Budget reference
   * - core_clk
     - func
     - SS
     - registers
     - 16172
     - 224.2
     - 238.8
     - 261.6
     - 37.5
     - 219.4
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 192.8
     - 213.8
     - 229.4
     - 36.5
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 58.4
     - 59.6
     - 61.1
     - 2.7
     - 55.1
   * - core_clk
     - func
     - FF
     - registers
     - 16172
     - 130.0
     - 142.0
     - 152.6
     - 22.6
     - 131.3
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 118.0
     - 132.9
     - 143.7
     - 25.7
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 35.4
     - 36.4
     - 37.7
     - 2.3
     - 33.8
   * - core_clk
     - shift
     - SS
     - registers
     - 16172
     - 224.2
     - 238.8
     - 261.6
     - 37.5
     - 219.4
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 192.8
     - 213.8
     - 229.4
     - 36.5
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 58.4
     - 59.6
     - 61.1
     - 2.7
     - 55.1
   * - core_clk
     - shift
     - FF
     - registers
     - 16172
     - 130.0
     - 142.0
     - 152.6
     - 22.6
     - 131.3
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 118.0
     - 132.9
     - 143.7
     - 25.7
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 35.4
     - 36.4
     - 37.7
     - 2.3
     - 33.8

.. generated clock arrivals end

Port timing
-----------

The columns are those of the port timing table of the compact outline. "Latest" and "Earliest" are counted from
the budget reference of the clock arrival table. The setup margin is what is left when the outside takes its whole
budget, and the hold margin is what is left when the outside changes a signal right at the clock.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make metal-eco-reports``) from the hand-off Liberty models
of the final database of commit 3e20f34, and compared with the block's own timing of the same database with the
flow's extracted parasitics, one corner to a layout tool session. Rerun it whenever the hand-off views change.

.. list-table:: Port timing (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Corner
     - Budget
     - Latest
     - Earliest
     - Setup margin
     - Hold margin
     - Model minus block, setup
     - Model minus block, hold
     - Sign-off setup
     - Sign-off hold
   * - patch input valid and data
     - input
     - SS
     - 500
     - 695.9
     - -63.4
     - +176.6
     - +44.0
     - +0.0
     - +0.0
     - +166.3
     - +45.0
   * - patch_in_ready
     - output
     - SS
     - 500
     - 257.9
     - 184.8
     - +304.8
     - +161.5
     - +0.3
     - -0.0
     - +304.2
     - +160.5
   * - vertex valid and data
     - output
     - SS
     - 555
     - 299.2
     - 106.1
     - +208.6
     - +82.8
     - +0.6
     - -0.1
     - +217.3
     - +81.9
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 744.4
     - -54.0
     - +170.0
     - +34.7
     - +0.0
     - +0.0
     - +159.1
     - +35.2
   * - triangle valid and data
     - output
     - SS
     - 445
     - 403.1
     - 184.4
     - +214.7
     - +161.1
     - +0.6
     - -0.2
     - +223.3
     - +169.3
   * - tri_out_ready
     - input
     - SS
     - 445
     - 514.4
     - -59.4
     - +50.0
     - +40.1
     - +0.0
     - +0.0
     - +40.3
     - +39.7
   * - ring inputs
     - input
     - SS
     - 4000
     - 9152.9
     - -43.6
     - +5148.4
     - +39.2
     - -0.2
     - -0.0
     - +5138.3
     - +41.8
   * - ring outputs
     - output
     - SS
     - 4000
     - 217.8
     - 127.9
     - +5747.3
     - +118.1
     - +0.2
     - -0.1
     - +5747.5
     - +118.1
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 899.9
     - -58.9
     - +380.6
     - +39.6
     - +0.0
     - +0.0
     - +369.2
     - +40.7
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9852.3
     - -41.0
     - +9347.8
     - +36.5
     - -0.0
     - -0.0
     - +9337.8
     - +39.2
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 209.0
     - 96.9
     - +361.1
     - +73.7
     - +0.5
     - -0.1
     - +353.2
     - +72.8
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 295.3
     - 247.7
     - +9169.9
     - +237.9
     - +0.2
     - -0.1
     - +9170.0
     - +237.9
   * - scan_en
     - input
     - SS
     - 500
     - not timed
     -  
     -  
     -  
     -  
     -  
     -  
     -  
   * - core_rst_n
     - reset
     - SS
     - 1111 bound
     - 1228.5
     -  
     -  
     -  
     - +170.5
     -  
     - +1051.2
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9965.1
     -  
     -  
     -  
     - +8906.0
     -  
     - +1052.1
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 893.7
     - -17.6
     - +382.5
     - +6.4
     - -0.0
     - -0.0
     - +379.6
     - +8.6
   * - patch_in_ready
     - output
     - FF
     - 500
     - 123.5
     - 87.4
     - +445.8
     - +70.6
     - +0.2
     - -0.0
     - +452.6
     - +77.2
   * - vertex valid and data
     - output
     - FF
     - 555
     - 137.7
     - 48.4
     - +376.6
     - +31.7
     - +0.3
     - -0.0
     - +377.7
     - +32.5
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 904.9
     - -18.9
     - +338.7
     - +7.7
     - -0.0
     - -0.0
     - +335.5
     - +9.4
   * - triangle valid and data
     - output
     - FF
     - 445
     - 186.3
     - 89.4
     - +438.0
     - +72.7
     - +0.4
     - -0.1
     - +439.1
     - +73.5
   * - tri_out_ready
     - input
     - FF
     - 445
     - 810.8
     - -25.5
     - +354.6
     - +14.3
     - +0.0
     - -0.0
     - +351.9
     - +15.6
   * - ring inputs
     - input
     - FF
     - 4000
     - 9560.7
     - -14.0
     - +5558.1
     - +11.4
     - -0.1
     - -0.0
     - +5553.8
     - +12.6
   * - ring outputs
     - output
     - FF
     - 4000
     - 99.1
     - 60.1
     - +5866.9
     - +51.2
     - +0.1
     - -0.0
     - +5867.1
     - +51.2
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 995.4
     - -18.6
     - +484.2
     - +7.4
     - -0.0
     - -0.0
     - +480.8
     - +9.4
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9910.2
     - -19.8
     - +9407.6
     - +17.2
     - +0.0
     - +0.0
     - +9403.4
     - +18.5
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 105.2
     - 46.6
     - +464.1
     - +34.1
     - +0.4
     - -0.1
     - +465.3
     - +30.8
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 144.7
     - 120.7
     - +9321.4
     - +111.7
     - +0.1
     - -0.0
     - +9321.5
     - +111.7
   * - scan_en
     - input
     - FF
     - 500
     - not timed
     -  
     -  
     -  
     -  
     -  
     -  
     -  
   * - core_rst_n
     - reset
     - FF
     - 1111 bound
     - 1174.5
     -  
     -  
     -  
     - +91.3
     -  
     - +1080.4
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9970.8
     -  
     -  
     -  
     - +8886.8
     -  
     - +1081.0
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +170.5 ps
- SS, ring_rst_n, setup: +8906.0 ps
- FF, core_rst_n, setup: +91.3 ps
- FF, ring_rst_n, setup: +8886.8 ps

Every other group agrees with the block's own timing within 0.6 ps.

No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register.

.. generated port timing end

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make metal-eco-reports``), on the final
database of commit 3e20f34 with the flow's extracted SS parasitics, in functional mode with the case analysis on
``scan_en`` removed. Each delay counts from the input of the BUFx4 that drives the pin in the sign-off set-up, so
it includes that buffer's few ps.

.. list-table:: Delay from the scan_en pin at SS (ps)
   :header-rows: 1

   * - Loads
     - Count
     - Shortest
     - Longest
     - Farthest pin
   * - scan register SE pins
     - 16340
     - 102
     - 357
     - ``u_core_regs.clockwise$_DFFE_PP_/SE``
   * - clock gate SE pins
     - 238
     - 109
     - 254
     - ``u_evaluator.g_lane[2].u_lane.u_rf.g_entry[1].u_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 97 ps to spare and hold with 37 ps. You can therefore switch ``scan_en`` like any other core
input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10 ns
shift clock one cycle is ample.

.. generated scan enable end

Pins
----

The pins are those of the base, and the table below is generated from the revision's final DEF by
``scripts/pin_table.py``.

.. include:: pin_table_3_1.rst

Top-level trial
---------------

``make metal-eco-trial`` builds the trial top of release 1.1 from ``build/handoff_metal_eco/`` alone, with the
top's ``core_clk`` at 900 MHz (``trial/trial_top.sdc``), into ``build/trial_metal_eco/``. It checks that every pin
is reached, every strap joined and every interface met at SS and FF, and it runs outside continuous integration.

Changes from the base
---------------------

``make metal-eco-reports`` also writes the same tables for the base into a copy of these notes in the build folder,
and compares them with the tables above. The clock tree, the register count and the pins are the base's, and the
budget references barely move. The gates of the change sit on the paths into the triangle port register, so the
margins of the triangle port move most. ``tri_out_ready`` loses the most setup margin. It drives the register's
load enable, and where a bit takes its swap after its hold gate, its partner bit now reads that hold gate's output
through an exchange gate, two gates more than before. Take the revision's Liberty models for the triangle port's
timing, not the base's. The comparison of the base with release 3.0 is given in the base's own integration notes.

.. generated release comparison begin

The comparison is generated by ``scripts/release_compare.py`` (``make metal-eco-reports``) from the generated
tables of these notes and those of the notes of release 3.1 base. Each figure is the 3.1 revision figure less the
3.1 base figure. The clock arrivals of the shift mode changed exactly as those shown. The sign-off slacks of every
port group moved with its margins, within 16.7 ps. Every one of the 530 pins of the pin table stands where it stood
in 3.1 base.

.. list-table:: Clock arrivals, change in ps
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Count
     - Earliest
     - Mean
     - Latest
     - Skew
     - Budget reference
   * - core_clk
     - registers
     - SS
     - +0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.1
   * - core_clk
     - macro clock pins
     - SS
     - +0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     -  
   * - ring_clk
     - registers
     - SS
     - +0
     - +0.0
     - +0.0
     - +0.2
     - +0.2
     - +0.0
   * - core_clk
     - registers
     - FF
     - +0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - core_clk
     - macro clock pins
     - FF
     - +0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     -  
   * - ring_clk
     - registers
     - FF
     - +0
     - +0.0
     - +0.0
     - +0.1
     - +0.1
     - +0.0

.. list-table:: Port timing, change of the margins in ps
   :header-rows: 1

   * - Ports
     - Setup margin SS
     - Hold margin SS
     - Setup margin FF
     - Hold margin FF
   * - patch input valid and data
     - +1.0
     - +1.0
     - +0.0
     - +0.0
   * - patch_in_ready
     - +1.0
     - +1.0
     - +0.0
     - -0.1
   * - vertex valid and data
     - -8.9
     - +2.1
     - -0.3
     - +0.6
   * - vtx_out_ready
     - +0.2
     - +0.8
     - -0.4
     - -0.3
   * - triangle valid and data
     - -11.3
     - -7.3
     - -1.3
     - +0.4
   * - tri_out_ready
     - -192.3
     - +0.9
     - -62.6
     - +0.0
   * - ring inputs
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ring outputs
     - -6.1
     - +0.0
     - -3.3
     - +0.0
   * - scan_in, chains 0 to 15
     - +1.2
     - +1.1
     - +0.0
     - +0.0
   * - scan_in, chain 16
     - +0.0
     - +0.1
     - +0.0
     - +0.0
   * - scan_out, chains 0 to 15
     - +8.4
     - +1.0
     - +0.0
     - -0.1
   * - scan_out, chain 16
     - -1.5
     - +1.2
     - -0.8
     - +0.7
   * - scan_en
     -  
     -  
     -  
     -  
   * - core_rst_n
     -  
     -  
     -  
     -  
   * - ring_rst_n
     -  
     -  
     -  
     -  

.. list-table:: Scan enable delay, change in ps
   :header-rows: 1

   * - Loads
     - Count
     - Shortest
     - Longest
   * - scan register SE pins
     - +0
     - +0
     - +0
   * - clock gate SE pins
     - +0
     - +0
     - +0

.. generated release comparison end
