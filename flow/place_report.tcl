# Timing and checks after placement

source flow/load.tcl
load_stage $FLOW_BUILD/scan_stitch.odb

# Clocks stay ideal until the tree is built: the 33 ps setup uncertainty stands for the tree's
# skew, and the port budgets count from the clock source, which is where the mean arrival sits now.
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# timing at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format end > $REPORTS_DIR/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 > $REPORTS_DIR/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $REPORTS_DIR/place_hold_paths.rpt
report_failing_paths -format tsv -max_count 50 > $REPORTS_DIR/place_failing.tsv

# constraints: every endpoint timed
check_setup -verbose > $REPORTS_DIR/place_check_setup.rpt
set text [read [set handle [open $REPORTS_DIR/place_check_setup.rpt]]]
close $handle
if {[string trim $text] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $text] \n] 0]"
}

# constraints: every name in the SDC matches an object
# The timer only warns about a name that matches nothing, so the SDC is read again into a log and the log is
# searched for those warnings.
log_begin $REPORTS_DIR/place_sdc.log
read_sdc $SDC_FILE
log_end
set handle [open $REPORTS_DIR/place_sdc.log]
foreach line [split [read $handle] \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend failures "sdc: [string trim $line]"
    }
}
close $handle

# macros inside the core, fixed, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

# Vt mix: SLVT share of the standard cells
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# summary
set summary [open $REPORTS_DIR/place_summary.txt w]
foreach {label value} [list \
        "worst setup slack ps" [format %.1f $wns] \
        "total negative slack ps" [format %.1f $tns] \
        "standard cells" $cells \
        "standard cell area um2" [format %.1f $cell_area] \
        "SLVT share pct" [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]] {
    puts [format "place_report: %-26s %s" $label $value]
    puts $summary [format "%-26s %s" $label $value]
}
report_design_area
foreach failure $failures {
    puts "place_report: FAIL $failure"
    puts $summary "FAIL $failure"
}
close $summary
if {[llength $failures]} {
    exit 1
}
