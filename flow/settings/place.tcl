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
