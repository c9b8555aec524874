# Stage start-up

source flow/settings/common.tcl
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
