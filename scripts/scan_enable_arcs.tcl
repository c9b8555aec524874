# Timing arcs that the scan-enable case changes

source flow/settings/common.tcl
source flow/settings/backend.tcl

set corner $::env(REPORT_CORNER)
set out_dir $::env(REPORT_OUT)/$corner
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$FINAL_DIR/$DESIGN_NAME.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$FINAL_DIR/${DESIGN_NAME}_$corner.spef"}]
# setup at the slow corner, hold at the fast one
set side [dict get {SS max FF min} $corner]
file mkdir $out_dir
puts "scan_enable_arcs: functional mode at $corner ($side) from $database"

# load one corner, the parasitics and then the functional constraints, as sign-off does
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# read the timer settings of a hook, where one is given
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
    puts "scan_enable_arcs: timer settings from $::env(TIMER_HOOK)"
    source $::env(TIMER_HOOK)
}
set port [get_ports $SCAN_ENABLE_PORT]

# every instance's master, for counting by cell type
set cells [open $out_dir/cells.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $cells "[string map {\\ ""} [$inst getName]]\t[[$inst getMaster] getName]"
}
close $cells

# every pin's arrival and slew of each edge, and its slack, on this corner's side of the timing
set pins [get_pins *]
puts "scan_enable_arcs: [llength $pins] pins"

proc write_state {state} {
    global out_dir side pins corner
    with_output_to_variable disabled { report_disabled_edges }
    set handle [open $out_dir/disabled_$state.txt w]
    puts -nonewline $handle $disabled
    close $handle

    set handle [open $out_dir/pins_$state.tsv w]
    foreach pin $pins {
        set row [list [get_full_name $pin]]
        foreach property {arrival slew} {
            foreach edge {rise fall} {
                lappend row [get_property $pin ${property}_${side}_$edge]
            }
        }
        puts $handle [join [lappend row [get_property $pin slack_$side]] \t]
    }
    close $handle

    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set handle [open $out_dir/summary_$state.txt w]
    puts $handle [format "%s %s worst %.1f tns %.1f" $corner $side $worst $total]
    close $handle
    puts [format "scan_enable_arcs: %-13s %s %s worst %.1f ps, tns %.1f ps, %d disabled edge lines" \
        $state $corner $side $worst $total [llength [split $disabled \n]]]
    with_output_to_variable paths { report_checks -path_delay $side -group_path_count 3 -digits 1 }
    set handle [open $out_dir/paths_$state.rpt w]
    puts -nonewline $handle $paths
    close $handle
}

# The constraints must hold the enable; a session without the case has nothing to compare.
with_output_to_variable held { report_disabled_edges }
if {[string first "$SCAN_ENABLE_PORT " $held] != 0 && [string first "\n$SCAN_ENABLE_PORT " $held] < 0} {
    puts "scan_enable_arcs: FAIL the constraints do not hold $SCAN_ENABLE_PORT constant"
    exit 1
}
write_state held

# free the enable, then take its own paths out so that what remains is the arcs' effect
unset_case_analysis $port
write_state free
set_false_path -from $port
write_state free_no_port
puts "scan_enable_arcs: wrote $out_dir"
