# Global placement settings

set PLACE_DENSITY 0.60
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
# Placement seed, pinned so that runs repeat
set PLACE_SEED 1
# share of each layer's tracks kept from the global router's estimate
set LAYER_ADJUSTMENT 0.25
# Partial placement blockages, each a box (x1 y1 x2 y2 in um) and a density cap in percent; the
# first layouts have none.
set PLACE_PARTIAL_BLOCKAGES {}
# Regions of cell groups, each a name, an instance name pattern and a box in um; the first layout has none.
set PLACE_REGIONS {}

# Spare cell groups: kind, master and count of the cells in a group; the layouts before release 3.1 have none.
set SPARE_CELLS {}
# greatest Manhattan distance from a row point to a group, in um
set SPARE_REACH 19
# flops that need more groups near them: name pattern, radius in um and least number of groups
set SPARE_NEAR {}
# kinds placed on the group's lower row, and kinds whose inputs are tied high rather than low
set SPARE_LOWER_ROW {flop ao22 xor2}
set SPARE_TIED_HIGH {nand2 nor2 inv xor2}
set SPARE_CLOCK core_clk
set SPARE_SCAN_ENABLE scan_en
