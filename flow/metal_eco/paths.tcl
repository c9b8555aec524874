# Slack of the paths that the change touched, on its final database

source flow/load.tcl
source_settings backend
source_settings metal_eco
load_backend $FINAL_DIR/$DESIGN_NAME.odb
foreach corner $CORNERS {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $FINAL_DIR/${DESIGN_NAME}_$corner.spef
    }
}
reread_constraints

# the base's end points and the new register's
set pins {}
foreach pattern [concat $METAL_ECO_PATH_PINS [list "$METAL_ECO_REGISTER/D"]] {
    set found [get_pins $pattern]
    if {[llength $found] == 0} {
        error "metal_eco: no pin matches $pattern"
    }
    lappend pins {*}$found
}
set file $REPORTS_DIR/metal_eco_slack_after.rpt
file delete $file
foreach scene {SS FF} {
    foreach side {max min} {
        report_checks -scene $scene -path_delay $side -to $pins -format end -group_path_count 100 -digits 1 >> $file
    }
}
puts "metal_eco: wrote $file"
