# Routing settings

# Share of each layer's capacity that the global router keeps back for the detailed router.
set ROUTE_LAYER_ADJUSTMENTS {M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# routing blockage over each macro's pin edge, reaching this many um out of and into the macro
set PIN_EDGE_LAYER M5
set PIN_EDGE_OUTSIDE 0.3
set PIN_EDGE_INSIDE 0.4

# Repair aims on global routes, in ps. Hold slack fell by up to 3.3 ps from global routes to
# sign-off's extraction, so hold is aimed 6 ps past the uncertainty here.
set ROUTE_SETUP_MARGIN 10
set ROUTE_HOLD_MARGIN 6

# Detailed routing starts only from a global route without overflow whose setup misses by less
# than this, in ps.
set ROUTE_SETUP_GATE -30

# the detailed router may take more threads than the other steps
set DETAILED_ROUTE_THREADS 8

# filler cells of every threshold, since each cell's implant must continue into its neighbour
set FILL_CELLS {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
    }
}
