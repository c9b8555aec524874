# Final database, parasitics and timing

source flow/load.tcl
source_settings backend
load_backend $FLOW_BUILD/eco.odb
file mkdir $FINAL_DIR

# join the supply pins of every cell, fill included
global_connect

# Write the database, DEF and netlist before extraction, which would drop the router's patches.
# Fill, decap and tap cells stay out of the netlist.
write_db $FINAL_DIR/$DESIGN_NAME.odb
write_def $FINAL_DIR/$DESIGN_NAME.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $FINAL_DIR/$DESIGN_NAME.v
puts "final: wrote $FINAL_DIR/$DESIGN_NAME.odb, .def and .v"

# Extract once. The kit's rules hold a single model, so both corners get the same values,
# each from its own file, read for its own corner.
define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
foreach corner $CORNERS {
    write_spef $FINAL_DIR/${DESIGN_NAME}_$corner.spef
}
foreach corner $CORNERS {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $FINAL_DIR/${DESIGN_NAME}_$corner.spef
    }
}

# Read the constraints again, so that the port budgets count from the extracted tree's mean
# clock arrival, as in sign-off.
reread_constraints

# timing at each scene
timing_summary final
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    report_checks -scene $scene -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $REPORTS_DIR/final_${scene}_setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $REPORTS_DIR/final_${scene}_hold.rpt
}
report_clock_skew > $REPORTS_DIR/final_clock_skew.rpt

# Write the timing summary while scan_en is still held at 0, as in sign-off's func mode. A miss is
# reported and kept; the views are still made from this database.
set summary [open $REPORTS_DIR/final_summary.txt w]
puts $summary [format "setup WNS SS ps   %.1f" [sta::worst_slack -max -scene SS]]
puts $summary [format "setup TNS SS ps   %.1f" [sta::total_negative_slack -max -scene SS]]
puts $summary [format "hold WNS FF ps    %.1f" [sta::worst_slack -min -scene FF]]
puts $summary [format "hold WNS SS ps    %.1f" [sta::worst_slack -min -scene SS]]

# Count slew, capacitance and fanout with the scan enable free, since a constant net's slews
# are not timed but still judged.
free_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/final_limits.rpt
set limits [list \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
puts "final: slew, capacitance and fanout violations: $limits"
puts $summary "limit violations  $limits"
close $summary

# area and cells
report_design_area
report_cell_usage -file $REPORTS_DIR/final_cells.rpt

