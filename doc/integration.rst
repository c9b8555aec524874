Integration notes
=================

The patch evaluator is placed twelve times on the chip, once in each geometry engine, as a hard block on the
seven-layer ASAP7 stack. This page tells you what the block hands over and what it expects from the top level.
The ports and their protocols are in the interface specification.

Hand-off views
--------------

``make handoff`` rebuilds every view from the checkout into ``build/handoff/``. The table lists them in the order
in which a top level uses them.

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
``make handoff`` checks the pins, straps and blockages of the abstract against these rules and the netlist's
ports.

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

The GDS holds the block with its cells as instances and no shape above M7, which ``make handoff`` checks again on
the copy that it hands over. The SRAM macros have no layout in the kit and stay empty cells.

Manifest
~~~~~~~~

``MANIFEST`` is generated by ``scripts/handoff_manifest.py``. It lists each file with its SHA-256 and size, the
commit that the views were built from, and whether the work tree differed from that commit. Check a copy of the
folder before you use it:

.. code-block:: sh

   python3 scripts/handoff_manifest.py build/handoff --check

The check fails on a changed, missing or unlisted file.

Top-level trial
~~~~~~~~~~~~~~~

``make trial`` builds a small top from the hand-off folder alone: the block with its neighbours' boundary
registers, a top grid on its straps, routing on M2 to M7 and interface timing at SS and FF. It runs outside
continuous integration. The run record Top-level trial gives its figures.

Pins
----

Every bus stands in bit order on its edge, one pin on every sixth routing track (0.288 um), with
its valid and ready pins in the middle of the bus, between the lower and the upper half of the
data bits. The pins of the west and east edges are on M4, those of the north and south edges on
M5. The order and the pitch are set by the flow and do not follow the netlist, so you can route to
them once. The scan pins are the exception: each stands below the first or last register of its
chain, so their places can change with a new layout.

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

.. include:: pin_table.rst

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

The table is generated by ``scripts/clock_arrivals.py`` (``make clock-arrivals``) from the final database of commit
9d6e863 and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure is the
late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the block. The
BUFx4 that the sign-off set-up puts on the clock pin adds 30 ps at SS and 11 ps at FF to every arrival, which the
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
     - 16063
     - 216.2
     - 230.5
     - 252.5
     - 36.3
     - 210.6
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 181.7
     - 188.1
     - 198.1
     - 16.4
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 58.2
     - 59.1
     - 60.5
     - 2.3
     - 54.7
   * - core_clk
     - func
     - FF
     - registers
     - 16063
     - 123.4
     - 137.4
     - 150.1
     - 26.7
     - 126.4
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 109.2
     - 115.7
     - 124.8
     - 15.6
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 34.8
     - 35.8
     - 37.2
     - 2.4
     - 33.3
   * - core_clk
     - shift
     - SS
     - registers
     - 16063
     - 216.2
     - 230.5
     - 252.5
     - 36.3
     - 210.6
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 181.7
     - 188.1
     - 198.1
     - 16.4
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 58.2
     - 59.1
     - 60.5
     - 2.3
     - 54.7
   * - core_clk
     - shift
     - FF
     - registers
     - 16063
     - 123.4
     - 137.4
     - 150.1
     - 26.7
     - 126.4
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 109.2
     - 115.7
     - 124.8
     - 15.6
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 34.8
     - 35.8
     - 37.2
     - 2.4
     - 33.3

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
counted from the clock edge at the pin, is therefore later than the block allows (by 144 ps for ``core_rst_n`` and
by nearly the whole 10 ns ring period for ``ring_rst_n`` at SS). The margin against the bound is the sign-off
column, and the top level must keep its own 1,111 ps bound on both reset nets. ``scan_en`` is held
constant in both modes and has no arc in the models (see `Scan enable timing`_).

A group marked [SRAM] has a worst setup or hold path that starts or ends at an SRAM macro, so its figures rest on
the macros' typical-only views.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make port-timing``) from the hand-off Liberty models of the
final database of commit 9d6e863, and compared with the block's own timing of the same database with the flow's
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
     - 702.2
     - -56.7
     - +182.7
     - +37.1
     - +0.0
     - -0.0
     - +172.3
     - +39.0
   * - patch_in_ready
     - output
     - SS
     - 500
     - 249.8
     - 177.9
     - +317.1
     - +158.7
     - +0.4
     - -0.0
     - +317.4
     - +158.8
   * - vertex valid and data
     - output
     - SS
     - 555
     - 338.0
     - 125.2
     - +173.9
     - +106.1
     - +0.6
     - -0.2
     - +174.4
     - +106.1
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 717.8
     - -45.9
     - +143.2
     - +26.3
     - +0.0
     - +0.0
     - +133.6
     - +27.5
   * - triangle valid and data
     - output
     - SS
     - 445
     - 336.1
     - 157.5
     - +285.8
     - +138.4
     - +0.6
     - -0.1
     - +286.1
     - +138.4
   * - tri_out_ready
     - input
     - SS
     - 445
     - 647.6
     - -61.1
     - +183.1
     - +41.6
     - +0.0
     - +0.0
     - +172.5
     - +43.4
   * - ring inputs
     - input
     - SS
     - 4000
     - 9096.8
     - -31.8
     - +5092.4
     - +27.4
     - -0.2
     - +0.0
     - +5082.1
     - +30.2
   * - ring outputs
     - output
     - SS
     - 4000
     - 200.3
     - 127.8
     - +5764.8
     - +117.9
     - +0.2
     - -0.1
     - +5765.0
     - +118.0
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 918.1
     - -50.0
     - +398.5
     - +30.5
     - +0.0
     - +0.0
     - +388.1
     - +33.2
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9843.6
     - -46.3
     - +9339.2
     - +41.9
     - +0.0
     - -0.0
     - +9329.4
     - +45.0
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 242.1
     - 111.8
     - +320.7
     - +88.7
     - +0.5
     - -0.2
     - +320.9
     - +88.8
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 315.0
     - 259.4
     - +9156.1
     - +255.5
     - +0.2
     - -0.1
     - +9156.3
     - +255.6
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
     - 1218.3
     -  
     -  
     -  
     - +161.9
     -  
     - +1049.7
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9966.2
     -  
     -  
     -  
     - +8906.4
     -  
     - +1053.0
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 883.8
     - -26.7
     - +372.6
     - +15.6
     - +0.0
     - -0.0
     - +368.6
     - +16.8
   * - patch_in_ready
     - output
     - FF
     - 500
     - 106.7
     - 70.6
     - +469.8
     - +61.0
     - +0.3
     - -0.0
     - +470.1
     - +61.0
   * - vertex valid and data
     - output
     - FF
     - 555
     - 154.2
     - 50.6
     - +362.7
     - +36.5
     - +0.3
     - -0.1
     - +362.9
     - +36.5
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 882.9
     - -26.9
     - +316.7
     - +15.7
     - +0.0
     - -0.0
     - +312.9
     - +16.6
   * - triangle valid and data
     - output
     - FF
     - 445
     - 144.5
     - 66.5
     - +482.3
     - +52.4
     - +0.4
     - -0.1
     - +482.6
     - +52.4
   * - tri_out_ready
     - input
     - FF
     - 445
     - 857.6
     - -28.7
     - +401.4
     - +17.5
     - +0.0
     - +0.0
     - +397.4
     - +18.7
   * - ring inputs
     - input
     - FF
     - 4000
     - 9539.9
     - -7.3
     - +5537.4
     - +4.8
     - -0.1
     - -0.0
     - +5533.0
     - +6.2
   * - ring outputs
     - output
     - FF
     - 4000
     - 92.3
     - 60.8
     - +5873.7
     - +51.8
     - +0.1
     - -0.0
     - +5873.8
     - +51.8
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 991.5
     - -24.1
     - +480.3
     - +12.9
     - +0.0
     - -0.0
     - +475.5
     - +14.5
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9903.3
     - -25.8
     - +9400.9
     - +23.3
     - +0.0
     - +0.0
     - +9396.7
     - +24.7
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 106.7
     - 42.8
     - +463.2
     - +26.6
     - +0.4
     - -0.1
     - +463.5
     - +26.6
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 145.9
     - 123.0
     - +9323.3
     - +117.2
     - +0.1
     - -0.0
     - +9323.4
     - +117.3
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
     - 1169.1
     -  
     -  
     -  
     - +86.4
     -  
     - +1079.9
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9971.3
     -  
     -  
     -  
     - +8887.0
     -  
     - +1081.4
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +161.9 ps
- SS, ring_rst_n, setup: +8906.4 ps
- FF, core_rst_n, setup: +86.4 ps
- FF, ring_rst_n, setup: +8887.0 ps

Every other group agrees with the block's own timing within 0.6 ps.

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

The table is generated by ``scripts/top_power.py`` (``make top-power``) from the sign-off run on the final layout
of commit 9d6e863: its power check, which runs the testbench's sustained workload on the final netlist and reads
the activity with the extracted parasitics, and its static drop check, which feeds each rail at the M7 points of
the power section above. Sign-off's power settings name the SS corner (0.63 V), so the figures are at SS as they
stand. Each rail's current is the total power over the supply. The current of a feed point is the sum of the drop
check's segment currents that leave its pin, and the feed points of each rail add up to the rail's current within
1%.

.. list-table:: Power and supply current at SS, sustained workload
   :header-rows: 1

   * - Figure
     - One instance
     - 12 instances
   * - Total power (mW)
     - 91.3
     - 1096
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
     - 12.7
     - 153
   * - Leakage, included above (mW)
     - 2.13
     - 25.5
   * - VDD current at 0.63 V (mA)
     - 145.0
     - 1740
   * - VSS current (mA)
     - 145.0
     - 1740
   * - VDD feed points
     - 84
     - 1008
   * - Largest current through one VDD feed point (mA)
     - 5.22
     - 5.22 at each instance
   * - VSS feed points
     - 77
     - 924
   * - Largest current through one VSS feed point (mA)
     - 6.54
     - 6.54 at each instance

The SRAM share is an estimate. The kit's SRAM views are placeholders, whose power tables give 45.4 mW at the
workload's activity, and sign-off adds to them the power that the specification gives each macro (3.0 mW for each
256x64 store bank, 2.0 mW for each 128x64 FIFO macro and 0.6 mW for each 64x21 tag macro, 33.2 mW in all). The
table keeps both, as sign-off's power and drop checks do, so it is an upper figure. If the specified powers are
taken as the macros' whole power, one block draws 45.9 mW (72.9 mA a rail), and the feed point currents fall
roughly in proportion. The top level has 12 patch evaluators, whose figures add up in the last column. The largest
feed point current is that of one point, and every instance has its own points.

.. generated top power end

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. Chains 0 to 15 are on ``core_clk`` and chain 16
on ``ring_clk``. Every scan register inverts, so a pattern arrives at ``scan_out`` inverted once per register.
``scan_en`` is also the test enable of every clock gate, so all registers shift while it is high.

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make scan-enable``), on the final database of
commit 9d6e863 with the flow's extracted SS parasitics, in functional mode with the case analysis on ``scan_en``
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
     - 16231
     - 113
     - 311
     - ``u_evaluator.u_setup.patch_e2[6]$_DFF_P_/SE``
   * - clock gate SE pins
     - 238
     - 70
     - 263
     - ``u_evaluator.g_lane[0].u_lane.u_rf.g_entry[44].u_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 91 ps to spare and hold with 71 ps. You can therefore switch ``scan_en`` like any other core
input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10 ns
shift clock one cycle is ample.

.. generated scan enable end

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Either domain can be reset alone. The
interface specification gives the first cycle in which each port takes a transfer after a reset.
