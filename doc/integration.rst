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

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Each rail's M7 straps run vertically on a 20 um
pitch, VSS offset from VDD by 10 um, and the top level feeds them at every 20 um in y. The block's static drop is
budgeted at 3% of the supply from those feed points. The top level's drop to the feed points is its own budget.
The straps take at most 30% of the M6 and of the M7 tracks.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. Chains 0 to 15 are on ``core_clk`` and chain 16
on ``ring_clk``. Every scan register inverts, so a pattern arrives at ``scan_out`` inverted once per register.
``scan_en`` is also the test enable of every clock gate, so all registers shift while it is high.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Either domain can be reset alone. The
interface specification gives the first cycle in which each port takes a transfer after a reset.
