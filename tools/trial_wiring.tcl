# Wiring check of the trial top

# check_wiring is laypnr's: opens, dead ends, rings and joints by metal alone
set wiring_faults [check_wiring -verbose]
