# Scan chain stitching

source flow/load.tcl
source_settings scan
source_settings pins
load_stage $FLOW_BUILD/place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst getFirstInput] getNet]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the scan flops by clock; a synchronizer's two stages travel as one unit
set units [dict create $CORE_CLOCK_PORT {} $RING_CLOCK_PORT {}]
set second_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set name [$inst getName]
    if {[string match $SYNC_FIRST_STAGE $name]} {
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {$second eq "NULL"} {
            error "no second stage for synchronizer $name"
        }
        lappend second_stages [$second getName]
        set members [list $inst $second]
    } else {
        set members [list $inst]
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $port]} {
        error "scan flop $name is clocked from '$port'"
    }
    dict lappend units $port [concat [center $inst] [list $members]]
}
set units_core {}
foreach unit [dict get $units $CORE_CLOCK_PORT] {
    if {[[lindex $unit 2 0] getName] ni $second_stages} { lappend units_core $unit }
}
set units_ring {}
foreach unit [dict get $units $RING_CLOCK_PORT] {
    if {[[lindex $unit 2 0] getName] ni $second_stages} { lappend units_ring $unit }
}

# Order a strip of units up its west half and down its east half, so that the chain starts and
# ends at the south edge.
proc strip_order {strip} {
    set strip [lsort -integer -index 0 $strip]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set flops {}
    foreach unit [concat $west $east] {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
}

# cut the core flops into strips of equal flop count from west to east
set chains {}
set units_core [lsort -integer -index 0 $units_core]
set total 0
foreach unit $units_core { incr total [llength [lindex $unit 2]] }
set strip {}
set count 0
set chain 0
foreach unit $units_core {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($chain + 1) * double($total) / $CORE_CHAINS && $chain < $CORE_CHAINS - 1} {
        lappend chains [strip_order $strip]
        set strip {}
        incr chain
    }
}
lappend chains [strip_order $strip]
if {[llength $chains] != $CORE_CHAINS} {
    error "made [llength $chains] core chains instead of $CORE_CHAINS"
}
lappend chains [strip_order $units_ring]

# Put a scan pin on the south edge below its flop, clear of the pins already there.
set taken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        set box [$bterm getBBox]
        if {[$box yMin] == 0} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
proc place_scan_pin {name x} {
    global taken dbu IO_PLACER_V PIN_PLACES_FILE
    # a pin from the settings' list of places stays where the pin stage put it
    if {[info exists PIN_PLACES_FILE] && $PIN_PLACES_FILE ne "" && [dict exists [pin_places $PIN_PLACES_FILE] $name]} {
        return
    }
    set step [expr {$dbu / 2}]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach other $taken {
            if {abs($other - $x) < $step} { set clear 0; incr x $step; break }
        }
    }
    lappend taken $x
    place_pin -pin_name $name -layer $IO_PLACER_V -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
}

# Remove a buffer or tie cell whose output nothing reads, and then its own driver if that is left unread too.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} { return }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} { return }
        set input "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set input [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
set report [open $REPORTS_DIR/scan_chains.txt w]
set order [open $FLOW_BUILD/scan_chains.tsv w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[string match $SYNC_FIRST_STAGE [[lindex $flops end] getName]]} {
        error "chain $chain ends on a synchronizer's first stage"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    place_scan_pin [$scan_in getName] [lindex [center [lindex $flops 0]] 0]
    place_scan_pin [$scan_out getName] [lindex [center [lindex $flops end]] 0]

    set previous [$scan_in getNet]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        puts $order "$chain\t$position\t[$flop getName]"
        incr position
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $qn connect $previous
        }
    }

    # The RTL ties scan_out low, so the port leaves its tie cell and port buffer for the chain's last QN.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_driver $tied

    set clock [expr {$chain < $CORE_CHAINS ? $CORE_CLOCK_PORT : $RING_CLOCK_PORT}]
    set line [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "scan_stitch: $line"
    puts $report $line
}
close $report
close $order

# legalize the placement into the rows
detailed_placement
check_placement

# Hold the spare cells where the cover put them. The legalization after the clock tree otherwise moves
# a spare flop far from its group, which then no longer covers the rows it was placed for.
if {$SPARE_HOLD} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_cell_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "scan_stitch: $held spare cells held in place"
}

save_stage scan_stitch 1
