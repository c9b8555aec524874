# Floorplan settings

# Outline frozen at RTL freeze, from 48% starting utilization at an aspect of 1.6. The die no longer
# follows the netlist, so that the pins and the feed grid stay where the top level expects them.
set DIE_WIDTH 237.222
set DIE_HEIGHT 148.500
# core to die, on the site and row grid (40 sites, 8 rows)
set CORE_MARGIN_X 2.16
set CORE_MARGIN_Y 2.16
# core height in whole pairs of rows, so that the rails alternate evenly
set ROW_PAIR 0.54
set SITE_WIDTH 0.054
