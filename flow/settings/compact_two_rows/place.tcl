# Global placement of the compact outline, candidate (a), tried and not chosen

# The rows are about 60% full with the scan flops, against about 45% on release 1.1's outline, so
# the target density rises with them.
set PLACE_DENSITY 0.70
# The constant buffer (its registers and its two read ports) stands east of the store, beside the
# lanes that read it, and leaves the channel between the store rows to the setup logic.
set PLACE_REGIONS {const_buffer u_evaluator.u_cb.* {101.0 45.0 143.0 88.0}}
