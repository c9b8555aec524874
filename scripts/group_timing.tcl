# Worst paths into and out of a group of registers

source flow/settings/common.tcl
source flow/settings/backend.tcl

set corner [expr {[info exists ::env(GROUP_CORNER)] ? $::env(GROUP_CORNER) : "SS"}]
set database $::env(GROUP_DB)
set spef $::env(GROUP_SPEF)
set pattern $::env(GROUP_PATTERN)
set out $::env(GROUP_OUT)
puts "group_timing: $pattern in $database at $corner"

# load one corner in functional mode, parasitics before constraints as sign-off reads them
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

set registers [get_cells $pattern]
if {![llength $registers]} {
    puts "group_timing: FAIL no cell named $pattern"
    exit 1
}
puts "group_timing: [llength $registers] cells named $pattern"

# place of an instance, in um
proc place_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "port" }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Worst setup and hold path of each end group, with the places of its start and end.
set report [open $out w]
puts $report "# $pattern, [llength $registers] cells, $database, $spef, corner $corner"
foreach {label direction} {from -from to -to} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $direction $registers -path_delay $delay -group_path_count 5 -sort_by_slack]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set start_inst [file dirname $start]
            set end_inst [file dirname $end]
            set line [format "%-4s %-5s %8.1f ps  %s %s  to  %s %s" $label $check \
                [get_property $path slack] $start [place_of $start_inst] $end [place_of $end_inst]]
            puts "group_timing: $line"
            puts $report $line
        }
    }
}
puts $report ""
with_output_to_variable text {
    report_checks -from $registers -path_delay max -fields {capacitance fanout} -digits 1
}
puts $report $text
with_output_to_variable text {
    report_checks -to $registers -path_delay max -fields {capacitance fanout} -digits 1
}
puts $report $text
close $report
puts "group_timing: wrote $out"
