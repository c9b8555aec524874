# Global placement of the compact outline, candidate (b), the chosen one

# The rows are about 60% full with the scan flops, against about 45% on release 1.1's outline, so
# the target density rises with them.
set PLACE_DENSITY 0.70
