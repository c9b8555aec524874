# Engineering change settings of the 1.0 GHz grade

# Time the routed database as sign-off does: port budgets from the extracted tree's mean clock
# arrival, and the scan enable held at 0 in functional mode. Read before extraction and with the
# enable free, the grade's stage read hold at FF 6.5 ps below sign-off on the patch input, and in
# run 26 setup 58.9 ps above the final stage on an FMA path.
set ECO_TIME_AS_SIGNOFF 1

# A top level that times the block flat reads hold inside it a few ps worse than the block's
# own timing does, and one multi-corner reference pin sits a little off each corner's mean. The
# ECO therefore repairs hold up to 10 ps.
set ECO_HOLD_TRIGGER 9
set ECO_HOLD_MARGIN 10
