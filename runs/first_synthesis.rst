First synthesis and placement, four lanes
=========================================

The first synthesis of the whole design at full size, with the four FMA lanes of the plan, gave 64,877 cells,
18,562 of them registers, and 17,215.5 um2 with the macros. The specification asks for the lane count (three to
five) that comes nearest to 50,000 cells. A run that kept the module boundaries gave about 8,080 cells for each
lane (3,880 FMA, 3,180 register file, 1,030 lane logic), so three lanes come to about 56,800 and five to about
73,000. Three lanes were chosen (run 3).

Placement on the derived outline (245.9 x 153.9 um die, 48.0% starting utilization, 53% after placement)
reached +24.9 ps of setup slack at SS with ideal clocks and no failing path. The closest paths were FMA stage 1
(operand register to the partial products), FMA stage 3 to 4, and the walker's coordinate reciprocal. A trial
global route outside the flow showed no overflow with 18.9% of the tracks used.

Not run: clock tree, routing, hold, and shift-mode timing.
