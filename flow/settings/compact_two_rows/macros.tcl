# Macro placement of the compact outline, candidate (a), tried and not chosen: release 1.1's two store rows, with the
# tag macros side by side in the channel between them. The constant buffer leaves that channel
# (its region is set in place.tcl).
set TAG_ARRANGEMENT side_by_side
