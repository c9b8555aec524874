# Floorplan settings

# share of the core taken by the synthesized cells and the macros
set CORE_UTILIZATION 48
# die width over height
set DIE_ASPECT 1.6
# core to die, on the site and row grid (40 sites, 8 rows)
set CORE_MARGIN_X 2.16
set CORE_MARGIN_Y 2.16
# core height in whole pairs of rows, so that the rails alternate evenly
set ROW_PAIR 0.54
set SITE_WIDTH 0.054
