# Stage start-up

# Read a stage's settings: flow/settings/NAME.tcl, then the file of the same name in each folder that
# FLOW_SETTINGS names, in order. Release 1.0 names no such folder; a grade names its own, whose
# files set only what differs, and release 3.1's base names the compact outline's folder before its own.
proc source_settings {name} {
    uplevel #0 [list source flow/settings/$name.tcl]
    if {[info exists ::env(FLOW_SETTINGS)]} {
        foreach folder $::env(FLOW_SETTINGS) {
            set grade_file $folder/$name.tcl
            if {[file exists $grade_file]} {
                puts "settings: $grade_file after flow/settings/$name.tcl"
                uplevel #0 [list source $grade_file]
            }
        }
    }
}

source_settings common

# Read a list of pin places (name, layer, x and y in um) into a dict by pin name.
proc pin_places {file} {
    set places [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        lassign [split $line \t] name layer x y
        dict set places $name [list $layer $x $y]
    }
    close $handle
    return $places
}
file mkdir $REPORTS_DIR

proc load_stage {previous} {
    global LIB_FILES TECH_DIR SDC_FILE DONT_USE_CELLS RCX_RULES
    foreach lib $LIB_FILES {
        read_liberty $lib
    }
    read_db $previous
    read_sdc $SDC_FILE
    source $TECH_DIR/setRC.tcl
    set_extraction_rules_file $RCX_RULES
    set_dont_use $DONT_USE_CELLS
}

proc save_stage {name {def 0}} {
    global FLOW_BUILD
    write_db $FLOW_BUILD/$name.odb
    puts "saved $FLOW_BUILD/$name.odb"
    if {$def} {
        write_def $FLOW_BUILD/$name.def
    }
}
