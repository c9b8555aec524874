Integration notes
=================

The patch evaluator is placed twelve times on the chip, once in each geometry engine, as a hard block on the
seven-layer ASAP7 stack. This page tells you what the block hands over and what it expects from the top level.
The ports and their protocols are in the interface specification.

Hand-off views
--------------

``make handoff`` rebuilds every view from the checkout into ``build/handoff/``.

.. table:: Views

   ======================  ====================================================================
   View                    Content
   ======================  ====================================================================
   GDS                     the block with its cells kept as instances, no shape above M7
   LEF abstract            outline, pins on their edges, obstructions on M1 to M7
   Liberty                 a timing model for the slow (SS) and the fast (FF) corner
   Netlist                 the final Verilog netlist, with scan
   SPEF                    parasitics for each corner
   SDC                     the functional and the scan shift constraints
   Technology              ``flow/tech/make_tech7.py``, which derives the seven-layer set-up
   ======================  ====================================================================

The technology script removes M8, M9 and their vias (and the bump layer above them, which only those vias reach)
from the kit's technology LEF, RC set-up and router layers, and changes nothing else, so the kit's DRC and LVS
decks still apply. Run it on the installed kit rather than copying its output, because the output is derived
from the kit's own files.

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
