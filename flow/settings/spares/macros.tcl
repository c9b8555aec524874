# Macro placement of release 3.1's base, after the compact outline's own

# The 4.32 um channels between the north row's banks leave row pieces of 7 sites (0.378 um) after
# the 2 um halo, which hold no spare group and lie up to 61 um from the nearest one. The next
# narrowest pieces are 38 sites wide, so a least width of 1 um removes these alone.
set MACRO_ROWS_MIN_WIDTH 1.0
