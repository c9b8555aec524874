# Engineering change settings of the compact outline

# Time the routed database as sign-off does: port budgets from the extracted tree's mean clock
# arrival, and the scan enable held at 0 in functional mode.
set ECO_TIME_AS_SIGNOFF 1
