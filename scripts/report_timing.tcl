# Timing figures of the final layout

source flow/settings/common.tcl
source flow/settings/backend.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out_dir $::env(REPORT_OUT)/${mode}_$corner
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$FINAL_DIR/$DESIGN_NAME.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$FINAL_DIR/${DESIGN_NAME}_$corner.spef"}]
set sdc [dict get [list func $SDC_FILE shift $SHIFT_SDC_FILE] $mode]
puts "report_timing: $mode mode at $corner from $database"

# Drop the port drivers where the figures are to be compared with the hand-off models, which
# are written from constraints without set_driving_cell.
if {[info exists ::env(REPORT_NO_DRIVERS)] && $::env(REPORT_NO_DRIVERS)} {
    append out_dir _no_drivers
    file mkdir $out_dir
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set sdc $out_dir/constraints.sdc
    set target [open $sdc w]
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $target
    puts "report_timing: constraints without port drivers in $sdc"
}
file mkdir $out_dir

# load one corner and one mode, as sign-off does
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database

# Read the parasitics before the constraints, whose port budgets count from the registers' mean
# clock arrival as the extracted wires give it.
read_spef $spef
puts "report_timing: parasitics from $spef"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc write_lines {name lines} {
    global out_dir
    set handle [open $out_dir/$name w]
    puts -nonewline $handle [join $lines \n]
    if {[llength $lines]} { puts $handle "" }
    close $handle
    puts "report_timing: wrote $out_dir/$name ([llength $lines] lines)"
}

# Return 1 for a pin of a macro, by the master's LEF class.
proc on_macro {pin} {
    if {[get_property $pin is_port]} { return 0 }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [[$inst getMaster] isBlock]
}

# Return a figure in ps, or an empty string where the timer has none.
proc figure {object property} {
    set value [get_property $object $property]
    if {$value eq "" || [string match *INF* $value]} { return "" }
    return [format %.2f $value]
}

# worst paths
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1
}
write_lines setup_path.txt [split $text \n]
with_output_to_variable text {
    report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1
}
write_lines hold_path.txt [split $text \n]
report_checks -path_delay max -group_path_count 1 -format json > $out_dir/setup_path.json
report_checks -path_delay min -group_path_count 1 -format json > $out_dir/hold_path.json

# worst slack of every endpoint
set lines [list "endpoint\tsetup\thold"]
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    lappend lines [join [list [get_full_name $pin] [figure $pin slack_max] [figure $pin slack_min]] \t]
}
write_lines endpoints.tsv $lines

# clock arrivals at registers and macro clock pins, from the clock port
set block [ord::get_db_block]
set lines [list "clock\tkind\tpin\tearly\tlate"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set origin [figure $source arrival_max_rise]
    lappend lines [join [list $clock_name port [get_full_name $source] [figure $source arrival_min_rise] $origin] \t]
    foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
        set kind [expr {[on_macro $pin] ? "macro" : "register"}]
        lappend lines [join [list $clock_name $kind [get_full_name $pin] \
            [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]] \t]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            lappend lines [join [list [get_name $clock] macro [get_full_name $pin] \
                [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]] \t]
        }
    }
}
write_lines clock_arrivals.tsv $lines

# Return the far end of a port's worst path, with a mark where it is a macro pin.
proc far_end {port delay} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
        set property endpoint
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
        set property startpoint
    }
    if {![llength $ends]} { return [list "" ""] }
    set pin [get_property [lindex $ends 0] $property]
    return [list [get_full_name $pin] [on_macro $pin]]
}

# ports: slack, arrival and slew at the pin, and the far end of the worst paths
set lines [list "port\tdirection\tsetup\thold\tarrival_max\tarrival_min\tslew_max\tslew_min\tsetup_end\tsetup_macro\thold_end\thold_macro"]
foreach port [get_ports *] {
    lappend lines [join [list [get_full_name $port] [get_property $port direction] \
        [figure $port slack_max] [figure $port slack_min] \
        [figure $port arrival_max] [figure $port arrival_min] \
        [figure $port slew_max] [figure $port slew_min] \
        {*}[far_end $port max] {*}[far_end $port min]] \t]
}
write_lines ports.tsv $lines

# mean clock arrival that the port budgets count from
set lines [list "clock\tmean"]
foreach clock_name {core_clk ring_clk} {
    lappend lines [join [list $clock_name [format %.2f [mean_clock_arrival $clock_name]]] \t]
}
write_lines mean_arrival.tsv $lines

set summary [open $out_dir/summary.txt w]
puts $summary [format "setup_wns %.2f" [sta::worst_slack -max]]
puts $summary [format "hold_wns %.2f" [sta::worst_slack -min]]
close $summary
puts "report_timing: done"
