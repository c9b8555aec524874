Integration notes, release 1.2
==============================

The patch evaluator is placed twelve times on the chip, once in each geometry engine, as a hard block on the
seven-layer ASAP7 stack. This page tells you what the block hands over and what it expects from the top level.
The ports and their protocols are in the interface specification.

Release 1.2 has the function of release 1.1 with two faults of the RTL mended, and ``core_clk`` stays at
1.111 ns (900 MHz). It is a new layout, not a change to release 1.1's, so every mask is new. The outline
(237.222 x 148.500 um), the signal pins, the feed points and the constraint files are those of release 1.1, so a
top level built for 1.1 takes 1.2 in its place. The generated tables below are those of 1.2, and
`Changes from release 1.1`_ gives how far each of their figures moved.

Function
--------

Release 1.2 has no CONTROL bit 1 (``clockwise``). The bit reads as 0, and every triangle is listed
counter-clockwise. The two mends are those of release 3.2, and they change what the ports show only where release
1.1 broke the interface specification:

- Vertex n + 128 is presented only after every triangle that refers to vertex n has been accepted, also while the
  triangle port stalls with finished triangles still queued in the walker. In release 1.1 such a stall could
  present vertex n + 128 early, and the block then stopped until a core reset.
- A core reset holds ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` low from the edge that the
  interface specification (Resets) gives, one edge earlier than release 1.1 did (see `Resets`_).

Hand-off views
--------------

``make outline-handoff`` rebuilds every view of release 1.2 from the checkout into ``build/handoff_outline/``.
The table lists them in the order in which a top level uses them.

.. table:: Views

   ================================  ==========================  ===================================================
   View                              File                        Use
   ================================  ==========================  ===================================================
   Technology                        ``tech/``                   seven-layer LEF, RC values, tracks and routing
                                                                 layers for the top's own set-up
   LEF abstract                      ``patch_evaluator.lef``     floorplan, power grid and routing
   Liberty, SS and FF                ``patch_evaluator_SS.lib``  top-level synthesis and timing, one corner at a time
                                     ``patch_evaluator_FF.lib``
   SDC, functional and scan shift    ``patch_evaluator_*.sdc``   the block's constraints as signed off, with the port
                                                                 budgets resolved on this layout
   Netlist                           ``patch_evaluator.v``       flat timing and equivalence, with scan
   SPEF, SS and FF                   ``patch_evaluator_*.spef``  parasitics that go with the netlist
   GDS                               ``patch_evaluator.gds``     the merge of the top's layout
   Manifest                          ``MANIFEST``                sums of every file above and the commit
   ================================  ==========================  ===================================================

Technology
~~~~~~~~~~

``tech/`` holds the seven-layer set-up that the block was built with (``tech7.lef``, ``setRC.tcl``,
``make_tracks.tcl``, ``routing_layers.tcl``) and ``make_tech7.py``, which derives it. The script removes M8, M9
and their vias (and the bump layer above them, which only those vias reach) from the kit's technology LEF, RC
set-up and router layers, and changes nothing else, so the kit's DRC and LVS decks still apply. You can run it on
your installed kit and compare its output with the copies.

LEF abstract
~~~~~~~~~~~~

The block is 237.222 x 148.500 um. Its signal pins are on M4 on the west edge (patch input) and the east edge
(vertex and triangle ports), and on M5 on the south edge (``core_clk``, ``core_rst_n`` and scan) and the north
edge (``ring_clk``, ``ring_rst_n`` and the ring ports). Place the block on a grid of 1.728 um in x and 8.64 um in
y from your die's origin, which holds whole sites, rows and tracks of every layer, so that its pins stay on your
tracks.

M1 to M6 are blocked over the whole block. On M7 the block's supply pins are its straps, 0.544 um wide and
running from y = 2.151 to 146.349 um. Their centres are at x = 7.16 + 20k um for VDD (k = 0 to 11) and
17.16 + 20k um for VSS (k = 0 to 10). M7 is blocked everywhere else but for a channel over each strap, 72 nm wider
on each side, which is the spacing that a wire of the strap's width needs. Lay your M7 straps of the same width
over the block's, on the same 20 um pitch, and carry them across the block. The grid generator stops straps at
a block's edge: carry them as special wires. Your strap pattern puts one VSS strap on the block's east edge
(x = 237.16 um in block coordinates). End it, and any M6 strap that it reaches, at least 72 nm from the block.
The hand-off target checks the pins, straps and blockages of the abstract against these rules and the netlist's
ports.

``make outline-drop-in`` holds the final DEF to release 1.1's place. It fails when a signal pin stands elsewhere
than in the committed pin places of release 1.1, or when a feed point differs from the committed feed point file
that sign-off reads.

Liberty
~~~~~~~

Each model is written in a session that reads only its own corner's libraries and parasitics, so that the FF
model has the fast clock-to-output. Read one corner at a time too. The models are written without a driving
cell on the clock ports, and they leave out the exceptions that use ``-through`` or ``-to``, which all lie inside
the block. Each model carries the block's clock tree delay on ``core_clk`` and ``ring_clk``. Under an ideal clock
the timer takes that delay off the block's arcs, as if its registers were clocked at the pin. Give each clock pin
the model's earliest and latest clock tree delay as its latency, or time with propagated clocks.

SDC, netlist and SPEF
~~~~~~~~~~~~~~~~~~~~~

The SDC files were written from this layout, so the port budgets of the interface specification stand there as
delays referred to the register nearest the mean clock arrival. Their ``set_driving_cell`` lines name no library,
so that they read at either corner. The netlist leaves out fill, decap and tap cells. With the kit's SRAM views,
the netlist and one corner's SPEF give you the block's register arrivals, which your neighbouring registers
should be balanced to.

GDS
~~~

The GDS holds the block with its cells as instances and no shape above M7, which the hand-off target checks again on
the copy that it hands over. The SRAM macros have no layout in the kit and stay empty cells.

Manifest
~~~~~~~~

``MANIFEST`` is generated by ``scripts/handoff_manifest.py``. It lists each file with its SHA-256 and size, the
commit that the views were built from, and whether the work tree differed from that commit. Check a copy of the
folder before you use it:

.. code-block:: sh

   python3 scripts/handoff_manifest.py build/handoff_outline --check

The check fails on a changed, missing or unlisted file.

Top-level trial
~~~~~~~~~~~~~~~

``make outline-trial`` builds a small top from ``build/handoff_outline/`` alone into ``build/trial_outline/``:
the block with its neighbours' boundary registers, a top grid on its straps, routing on M2 to M7 and interface
timing at SS and FF, with the top's ``core_clk`` at 900 MHz (``trial/trial_top.sdc``). It runs outside continuous
integration.

Pins
----

Every bus stands in bit order on its edge, one pin on every sixth routing track (0.288 um), with
its valid and ready pins in the middle of the bus, between the lower and the upper half of the
data bits. The pins of the west and east edges are on M4, those of the north and south edges on
M5. The order and the pitch are set by the flow and do not follow the netlist, so you can route to
them once. The flow would place each scan pin below the first or last register of its chain,
which moves with a new layout. Release 1.2 therefore places every signal pin, the scan pins
included, where release 1.1 has it, from pin places written from release 1.1's final DEF.

.. table:: Buses

   =======================================  ======  ================================================
   Bus                                      Edge    Place
   =======================================  ======  ================================================
   ``patch_in_data``, valid, ready          west    centred between the store rows
   ``vtx_out_data``, valid, ready           east    centred on the FIFO columns
   ``tri_out_data``, valid, ready           east    centred between the FIFOs and the north edge
   ``ring_in_frame``, ``ring_in_valid``     north   from 3 um east of the store
   ``ring_out_frame``, ``ring_out_valid``   north   1 um east of the ring input
   =======================================  ======  ================================================

The table below gives the centre of every pin along its edge, from the south end of the west and
east edges and from the west end of the north and south edges. It is generated from the final DEF
by ``scripts/pin_table.py``, and its header names the build.

.. include:: pin_table_1_2.rst

Clocks
------

``core_clk`` enters at the middle of the south edge and ``ring_clk`` at the north edge with the ring pins. Both
trees are built inside the block. The port budgets of the interface specification count from the mean clock
arrival at the block's registers, so the top level must balance its own tree to the block's insertion delay.
The insertion delay and skew that the last layout run measured are listed in the README.

The two clocks are asynchronous. Every path between them inside the block is bounded by a maximum delay, and no
path at the ports crosses between them.

The block is one level with no hardened partition inside it, so its sign-off timing is already flat and there is
no timing across a hierarchy to check within it. At the chip's top level the Liberty models stand in for the
block; they leave out the exceptions that use ``-through`` or ``-to``, which all lie inside the block.

Clock arrivals
--------------

The top level balances its clock tree to the block's insertion delay, so it needs the spread of the arrivals
inside the block as well as their mean. Registers and the SRAM clock pins hang on the same tree, and the figures
differ little between the modes, because only the clock gates' test enable changes.

.. generated clock arrivals begin

The table is generated by ``scripts/clock_arrivals.py`` (``make outline-reports``) from the final database of
commit 6f6d45f and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure
is the late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the
block. The BUFx4 that the sign-off set-up puts on the clock pin adds 31 ps at SS and 11 ps at FF to every arrival,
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
     - 16112
     - 212.3
     - 227.1
     - 256.6
     - 44.4
     - 208.1
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 190.5
     - 200.7
     - 211.7
     - 21.3
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 57.8
     - 59.1
     - 60.3
     - 2.5
     - 54.6
   * - core_clk
     - func
     - FF
     - registers
     - 16112
     - 122.3
     - 136.0
     - 151.1
     - 28.8
     - 125.5
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 115.7
     - 123.9
     - 130.1
     - 14.4
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 34.9
     - 35.8
     - 36.9
     - 1.9
     - 33.2
   * - core_clk
     - shift
     - SS
     - registers
     - 16112
     - 212.3
     - 227.1
     - 256.6
     - 44.4
     - 208.1
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 190.5
     - 200.7
     - 211.7
     - 21.3
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 57.8
     - 59.1
     - 60.3
     - 2.5
     - 54.6
   * - core_clk
     - shift
     - FF
     - registers
     - 16112
     - 122.3
     - 136.0
     - 151.1
     - 28.8
     - 125.5
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 115.7
     - 123.9
     - 130.1
     - 14.4
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 34.9
     - 35.8
     - 36.9
     - 1.9
     - 33.2

.. generated clock arrivals end

Port timing
-----------

Each row gives the timing that the hand-off models promise at a group of ports, counted from the mean clock
arrival at the registers (the budget reference in the clock arrival table). For an input, "Latest" is the latest
arrival at the pin that still meets setup, and "Earliest" the earliest change that still meets hold. For an
output, they are the latest and the earliest change after the clock. The setup margin is what is left when the
outside takes its whole budget from the interface specification, and the hold margin is what is left when the
outside changes a signal right at the clock. Negative "Earliest" figures of an input mean that it may change that
long before the mean clock arrival.

The figures are read from the models at ideal edges on the pins and 4 fF on each output, with the clock
uncertainty of the constraints (33 ps for setup, 8 ps for hold). Note that the models' setup and hold
constraints already contain the block's 5% derates, while their clock-to-output arcs contain none. The top level's
own 5% derate puts them back, so the table applies it to the outputs. Each output table also counts the pin's
capacitance, which stands for the wire inside the block.

"Model minus block" is the difference between the model's figure and the block's own timing of the same extracted
layout under the same conditions, for the worst port of the group. The sign-off columns are the block's slacks as
sign-off sees them, with the BUFx4 driver that the sign-off set-up puts on every input. That driver's delay (about
10 ps at SS) is why they are slightly lower than the margins of the inputs.

The reset pins carry no budget but a bound of one core period from the pin to the first synchronizer stage, which
is timed without clock latency. A model can't express that bound, so it times each reset pin as a data input of
its clock, against the clock's period and with the synchronizer's clock latency. Its latest arrival for a reset,
counted from the clock edge at the pin, is therefore later than the block allows (by 150 ps for ``core_rst_n`` and
by nearly the whole 10 ns ring period for ``ring_rst_n`` at SS). The margin against the bound is the sign-off
column, and the top level must keep its own 1,111 ps bound on both reset nets. ``scan_en`` is held
constant in both modes and has no arc in the models (see `Scan enable timing`_).

No output has a path from an input. The worst setup paths of ``patch_in_ready``, ``vtx_out_valid`` and
``tri_out_valid`` start at the second stage of the core reset synchronizer (``u_core_reset.stage2``), which gates
their port registers (see `Resets`_). The rows of ``patch_in_ready`` and of the vertex and triangle ports
include these paths.

A group marked [SRAM] has a worst setup or hold path that starts or ends at an SRAM macro, so its figures rest on
the macros' typical-only views.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make outline-reports``) from the hand-off Liberty models of
the final database of commit 6f6d45f, and compared with the block's own timing of the same database with the flow's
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
     - 729.2
     - -58.1
     - +211.1
     - +40.1
     - +0.0
     - +0.0
     - +200.6
     - +41.9
   * - patch_in_ready
     - output
     - SS
     - 500
     - 318.5
     - 154.8
     - +246.0
     - +143.3
     - +0.5
     - -0.0
     - +246.5
     - +143.3
   * - vertex valid and data
     - output
     - SS
     - 555
     - 278.9
     - 114.5
     - +230.7
     - +93.1
     - +0.5
     - -0.0
     - +231.2
     - +93.0
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 739.8
     - -55.2
     - +166.7
     - +37.1
     - +0.0
     - +0.0
     - +157.1
     - +38.4
   * - triangle valid and data
     - output
     - SS
     - 445
     - 448.1
     - 113.9
     - +171.5
     - +92.4
     - +0.8
     - -0.0
     - +172.2
     - +92.5
   * - tri_out_ready
     - input
     - SS
     - 445
     - 659.4
     - -73.2
     - +196.3
     - +55.1
     - +0.0
     - -0.0
     - +185.7
     - +57.1
   * - ring inputs
     - input
     - SS
     - 4000
     - 9017.0
     - -37.9
     - +5012.6
     - +33.5
     - -0.1
     - -0.0
     - +5002.2
     - +36.6
   * - ring outputs
     - output
     - SS
     - 4000
     - 234.2
     - 126.4
     - +5730.8
     - +116.5
     - +0.3
     - -0.1
     - +5731.1
     - +116.5
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 896.1
     - -62.4
     - +378.1
     - +44.4
     - +0.0
     - +0.0
     - +367.5
     - +46.2
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9857.3
     - -37.5
     - +9352.9
     - +33.1
     - +0.0
     - +0.0
     - +9343.2
     - +36.1
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 398.9
     - 113.4
     - +165.6
     - +91.9
     - +0.8
     - -0.2
     - +166.4
     - +92.0
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 319.6
     - 265.1
     - +9145.4
     - +255.1
     - +0.2
     - -0.1
     - +9145.6
     - +255.2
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
     - 1190.6
     -  
     -  
     -  
     - +150.0
     -  
     - +1033.9
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9965.4
     -  
     -  
     -  
     - +8905.9
     -  
     - +1052.6
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 904.4
     - -20.0
     - +393.4
     - +9.0
     - -0.0
     - -0.0
     - +390.3
     - +11.1
   * - patch_in_ready
     - output
     - FF
     - 500
     - 171.9
     - 70.3
     - +398.1
     - +54.3
     - +0.5
     - -0.1
     - +399.4
     - +55.3
   * - vertex valid and data
     - output
     - FF
     - 555
     - 151.6
     - 54.0
     - +363.4
     - +38.1
     - +0.4
     - -0.1
     - +364.6
     - +38.9
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 911.3
     - -21.7
     - +345.3
     - +10.8
     - +0.0
     - -0.0
     - +342.6
     - +12.6
   * - triangle valid and data
     - output
     - FF
     - 445
     - 250.8
     - 54.9
     - +374.3
     - +42.7
     - +0.5
     - -0.0
     - +375.6
     - +43.6
   * - tri_out_ready
     - input
     - FF
     - 445
     - 865.9
     - -24.7
     - +409.9
     - +13.8
     - +0.0
     - -0.0
     - +406.6
     - +16.0
   * - ring inputs
     - input
     - FF
     - 4000
     - 9507.0
     - -11.2
     - +5504.5
     - +8.7
     - -0.1
     - -0.0
     - +5500.1
     - +10.1
   * - ring outputs
     - output
     - FF
     - 4000
     - 103.6
     - 60.1
     - +5862.3
     - +51.0
     - +0.1
     - -0.0
     - +5862.4
     - +51.0
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 994.2
     - -20.2
     - +483.3
     - +9.2
     - -0.0
     - -0.0
     - +480.0
     - +11.4
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9911.3
     - -18.9
     - +9408.8
     - +16.4
     - -0.0
     - +0.0
     - +9404.6
     - +17.8
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 216.1
     - 56.0
     - +354.0
     - +40.0
     - +0.4
     - -0.2
     - +355.1
     - +41.0
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 146.4
     - 124.8
     - +9319.5
     - +115.7
     - +0.1
     - -0.1
     - +9319.6
     - +115.8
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
     - 1158.1
     -  
     -  
     -  
     - +82.4
     -  
     - +1072.8
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9970.9
     -  
     -  
     -  
     - +8886.7
     -  
     - +1081.3
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +150.0 ps
- SS, ring_rst_n, setup: +8905.9 ps
- FF, core_rst_n, setup: +82.4 ps
- FF, ring_rst_n, setup: +8886.7 ps

Every other group agrees with the block's own timing within 0.8 ps.

No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register.

.. generated port timing end

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Each rail's M7 straps run vertically on a 20 um
pitch, VSS offset from VDD by 10 um, and the top level feeds them at every 20 um in y. The block's static drop is
budgeted at 3% of the supply from those feed points. The top level's drop to the feed points is its own budget.
The straps take at most 30% of the M6 and of the M7 tracks.

Power for the top level
-----------------------

Size the chip's supply network for twelve blocks from the figures below. They come from the whole sign-off run
of the layout, not from a separate power analysis.

.. generated top power begin

The table is generated by ``scripts/top_power.py`` (``make outline-reports``) from the sign-off run on the final
layout of commit 6f6d45f: its power check, which runs the testbench's sustained workload on the final netlist and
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
     - 2.19
     - 26.3
   * - VDD current at 0.63 V (mA)
     - 145.4
     - 1744
   * - VSS current (mA)
     - 145.4
     - 1744
   * - VDD feed points
     - 84
     - 1008
   * - Largest current through one VDD feed point (mA)
     - 5.17
     - 5.17 at each instance
   * - VSS feed points
     - 77
     - 924
   * - Largest current through one VSS feed point (mA)
     - 6.51
     - 6.51 at each instance

The SRAM share is an estimate. The kit's SRAM views are placeholders, whose power tables give 45.4 mW at the
workload's activity, and sign-off adds to them the power that the specification gives each macro (3.0 mW for each
256x64 store bank, 2.0 mW for each 128x64 FIFO macro and 0.6 mW for each 64x21 tag macro, 33.2 mW in all). The
table keeps both, as sign-off's power and drop checks do, so it is an upper figure. If the specified powers are
taken as the macros' whole power, one block draws 46.2 mW (73.3 mA a rail), and the feed point currents fall
roughly in proportion. The top level has 12 patch evaluators, whose figures add up in the last column. The largest
feed point current is that of one point, and every instance has its own points.

.. generated top power end

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. Chains 0 to 15 are on ``core_clk`` and chain 16
on ``ring_clk``. Every scan register inverts, so a pattern arrives at ``scan_out`` inverted once per register.
``scan_en`` is also the test enable of every clock gate, so all registers shift while it is high.

The chains of release 1.2 are new, and shift patterns of earlier releases do not apply to it. Take the chain
list from ``build/outline/scan_chains.tsv`` of the same build.

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make outline-reports``), on the final database
of commit 6f6d45f with the flow's extracted SS parasitics, in functional mode with the case analysis on ``scan_en``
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
     - 16280
     - 97
     - 293
     - ``u_evaluator.u_cb.g_diff[24].value[20]$_DFF_P_/SE``
   * - clock gate SE pins
     - 238
     - 97
     - 243
     - ``u_evaluator.u_cb.g_diff[2].u_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 118 ps to spare and hold with 65 ps. You can therefore switch ``scan_en`` like any other
core input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10
ns shift clock one cycle is ample.

.. generated scan enable end

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Either domain can be reset alone. The
interface specification (Resets) gives the first cycle in which each port takes a transfer after a reset.

``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` are their port registers gated by the core's
synchronized reset, which comes from the second stage of its synchronizer. When ``core_rst_n`` is first sampled
low at edge K, the three signals are low from edge K + 2. When it is first sampled high at edge E, the first beat
is still accepted at edge E + 3.

Changes from release 1.1
------------------------

Nothing moves at the block's boundary. Inside it, the cells and their places, the clock tree and the scan chains
are new, and the hand-off SDC files refer to the new layout's budget reference. The budget reference of
``core_clk`` moves by a few ps, so balance your tree to the new figures. The spread of its register arrivals
narrows. The port margins move with the new layout's paths, and every one stays positive. The setup margins of
``patch_in_ready`` and of the triangle port are lower than in release 1.1, as their worst paths now start at the
core reset synchronizer. The top level's budgets are unchanged.

.. generated release comparison begin

The comparison is generated by ``scripts/release_compare.py`` (``make outline-reports``) from the generated tables
of these notes and those of the notes of release 1.1. Each figure is the 1.2 figure less the 1.1 figure. The clock
arrivals of the shift mode changed exactly as those shown. The sign-off slacks of every port group moved with its
margins, within 1.1 ps. Every one of the 530 pins of the pin table stands where it stood in 1.1.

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
     - +6.1
     - -4.1
     - -0.7
     - -6.7
     - -3.1
   * - core_clk
     - macro clock pins
     - SS
     - +0
     - +9.4
     - +10.9
     - +7.0
     - -2.3
     -  
   * - ring_clk
     - registers
     - SS
     - +0
     - -0.4
     - +0.0
     - -0.3
     - +0.2
     - -0.1
   * - core_clk
     - registers
     - FF
     - +0
     - -1.1
     - -1.6
     - -3.3
     - -2.2
     - -1.1
   * - core_clk
     - macro clock pins
     - FF
     - +0
     - +4.3
     - +6.8
     - +0.4
     - -3.9
     -  
   * - ring_clk
     - registers
     - FF
     - +0
     - +0.1
     - +0.0
     - -0.3
     - -0.5
     - -0.1

.. list-table:: Port timing, change of the margins in ps
   :header-rows: 1

   * - Ports
     - Setup margin SS
     - Hold margin SS
     - Setup margin FF
     - Hold margin FF
   * - patch input valid and data
     - +28.6
     - -0.8
     - +23.4
     - -8.0
   * - patch_in_ready
     - -71.4
     - -14.8
     - -73.1
     - -3.4
   * - vertex valid and data
     - +66.8
     - -11.0
     - +2.8
     - +6.0
   * - vtx_out_ready
     - +33.4
     - +7.9
     - +36.8
     - -8.6
   * - triangle valid and data
     - -122.6
     - -46.2
     - -112.7
     - -6.3
   * - tri_out_ready
     - +15.9
     - +9.5
     - +12.3
     - -7.5
   * - ring inputs
     - -77.4
     - +3.9
     - -32.3
     - +2.8
   * - ring outputs
     - -30.8
     - -1.7
     - -9.6
     - -1.0
   * - scan_in, chains 0 to 15
     - -2.1
     - +7.3
     - +13.5
     - -8.1
   * - scan_in, chain 16
     - -1.6
     - +1.0
     - -0.2
     - +0.2
   * - scan_out, chains 0 to 15
     - -153.0
     - +5.2
     - -110.2
     - +17.9
   * - scan_out, chain 16
     - -3.4
     - -5.7
     - -0.6
     - -4.6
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
     - -15
     - -25
   * - clock gate SE pins
     - +0
     - +27
     - -23

.. list-table:: Power at SS, one instance
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Change
   * - Total power (mW)
     - 91.5
     - 91.6
     - +0.1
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
     - 12.9
     - 13.0
     - +0.1
   * - Leakage, included above (mW)
     - 2.15
     - 2.19
     - +0.04
   * - VDD current at 0.63 V (mA)
     - 145.3
     - 145.4
     - +0.1
   * - VSS current (mA)
     - 145.3
     - 145.4
     - +0.1
   * - VDD feed points
     - 84
     - 84
     - +0
   * - Largest current through one VDD feed point (mA)
     - 5.22
     - 5.17
     - -0.05
   * - VSS feed points
     - 77
     - 77
     - +0
   * - Largest current through one VSS feed point (mA)
     - 6.54
     - 6.51
     - -0.03

.. generated release comparison end
