Clock tree and routing
======================

The back-end stages (clock tree, global and detailed route, ECO, final reports and GDS) were first tried on the
four-lane placement in a scratch folder and then run on the three-lane placement in ``build/flow``.

Macro clock pins
----------------

The plan hangs the 14 SRAM clock pins on the register tree after the tree is built. Hanging each pin directly
on a register leaf failed twice. Each macro clock pin loads its net like about fifty flop pins (25 fF).

.. list-table:: Core clock at SS, project's clock report
   :header-rows: 1

   * - Trial
     - Macro clock pins
     - Insertion (ps)
     - Skew (ps)
   * - 1
     - on the leaf that drives most of their registers, up to 129 um away
     - 549.1
     - 300.1
   * - 2
     - on the nearest leaf; four macros landed on one leaf and arrived at 420 to 449 ps
     - 448.8
     - 199.8
   * - 3
     - one buffer beside each pin, fed from the net of its registers' leaf buffer
     - 294.9
     - 46.1

Each macro clock pin now has its own buffer.

Routing at the FIFO macros
--------------------------

The first detailed route left 1,386 violations, all at x = 205 and 224 um, the pin edges of the output FIFO
macros. Those macros have a pin on every third M4 track between M4 supply bars, and the router dropped M5 wires
onto them. Cutting global-route capacity there changed nothing. An M5 blockage strip along each macro's pin edge
during routing gave no violation. The strip is removed after routing, because it overlaps the macro straps.

Trunk rule
----------

The plan asks for double width and double spacing on the clock trunks. On this kit the router drew those wires
at minimum width and no extra spacing (17.9 mm on 623 nets), because the width tables allow nothing between the
minimum and five times it. The rule now doubles the spacing only.

Electrical limits
-----------------

Run 1 in ``build/flow`` failed sign-off's electrical check: 44 pins on the scan-enable buffer tree were over the
320 ps slew limit (346 ps), and 39 ports had no buffer. The repairs had never touched the scan-enable tree,
because ``scan_en`` is held constant in both modes. The clock-tree stage now buffers every port and frees
``scan_en`` in functional mode while it repairs. The freed enable first shows a 1,044 ps setup miss through its
tree, which the repair closes to +40.8 ps.

.. list-table:: Before and after, three lanes, ``build/flow``
   :header-rows: 1

   * - Figure
     - Run 1
     - Final run
   * - Insertion / skew at SS (ps)
     - 287.1 / 32.5
     - 272.7 / 42.1
   * - Setup slack at SS (ps)
     - +32.7
     - +45.7, TNS 0
   * - Hold slack at FF (ps)
     - +9.8
     - +10.2
   * - Global-route overflow
     - 19 edges over adjusted capacity, none over real
     - 13 to 18 edges over adjusted capacity, none over real
   * - Router violations
     - 0
     - 0
   * - Sign-off electrical
     - FAIL (44 slow pins, 39 unbuffered ports)
     - PASS

The final run has 67,021 cells with fill and taps left out, 55% utilization and 2.5% SLVT, and about 3,350 hold
buffers. Two runs of the committed scripts gave the same figures. Not checked in this record: power, IR drop,
gate-level simulation and the hand-off views at a top level.
