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

# Most register clock pins that an existing leaf of the clock tree may have with the new
# registers, and the most that a new leaf buffer takes.
set ECO_LEAF_SINKS_ADDED 0
set ECO_LEAF_SINKS 16
# new leaf buffers that a net of the tree may take before they get a branch of their own
set ECO_FEED_ADDED 2

# Options of the layout tool's own for setup repair, from its make include. The repair otherwise
# moves cells of the first layout too.
set ECO_SETUP_REPAIR_OPTIONS [expr {[info exists ::env(ECO_SETUP_TOOL_OPTIONS)] ? $::env(ECO_SETUP_TOOL_OPTIONS) : ""}]

# Repair on the extracted wires runs where setup misses or hold at any scene is under the trigger,
# in ps. Sign-off read hold at FF 2 ps under the flow's own figure on release 1.0 (+4.1 ps against
# +6.1 ps), so hold is kept at 6 ps here, which leaves 1.0's +4.1 ps at sign-off.
set ECO_CHANGE_SETUP_TRIGGER 0
set ECO_CHANGE_HOLD_TRIGGER 6

# repair aims, in ps
set ECO_CHANGE_SETUP_MARGIN 5
set ECO_CHANGE_HOLD_MARGIN 7
