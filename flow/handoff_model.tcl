# Timing model of one corner

source flow/load.tcl
source flow/settings/backend.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

# Each corner is written in a session of its own. With several corners loaded, the fast model
# took the slow clock-to-output, which hides hold misses at the top.
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $FINAL_DIR/$DESIGN_NAME.odb

# Read the functional constraints without their set_driving_cell lines. The model would count
# the clock port's driver into every arc, which makes hold at the top read too good.
set model_sdc $FLOW_BUILD/handoff_model_$corner.sdc
set source [open $SDC_FILE]
set lines [split [read $source] \n]
close $source
set target [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics of this corner, then the model
read_spef $FINAL_DIR/${DESIGN_NAME}_$corner.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner $handoff_dir/${DESIGN_NAME}_$corner.lib
puts "handoff: wrote $handoff_dir/${DESIGN_NAME}_$corner.lib"
