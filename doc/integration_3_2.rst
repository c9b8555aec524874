Integration notes, release 3.2
==============================

The patch evaluator is placed twelve times on the chip, once in each geometry engine, as a hard block on the
seven-layer ASAP7 stack. Release 3.2 is the block on the compact outline, 214.380 x 133.380 um, with ``core_clk``
at 1.111 ns (900 MHz). It has the function of release 1.2 and, in addition, CONTROL bit 1 (``clockwise``), and it
carries spare cell groups for a revision of the metal layers alone. The ports and their protocols are in the
interface specification.

What is the same on both outlines is given in the integration notes of release 1.2: the technology set-up, the
Liberty models and how to read them, the SDC files, netlist, SPEF, GDS and manifest (Hand-off views), the clocks
(Clocks), the test (Test) and the resets (Resets). The pin positions and the feed points of the compact outline
are in the specification (The compact outline: Pins, and Power grid and feed points). This page gives the rest:
the abstract of release 3.2, the tables of its layout, its spare cells and scan chains, and what changed from
release 3.1.

Function
--------

The block lists every triangle counter-clockwise in (u, v) while CONTROL bit 1 (``clockwise``) is 0, its value
after a core reset, and clockwise while it is 1. The interface specification (Registers) gives the bit and the
triangle word, and the specification (The winding control) gives when a write takes effect. The walk, the
vertices, the triangle order, the throughput and the latency are those of release 1.2.

Vertex n + 128 is presented only after every triangle that refers to vertex n has been accepted, and a core
reset holds ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` low from the edge that the interface
specification (Resets) gives. Both hold in release 1.2 too; `Changes from release 3.1`_ says how release 3.1
differed.

Hand-off views
--------------

``make respin-handoff`` rebuilds every view of release 3.2 from the checkout into ``build/handoff_respin/``. The
files, their names and their use are those that the integration notes of release 1.2 list (Hand-off views). The
target checks that the copied GDS has no shape above M7 and checks the pins, straps and blockages of the abstract
against the rules of `LEF abstract`_ and the netlist's ports. It writes a manifest of every file with its SHA-256
and the commit. Check a copy of the folder before you use it:

.. code-block:: sh

   python3 scripts/handoff_manifest.py build/handoff_respin --check

The check fails on a changed, missing or unlisted file.

LEF abstract
------------

The block is 214.380 x 133.380 um. Its signal pins are on M4 on the west edge (patch input) and the east edge
(vertex and triangle ports), and on M5 on the south edge (``core_clk``, ``core_rst_n`` and scan) and the north
edge (``ring_clk``, ``ring_rst_n``, ``ring_node_id`` and the ring ports). Place the block on a grid of 1.728 um in
x and 8.64 um in y from your die's origin, which holds whole sites, rows and tracks of every layer, so that its
pins stay on your tracks.

M1 to M6 are blocked over the whole block. On M7 the block's supply pins are its straps, 0.544 um wide and
running from y = 2.151 to 131.229 um. Their centres are at x = 7.16 + 20k um for VDD (k = 0 to 10) and
17.16 + 20k um for VSS (k = 0 to 9). M7 is blocked everywhere else but for a channel over each strap, 72 nm wider
on each side, which is the spacing that a wire of the strap's width needs. Lay your M7 straps of the same width
over the block's, on the same 20 um pitch, and carry them across the block. The grid generator stops straps at a
block's edge: carry them as special wires. No strap of that pattern falls on the block's edges. The nearest ones
outside the block are VSS straps 2.84 um west of its west edge (x = -2.84 um in block coordinates) and 2.78 um
east of its east edge (x = 217.16 um).

Pins
----

Every bus keeps the edge, layer and bit order of the specification (Floorplan, table Pin edges) and the 0.288 um
pitch, with its valid and ready pins between the lower and the upper half of its data bits. The specification
(The compact outline: Pins) gives where each group stands along its edge. The 35 scan pins (``scan_en``,
``scan_in`` and ``scan_out``) stand below the first or last register of their chains, where this layout's chains
put them. The table below gives the centre of every pin along its edge, from the south end of the west and east
edges and from the west end of the north and south edges. It is generated from the final DEF by
``scripts/pin_table.py``, and its header names the build.

.. include:: pin_table_3_2.rst

Power
-----

The top level feeds each rail at its M7 straps every 20 um in y from y = 10 um: 11 VDD straps at seven points
each and 10 VSS straps at seven points each, 77 VDD and 70 VSS feed points, as the specification gives them (The
compact outline: Power grid and feed points). Sign-off reads them from ``signoff/feed_points_compact.toml``, and
``make respin-feed-points-check`` fails when the feed points of the final DEF differ from that file. The block's
static drop is budgeted at 3% of the supply from those feed points. The top level's drop to the feed points is
its own budget.

Constraints
-----------

The constraint files are those of release 1.2, byte for byte (``constraints/patch_evaluator_func.sdc`` and
``constraints/patch_evaluator_shift.sdc``). The hand-off SDC files give the same budgets and bounds and refer to
the register nearest this layout's mean clock arrival.

Clock arrivals
--------------

Balance your clock tree to the block's insertion delay, as the integration notes of release 1.2 give it
(Clocks), with the figures below. They are those of release 3.2's own clock tree, which also drives the 60 spare
flops.

.. generated clock arrivals begin

The table is generated by ``scripts/clock_arrivals.py`` (``make respin-reports``) from the final database of commit
84fe7de and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure is the
late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the block. The
BUFx4 that the sign-off set-up puts on the clock pin adds 22 ps at SS and 9 ps at FF to every arrival, which the
top level's own tree replaces. The budget reference is the mean of the registers' arrivals midway between early and
late, which the port budgets of the interface specification count from.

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
     - 16173
     - 210.3
     - 224.5
     - 246.6
     - 36.3
     - 205.5
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 182.7
     - 200.3
     - 215.1
     - 32.3
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 57.6
     - 58.7
     - 59.9
     - 2.2
     - 54.2
   * - core_clk
     - func
     - FF
     - registers
     - 16173
     - 118.8
     - 132.2
     - 146.6
     - 27.8
     - 121.8
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 106.3
     - 123.7
     - 136.8
     - 30.4
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 34.6
     - 35.6
     - 36.7
     - 2.1
     - 33.1
   * - core_clk
     - shift
     - SS
     - registers
     - 16173
     - 210.3
     - 224.5
     - 246.6
     - 36.3
     - 205.5
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 182.7
     - 200.3
     - 215.1
     - 32.3
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 57.6
     - 58.7
     - 59.9
     - 2.2
     - 54.2
   * - core_clk
     - shift
     - FF
     - registers
     - 16173
     - 118.8
     - 132.2
     - 146.6
     - 27.8
     - 121.8
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 106.3
     - 123.7
     - 136.8
     - 30.4
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 34.6
     - 35.6
     - 36.7
     - 2.1
     - 33.1

.. generated clock arrivals end

Port timing
-----------

Each row gives the timing that the hand-off models promise at a group of ports, counted from the budget reference
of the clock arrival table. For an input, "Latest" is the latest arrival at the pin that still meets setup, and
"Earliest" the earliest change that still meets hold. For an output, they are the latest and the earliest change
after the clock. The setup margin is what is left when the outside takes its whole budget from the interface
specification, and the hold margin is what is left when the outside changes a signal right at the clock. "Model
minus block" is the difference between the model's figure and the block's own timing of the same extracted layout
for the worst port of the group, and the sign-off columns are the block's slacks as sign-off sees them, with the
BUFx4 driver that the sign-off set-up puts on every input. The integration notes of release 1.2 (Port timing) give
the conditions under which the models are read.

No output has a path from an input. ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` are their port
registers gated by the core's synchronized reset, which comes from the second register of its synchronizer, so
their worst setup paths start at that register. At sign-off ``tri_out_valid`` has +68.3 ps at SS,
``vtx_out_valid`` +106.0 ps and ``patch_in_ready`` +238.1 ps.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make respin-reports``) from the hand-off Liberty models of
the final database of commit 84fe7de, and compared with the block's own timing of the same database with the flow's
extracted parasitics, one corner to a layout tool session. Rerun it whenever the hand-off views change.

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
     - 697.4
     - -68.2
     - +177.7
     - +48.5
     - +0.0
     - -0.0
     - +167.1
     - +50.5
   * - patch_in_ready
     - output
     - SS
     - 500
     - 330.8
     - 201.3
     - +231.0
     - +177.1
     - +0.5
     - -0.0
     - +238.1
     - +176.8
   * - vertex valid and data
     - output
     - SS
     - 555
     - 408.4
     - 108.3
     - +98.4
     - +91.3
     - +1.0
     - -0.3
     - +106.0
     - +83.7
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 653.8
     - -64.5
     - +79.2
     - +44.9
     - +0.0
     - +0.0
     - +68.3
     - +46.8
   * - triangle valid and data
     - output
     - SS
     - 445
     - 556.0
     - 114.7
     - +60.7
     - +97.6
     - +0.8
     - -0.0
     - +68.3
     - +90.1
   * - tri_out_ready
     - input
     - SS
     - 445
     - 639.3
     - -70.5
     - +174.7
     - +50.9
     - +0.0
     - -0.0
     - +163.8
     - +52.9
   * - ring inputs
     - input
     - SS
     - 4000
     - 9099.4
     - -38.1
     - +5094.9
     - +33.6
     - -0.2
     - -0.0
     - +5084.8
     - +36.6
   * - ring outputs
     - output
     - SS
     - 4000
     - 201.4
     - 131.0
     - +5763.5
     - +121.0
     - +0.2
     - -0.1
     - +5763.6
     - +121.1
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 889.5
     - -67.5
     - +369.8
     - +47.8
     - +0.0
     - -0.0
     - +359.2
     - +49.7
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9843.7
     - -45.8
     - +9339.2
     - +41.3
     - -0.0
     - +0.0
     - +9329.5
     - +44.3
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 201.9
     - 113.3
     - +359.9
     - +89.0
     - +0.4
     - -0.2
     - +359.9
     - +88.9
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 301.3
     - 249.8
     - +9163.7
     - +239.7
     - +0.2
     - -0.1
     - +9163.8
     - +239.8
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
     - 1209.6
     -  
     -  
     -  
     - +149.2
     -  
     - +1053.7
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9966.0
     -  
     -  
     -  
     - +8906.0
     -  
     - +1053.0
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 890.2
     - -21.6
     - +379.8
     - +11.2
     - -0.0
     - -0.0
     - +375.4
     - +12.3
   * - patch_in_ready
     - output
     - FF
     - 500
     - 186.7
     - 95.7
     - +383.0
     - +79.4
     - +0.5
     - -0.1
     - +383.3
     - +79.3
   * - vertex valid and data
     - output
     - FF
     - 555
     - 200.7
     - 52.1
     - +314.0
     - +40.4
     - +0.4
     - -0.1
     - +314.2
     - +40.2
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 862.0
     - -19.9
     - +296.7
     - +9.5
     - -0.0
     - +0.0
     - +292.0
     - +10.5
   * - triangle valid and data
     - output
     - FF
     - 445
     - 280.7
     - 57.7
     - +344.0
     - +46.0
     - +0.4
     - -0.1
     - +344.2
     - +45.8
   * - tri_out_ready
     - input
     - FF
     - 445
     - 860.1
     - -20.1
     - +404.7
     - +9.8
     - +0.0
     - +0.0
     - +400.2
     - +10.8
   * - ring inputs
     - input
     - FF
     - 4000
     - 9539.4
     - -10.3
     - +5536.9
     - +7.8
     - -0.1
     - -0.0
     - +5532.6
     - +9.2
   * - ring outputs
     - output
     - FF
     - 4000
     - 92.5
     - 62.1
     - +5873.5
     - +53.0
     - +0.1
     - -0.0
     - +5873.6
     - +53.0
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 990.5
     - -22.6
     - +480.2
     - +12.3
     - -0.0
     - -0.0
     - +475.7
     - +13.2
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9909.1
     - -19.9
     - +9406.6
     - +17.4
     - +0.0
     - +0.0
     - +9402.5
     - +18.7
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 99.3
     - 50.9
     - +470.4
     - +34.7
     - +0.3
     - -0.1
     - +470.4
     - +34.6
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 139.1
     - 117.3
     - +9326.8
     - +108.2
     - +0.1
     - -0.0
     - +9326.9
     - +108.2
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
     - 1158.5
     -  
     -  
     -  
     - +74.3
     -  
     - +1081.3
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9971.1
     -  
     -  
     -  
     - +8886.8
     -  
     - +1081.4
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +149.2 ps
- SS, ring_rst_n, setup: +8906.0 ps
- FF, core_rst_n, setup: +74.3 ps
- FF, ring_rst_n, setup: +8886.8 ps

Every other group agrees with the block's own timing within 1.0 ps.

No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register.

.. generated port timing end

Test
----

Scan shift, the clocks of the chains and the use of ``scan_en`` are as the integration notes of release 1.2 give
them (Test). In release 3.2 the 60 spare flops are stitched into the 17 chains with the design's registers, so
the chains are this layout's own. Take the chain list from ``build/respin/scan_chains.tsv`` of the same build.

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make respin-reports``), on the final database
of commit 84fe7de with the flow's extracted SS parasitics, in functional mode with the case analysis on ``scan_en``
removed. Each delay counts from the input of the BUFx4 that drives the pin in the sign-off set-up, so it includes
that buffer's few ps.

.. list-table:: Delay from the scan_en pin at SS (ps)
   :header-rows: 1

   * - Loads
     - Count
     - Shortest
     - Longest
     - Farthest pin
   * - scan register SE pins
     - 16341
     - 91
     - 384
     - ``u_input.u_slots.queue_read_ptr[4]$_DFFE_PP_/SE``
   * - clock gate SE pins
     - 238
     - 59
     - 306
     - ``u_evaluator.u_sequencer.u_drain_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 58 ps to spare and hold with 27 ps. You can therefore switch ``scan_en`` like any other core
input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10 ns
shift clock one cycle is ample.

.. generated scan enable end

Spare cells
-----------

Release 3.2 has 60 spare groups of 13 cells, placed so that every point of every row lies within 20 um of a group,
with more groups near the triangle port register and the core registers. The specification (Spare cells) gives
the cells of a group and how the groups are placed. Every spare gate is ``dont_touch``, with its inputs tied to its
group's tie cells and its output left open, and every spare flop is clocked by the core tree and chained like any
register, with its data input tied low. You need not do anything about the spares at the top level.

Power for the top level
-----------------------

Size the chip's supply network from the figures below. They come from the sign-off's power and static drop
checks on release 3.2's final layout, fed at the points of `Power`_.

.. generated top power begin

The table is generated by ``scripts/top_power.py`` (``make respin-reports``) from the sign-off run on the final
layout of commit 84fe7de: its power check, which runs the testbench's sustained workload on the final netlist and
reads the activity with the extracted parasitics, and its static drop check, which feeds each rail at the M7 points
of the power section above. Sign-off's power settings name the SS corner (0.63 V), so the figures are at SS as they
stand. Each rail's current is the total power over the supply. The current of a feed point is the sum of the drop
check's segment currents that leave its pin, and the feed points of each rail add up to the rail's current within
1%.

.. list-table:: Power and supply current at SS, sustained workload
   :header-rows: 1

   * - Figure
     - One instance
     - 12 instances
   * - Total power (mW)
     - 91.6
     - 1099
   * - SRAM macros, estimate (mW)
     - 78.6
     - 943
   * - of which their Liberty views (mW)
     - 45.4
     - 545
   * - of which the specified macro power (mW)
     - 33.2
     - 398
   * - Standard cells and wires (mW)
     - 13.0
     - 156
   * - Leakage, included above (mW)
     - 2.13
     - 25.6
   * - VDD current at 0.63 V (mA)
     - 145.4
     - 1744
   * - VSS current (mA)
     - 145.4
     - 1744
   * - VDD feed points
     - 77
     - 924
   * - Largest current through one VDD feed point (mA)
     - 5.83
     - 5.83 at each instance
   * - VSS feed points
     - 70
     - 840
   * - Largest current through one VSS feed point (mA)
     - 7.33
     - 7.33 at each instance

The SRAM share is an estimate. The kit's SRAM views are placeholders, whose power tables give 45.4 mW at the
workload's activity, and sign-off adds to them the power that the specification gives each macro (3.0 mW for each
256x64 store bank, 2.0 mW for each 128x64 FIFO macro and 0.6 mW for each 64x21 tag macro, 33.2 mW in all). The
table keeps both, as sign-off's power and drop checks do, so it is an upper figure. If the specified powers are
taken as the macros' whole power, one block draws 46.2 mW (73.3 mA a rail), and the feed point currents fall
roughly in proportion. The top level has 12 patch evaluators, whose figures add up in the last column. The largest
feed point current is that of one point, and every instance has its own points.

.. generated top power end

Top-level trial
---------------

``make respin-trial`` builds a small top (``trial/trial_top.v``) from ``build/handoff_respin/`` alone into
``build/trial_respin/``: the block with its neighbours' boundary registers, a top grid on its straps, routing on
M2 to M7 and interface timing at SS and FF, with the top's ``core_clk`` at 900 MHz (``trial/trial_top.sdc``). It
checks that every pin is reached, every strap joined and every interface met at SS and FF, and it runs outside
continuous integration.

Changes from release 3.1
------------------------

For a top level that had release 3.1, release 3.2 takes its place with the same outline, ports, layers, edges,
constraint files and feed points. Every mask is new, because the cells and their places are. At the block's
boundary only the scan pins stand elsewhere, and the scan chains and their shift patterns are new. The function
differs only where release 3.1 broke the interface specification:

- In release 3.1 a stall of the triangle port with finished triangles still held in the walker could present
  vertex n + 128 before every triangle that refers to vertex n had been accepted, and the block then stopped until
  a core reset.
- In release 3.1, when ``core_rst_n`` was first sampled low at edge K, ``patch_in_ready``, ``vtx_out_valid`` and
  ``tri_out_valid`` fell at edge K + 3, one edge later than the interface specification (Resets) gives, so a beat
  could be taken and a vertex or triangle sent at edge K + 2. In both releases, when ``core_rst_n`` is first
  sampled high at edge E, the first beat is accepted at edge E + 3.

``make respin-abstract-compare`` runs ``scripts/compare_abstract.py`` on the abstracts of release 3.1's base and
release 3.2 and on the feed points that ``scripts/feed_points.py`` reads from each final DEF. The base's abstract
is the one that ``make spares-handoff`` writes into ``build/handoff_spares/``, and release 3.1's change has the
same abstract. The comparison fails on any difference of outline, port name, direction, use, layer or edge, or of
the order of the pins along an edge, and it lists the pin and strap positions, obstructions and feed points that
differ. The target also fails when the feed points of the final DEF differ from
``signoff/feed_points_compact.toml``, which the sign-off reads.

``make respin-reports`` compares the generated tables of these notes with those of the integration notes of
release 3.1's base at its release commit (d56a107). The clock arrivals are those of a new clock tree, and the port
margins move with the new layout's paths.

.. generated release comparison begin

The comparison is generated by ``scripts/release_compare.py`` (``make respin-reports``) from the generated tables
of these notes and those of the notes of release 3.1. Each figure is the 3.2 figure less the 3.1 figure. The clock
arrivals of the shift mode changed exactly as those shown. The sign-off slacks of every port group moved with its
margins, within 15.2 ps. Of the 530 pins of the pin table, 32 moved and 0 are in one release only: scan_en,
scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[14], scan_in[15], scan_in[16], scan_in[1], scan_in[2].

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
     - +1
     - -13.9
     - -14.3
     - -15.0
     - -1.2
     - -13.8
   * - core_clk
     - macro clock pins
     - SS
     - +0
     - -10.1
     - -13.5
     - -14.3
     - -4.2
     -  
   * - ring_clk
     - registers
     - SS
     - +0
     - -0.8
     - -0.9
     - -1.0
     - -0.3
     - -0.9
   * - core_clk
     - registers
     - FF
     - +1
     - -11.2
     - -9.8
     - -6.0
     - +5.2
     - -9.5
   * - core_clk
     - macro clock pins
     - FF
     - +0
     - -11.7
     - -9.2
     - -6.9
     - +4.7
     -  
   * - ring_clk
     - registers
     - FF
     - +0
     - -0.8
     - -0.8
     - -0.9
     - -0.1
     - -0.7

.. list-table:: Port timing, change of the margins in ps
   :header-rows: 1

   * - Ports
     - Setup margin SS
     - Hold margin SS
     - Setup margin FF
     - Hold margin FF
   * - patch input valid and data
     - +2.1
     - +5.5
     - -2.7
     - +4.8
   * - patch_in_ready
     - -72.8
     - +16.6
     - -62.8
     - +8.7
   * - vertex valid and data
     - -119.1
     - +10.6
     - -62.9
     - +9.3
   * - vtx_out_ready
     - -90.6
     - +11.0
     - -42.4
     - +1.5
   * - triangle valid and data
     - -165.3
     - -70.8
     - -95.3
     - -26.3
   * - tri_out_ready
     - -67.6
     - +11.7
     - -12.5
     - -4.5
   * - ring inputs
     - -53.5
     - -5.6
     - -21.2
     - -3.6
   * - ring outputs
     - +10.1
     - +2.9
     - +3.3
     - +1.8
   * - scan_in, chains 0 to 15
     - -9.6
     - +9.3
     - -4.0
     - +4.9
   * - scan_in, chain 16
     - -8.6
     - +4.9
     - -1.0
     - +0.2
   * - scan_out, chains 0 to 15
     - +7.2
     - +16.3
     - +6.3
     - +0.5
   * - scan_out, chain 16
     - -7.7
     - +3.0
     - +4.6
     - -2.8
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
     - +1
     - -11
     - +27
   * - clock gate SE pins
     - +0
     - -50
     - +52

.. list-table:: Power at SS, one instance
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
     - Change
   * - Total power (mW)
     - 91.8
     - 91.6
     - -0.2
   * - SRAM macros, estimate (mW)
     - 78.6
     - 78.6
     - +0.0
   * - of which their Liberty views (mW)
     - 45.4
     - 45.4
     - +0.0
   * - of which the specified macro power (mW)
     - 33.2
     - 33.2
     - +0.0
   * - Standard cells and wires (mW)
     - 13.2
     - 13.0
     - -0.2
   * - Leakage, included above (mW)
     - 2.24
     - 2.13
     - -0.11
   * - VDD current at 0.63 V (mA)
     - 145.7
     - 145.4
     - -0.3
   * - VSS current (mA)
     - 145.7
     - 145.4
     - -0.3
   * - VDD feed points
     - 77
     - 77
     - +0
   * - Largest current through one VDD feed point (mA)
     - 5.92
     - 5.83
     - -0.09
   * - VSS feed points
     - 70
     - 70
     - +0
   * - Largest current through one VSS feed point (mA)
     - 7.35
     - 7.33
     - -0.02

.. generated release comparison end
