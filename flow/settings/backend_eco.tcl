# Engineering change settings

# An ECO runs when extracted slack at any scene falls below these, in ps, or a slew,
# capacitance or fanout limit is broken. Hold keeps 5 ps of its own, because a top level that
# times the block flat reads hold inside it a few ps worse than the block's own timing does.
set ECO_SETUP_TRIGGER 0
set ECO_HOLD_TRIGGER 5

# repair aims, in ps
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 6

# Releases 1.0 and 1.1 time the routed database with the port budgets measured when the
# database is read, before any wire is extracted, and with the scan enable free. They keep
# that, so that they rebuild as released; a grade may time it as sign-off does instead.
set ECO_TIME_AS_SIGNOFF 0
