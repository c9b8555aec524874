# Engineering change settings

# An ECO runs when extracted slack at any scene falls below these, in ps, or a slew,
# capacitance or fanout limit is broken.
set ECO_SETUP_TRIGGER 0
set ECO_HOLD_TRIGGER 0

# repair aims, in ps
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 2
