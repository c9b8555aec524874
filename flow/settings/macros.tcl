# Macro placement settings

# Store arrangement: two_rows, columns of bank pairs along the north and south edges from the west
# edge, or north_row, the eight banks side by side along the north edge. STORE_CHANNEL is the room
# east of each bank, for its pins.
set STORE_ARRANGEMENT two_rows
set STORE_CHANNEL 10.0
# Tag macros this far from the west edge: stacked in the middle band, or side_by_side in the middle of
# the band that the store leaves free, TAG_GAP apart.
set TAG_ARRANGEMENT stacked
set TAG_OFFSET_X 40.0
set TAG_GAP 6.0
# FIFO columns at the east edge, with room for the output registers outside them
set FIFO_CHANNEL 10.0
set FIFO_GAP 8.0
set OUTPUT_STRIP 12.0
# Macro origins go on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in y (rows and
# the M4 tracks of the macro pins).
set MACRO_GRID_X 0.432
set MACRO_GRID_Y 2.16
# least width in um of a row piece left between macros; 0 keeps every piece
set MACRO_ROWS_MIN_WIDTH 0
# rows kept away from every macro edge
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0
