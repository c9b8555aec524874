# Macro placement of the compact outline, candidate (b), the chosen one: the eight store banks in one row along the
# north edge, bank pair k side by side, and the tag macros side by side in the middle of the band
# below them. The ring pins follow the store's east end.
set STORE_ARRANGEMENT north_row
set STORE_CHANNEL 4.32
set TAG_ARRANGEMENT side_by_side
