# Engineering change settings of release 1.2

# Time the routed database as sign-off does: port budgets from the extracted tree's mean clock
# arrival, and the scan enable held at 0 in functional mode, as the grade's stage does.
set ECO_TIME_AS_SIGNOFF 1

# A top level that times the block flat reads hold inside it a few ps worse than the block's own
# timing does, so the ECO repairs hold up to 10 ps.
set ECO_HOLD_TRIGGER 9
set ECO_HOLD_MARGIN 10
