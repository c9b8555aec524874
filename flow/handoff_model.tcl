# Timing model of one corner

source flow/load.tcl
source_settings backend
set corner $::env(HANDOFF_CORNER)
set model_sdc $::env(HANDOFF_MODEL_SDC)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

# Load this corner's libraries alone, without load_backend, which defines both corners. With
# several corners loaded, the fast model took the slow clock-to-output, which hides hold misses
# at the top.
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $FINAL_DIR/$DESIGN_NAME.odb

# Read the functional constraints from the copy without set_driving_cell. The model would count
# the clock port's driver into every arc, which makes hold at the top read too good.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics of this corner
read_spef $FINAL_DIR/${DESIGN_NAME}_$corner.spef

# stop unless the session times exactly one scene
set scenes [lmap scene [get_scenes] {get_name $scene}]
puts "handoff: $corner model, scenes: $scenes"
if {[llength $scenes] != 1} {
    error "handoff: the $corner model needs a session with one scene, not [llength $scenes]"
}

write_timing_model -library_name ${DESIGN_NAME}_$corner $handoff_dir/${DESIGN_NAME}_$corner.lib
puts "handoff: wrote $handoff_dir/${DESIGN_NAME}_$corner.lib"
