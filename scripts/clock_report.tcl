# Clock insertion delay and skew

source flow/settings/common.tcl
source flow/settings/backend.tcl

set database $::env(CLOCK_REPORT_DB)
set corner SS
set clock_name [expr {[info exists ::env(CLOCK_REPORT_CLOCK)] ? $::env(CLOCK_REPORT_CLOCK) : "core_clk"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set report_file [expr {[info exists ::env(CLOCK_REPORT_FILE)] ? $::env(CLOCK_REPORT_FILE) : "$REPORTS_DIR/clock_report.txt"}]

# read the slow corner alone, with the clocks propagated
puts "clock_report: reading $database at $corner"
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $TECH_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# parasitics: extracted where the stage left them, else estimated from the placement
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    puts "clock_report: parasitics from $::env(CLOCK_REPORT_SPEF)"
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    puts "clock_report: parasitics estimated from the placement"
    estimate_parasitics -placement
}

# sinks: register clock pins and the clock pins of the macros
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    dict set sinks [get_full_name $pin] register
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}
puts "clock_report: [dict size $sinks] sinks on $clock_name"

# late arrival of the rising edge at each sink
set head "($clock_name ^) r "
set arrivals {}
set missing 0
dict for {name kind} $sinks {
    with_output_to_variable text [list report_arrival -digits 2 [get_pins $name]]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        incr missing
        continue
    }
    lappend arrivals [list $late $name $kind]
}
if {![llength $arrivals]} {
    puts "clock_report: FAIL no sink of $clock_name has a propagated arrival"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set total 0.0
foreach item $arrivals { set total [expr {$total + [lindex $item 0]}] }
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

# report
set report [open $report_file w]
proc say {handle text} {
    puts "clock_report: $text"
    puts $handle $text
}
say $report "database          $database"
say $report "clock             $clock_name at $corner, late arrival of the rising edge"
say $report "sinks             [llength $arrivals] ([llength [lsearch -all -index 2 $arrivals macro]] macro pins), $missing without an arrival"
say $report [format "insertion delay   %.1f ps (limit %.1f)" $latest $insertion_limit]
say $report [format "earliest sink     %.1f ps" $earliest]
say $report [format "mean arrival      %.1f ps" $mean]
say $report [format "skew              %.1f ps (limit %.1f)" $skew $skew_limit]
say $report "earliest sinks"
foreach item [lrange $arrivals 0 4] {
    say $report [format "  %8.1f  %-6s %s" {*}$item]
}
say $report "latest sinks"
foreach item [lrange $arrivals end-4 end] {
    say $report [format "  %8.1f  %-6s %s" {*}$item]
}
say $report "sinks by arrival, 10 ps bins"
set bins {}
foreach item $arrivals {
    dict incr bins [expr {int(floor([lindex $item 0] / 10.0)) * 10}]
}
dict for {bin count} $bins {
    say $report [format "  %5d..%-5d %6d" $bin [expr {$bin + 10}] $count]
}
say $report "macro clock pins"
foreach item $arrivals {
    if {[lindex $item 2] eq "macro"} {
        say $report [format "  %8.1f  %s" [lindex $item 0] [lindex $item 1]]
    }
}

# judge
set failed 0
if {$latest > $insertion_limit} {
    say $report [format "FAIL insertion delay %.1f ps is over %.1f ps" $latest $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    say $report [format "FAIL skew %.1f ps is over %.1f ps" $skew $skew_limit]
    set failed 1
}
if {$missing} {
    say $report "FAIL $missing sinks have no arrival of $clock_name"
    set failed 1
}
if {!$failed} {
    say $report "PASS"
}
close $report
exit $failed
