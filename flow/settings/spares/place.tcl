# Global placement of release 3.1 on the compact outline

# The rows are about 60% full with the scan flops, against about 45% on release 1.1's outline, so
# the target density rises with them.
set PLACE_DENSITY 0.70

# Thin out the band below stores 3 and 4 and east to lane 2. The constant buffer's registers and
# read multiplexers stood there at 71% cell area and 21 pins per um2 (66% and 18 elsewhere), and
# every gcell edge left over capacity on global routes was a horizontal one beside an M5 strap
# pair, whose via stacks down to the M2 rails take part of the M2 to M4 tracks. The cap of 80
# keeps the box at about 56% (80% of the target density) during global placement.
set PLACE_PARTIAL_BLOCKAGES {{60 45 126 86} 80}
