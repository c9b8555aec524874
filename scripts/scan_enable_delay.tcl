# Scan enable delay to the scan registers and clock gates

source flow/settings/common.tcl
source flow/settings/backend.tcl

set corner SS
set out_dir $::env(REPORT_OUT)
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$FINAL_DIR/$DESIGN_NAME.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$FINAL_DIR/${DESIGN_NAME}_$corner.spef"}]
file mkdir $out_dir
puts "scan_enable_delay: functional mode at $corner from $database"

# load the slow corner and the functional constraints
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $spef
puts "scan_enable_delay: parasitics from $spef"

# Free the scan enable. Both modes hold it constant, so its transition is timed only here.
set port [get_ports $SCAN_ENABLE_PORT]
unset_case_analysis $port

# Sort the enable's loads by kind. The port's own arrival is taken off each pin's, so that
# every delay counts from the pin, whatever input delay the constraints give it.
set origin_late [get_property $port arrival_max]
set origin_early [get_property $port arrival_min]
set loads [dict create register {} gate {}]
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match SDF* $cell]} {
        dict lappend loads register $pin
    } elseif {[string match ICG* $cell]} {
        dict lappend loads gate $pin
    }
}

set report [open $out_dir/scan_enable.txt w]
puts $report "database $database"
puts $report "spef $spef"
puts $report "corner $corner"
puts $report [format "port_arrival %.2f %.2f" $origin_early $origin_late]
dict for {kind pins} $loads {
    if {![llength $pins]} {
        puts "scan_enable_delay: FAIL no $kind load of $SCAN_ENABLE_PORT"
        exit 1
    }
    set worst {}
    set least {}
    set unreached 0
    foreach pin $pins {
        set late [get_property $pin arrival_max]
        set early [get_property $pin arrival_min]
        if {[string match *INF* $late] || [string match *INF* $early]} {
            incr unreached
            continue
        }
        set late [expr {$late - $origin_late}]
        set early [expr {$early - $origin_early}]
        if {$worst eq "" || $late > [lindex $worst 0]} { set worst [list $late [get_full_name $pin]] }
        if {$least eq "" || $early < [lindex $least 0]} { set least [list $early [get_full_name $pin]] }
    }
    if {$unreached} {
        puts "scan_enable_delay: FAIL $unreached $kind pins have no arrival from $SCAN_ENABLE_PORT"
        exit 1
    }
    set line [format "%s %d latest %.2f %s earliest %.2f %s" $kind [llength $pins] {*}$worst {*}$least]
    puts "scan_enable_delay: $line"
    puts $report $line

    # the path to the farthest pin
    with_output_to_variable text {
        report_checks -from $port -rise_to [get_pins [lindex $worst 1]] -path_delay max -unconstrained \
            -fields {slew capacitance fanout} -digits 1
        report_checks -from $port -fall_to [get_pins [lindex $worst 1]] -path_delay max -unconstrained \
            -fields {slew capacitance fanout} -digits 1
    }
    set handle [open $out_dir/scan_enable_$kind.txt w]
    puts $handle $text
    close $handle
}
# worst setup and hold of the free enable, with the functional port budget
foreach delay {max min} {
    foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
        set line [format "slack_%s %s %.2f %s" $delay [get_name [get_property $path_end endpoint_clock]] \
            [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        puts "scan_enable_delay: $line"
        puts $report $line
    }
}
close $report
puts "scan_enable_delay: wrote $out_dir/scan_enable.txt"
