# Functional change settings

# folder of the change's stages, and the routed database of release 1.0 that it starts from
set ECO_BUILD [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set ECO_START_DB [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "build/flow/final/patch_evaluator.odb"}]

# prefix of the names of copied gates and nets, which synthesis names alike in both netlists
set ECO_PREFIX eco_

# Rounds of the placement estimate, in which each new cell moves to the mean place of the pins
# that it is wired to. Copied cones are up to about thirty gates deep.
set ECO_PLACE_ROUNDS 40

# Farthest that legalization may move a new cell from its estimate, in um. The copied cones of
# one register group land on top of each other and spread into the free sites around them.
set ECO_PLACE_REACH 60

# repair aims after the change, in ps, as in the repair stage of release 1.0
set ECO_CHANGE_SETUP_MARGIN 5
set ECO_CHANGE_HOLD_MARGIN 6
