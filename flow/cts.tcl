# Clock tree

source flow/load.tcl
source_settings backend
source_settings backend_cts
load_backend $FLOW_BUILD/scan_stitch.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer every port, the scan enable too
free_scan_enable
buffer_ports -inputs -outputs

# Walk a clock from its port through buffers, inverters and clock gates. Each net found is
# returned as {net gated inverted sinks}, where sinks counts the register and macro pins on it.
proc clock_nets {port} {
    set found {}
    set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated inverted
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] 1 $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst getFirstOutput] getNet] $gated $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst getFirstOutput] getNet] $gated [expr {!$inverted}]]
            } else {
                incr sinks
            }
        }
        lappend found [list $net $gated $inverted $sinks]
    }
    return $found
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the macro clock pins off the clock before the tree is built, so that the tree builder
# does not give the macros a tree of their own, clocked early against the registers.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $MACRO_CLOCK_PINS} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock"

# build the trees from the clock ports
set options [list -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -sink_clustering_buffer $CTS_SINK_BUFFER \
    -sink_clustering_enable -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -repair_clock_nets -apply_ndr none]
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
    lappend options {*}$::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis {*}$options

# Hang each macro clock pin on the register tree. A macro pin loads its net like fifty register
# pins, so it gets a buffer of its own, placed beside the pin and fed from MACRO_CLOCK_LEAD levels
# above the leaf buffer of the registers that the macro talks to, which clocks the macro a little
# ahead of them. That leaf is the nearest one within reach that clocks some of those registers,
# else the nearest of all.
# Only leaves that no clock gate or odd number of inverters separates from the port qualify, so
# the macro sees the free clock.
set leaves {}
foreach item [clock_nets [lindex $CLOCK_PORTS 0]] {
    lassign $item net gated inverted sinks
    if {!$gated && !$inverted && $sinks > 0} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "no ungated leaf net on [lindex $CLOCK_PORTS 0]"
}

# Distance from a pin to the nearest pin of a net, in database units.
proc distance_to_net {x y net} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [center_of [[$iterm getInst] getBBox]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Nearest of the nets, as {distance net}.
proc nearest_net {x y nets} {
    set best {}
    foreach net $nets {
        set distance [distance_to_net $x $y $net]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return $best
}

set hung [open $REPORTS_DIR/macro_clock_pins.txt w]
set macro_buffers 0
foreach item $macro_pins {
    lassign $item iterm old_net
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set pin_name "[$inst getName]/$pin"
    lassign [center_of [$iterm getBBox]] pin_x pin_y

    # registers that meet the pins timed from this clock pin
    set registers {}
    foreach edge [get_timing_edges -from [get_pins $pin_name]] {
        set data_pin [get_property $edge to_pin]
        if {[get_property $data_pin direction] eq "input"} {
            set ends [get_fanin -to $data_pin -startpoints_only -flat -only_cells]
        } else {
            set ends [get_fanout -from $data_pin -endpoints_only -flat -only_cells]
        }
        foreach cell $ends {
            dict set registers [get_full_name $cell] 1
        }
    }
    set serving {}
    foreach name [dict keys $registers] {
        set register [$block findInst $name]
        if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
        set clock_iterm [$register findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        dict set serving [[$clock_iterm getNet] getName] 1
    }
    set candidates {}
    foreach net $leaves {
        if {[dict exists $serving [$net getName]]} {
            lappend candidates $net
        }
    }

    # the nearest serving leaf, else the nearest leaf
    set reach [expr {$MACRO_CLOCK_REACH * $dbu}]
    set choice [nearest_net $pin_x $pin_y $candidates]
    set reason "[dict size $registers] registers, [llength $candidates] free leaves among theirs"
    if {![llength $choice] || [lindex $choice 0] > $reach} {
        set choice [nearest_net $pin_x $pin_y $leaves]
        append reason ", none within reach"
    }
    lassign $choice distance best

    # a buffer like the leaf's, beside the pin, on the leaf buffer's input net or one further up
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver getFirstInput] getNet]
    for {set level 0} {$level < $MACRO_CLOCK_LEAD} {incr level} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set feed [[[$driver getInst] getFirstInput] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "macro_clock_buffer_[incr macro_buffers]"]
    set net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer getFirstInput] connect $feed
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    set macro_box [$inst getBBox]
    set gap [expr {round($MACRO_CLOCK_BUFFER_GAP * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    set line [format "%-40s beside %-36s %6.1f um, fed from %s (%s)" $pin_name [$best getName] \
        [expr {double($distance) / $dbu}] [$feed getName] $reason]
    puts "cts: $line"
    puts $hung $line
}
close $hung
global_connect
detailed_placement

# Give the trunk nets, which drive no register, the wide and widely spaced rule.
create_ndr -name $CLOCK_NDR -width $CLOCK_NDR_WIDTH -spacing $CLOCK_NDR_SPACING
set trunks 0
foreach port $CLOCK_PORTS {
    foreach item [clock_nets $port] {
        lassign $item net gated inverted sinks
        if {$sinks == 0} {
            assign_ndr -ndr $CLOCK_NDR -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets on rule $CLOCK_NDR"

# Stitch the scan chains again by leaf of the tree. A hop between flops on two leaves sees their
# skew, and most of the hops that the placement order left across leaves needed hold buffers, while
# no hop within a leaf did. Each leaf's flops now follow one another in one chain, with the chains
# cut from west to east and run up and down as before. The scan ports keep their place and buffers.
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# SI pin on a net, if any
proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk each chain from its scan_in port, through the port buffer, flop by flop. The chain's head is
# the net that feeds its first SI, its tail the pin or port that the last QN feeds towards scan_out.
set chain_count [expr {$CORE_CHAINS + 1}]
set heads {}
set tails {}
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[scan_input_on $net] eq ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        if {$next eq ""} {
            error "scan_in\[$chain\] reaches no SI"
        }
        set net $next
    }
    lappend heads $net
    set flops {}
    while {[set si [scan_input_on $net]] ne ""} {
        set flop [$si getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend tails [[$driver getInst] getFirstInput]
    } else {
        lappend tails [$block findBTerm "scan_out\[$chain\]"]
    }
    if {[$net getName] ne [[[lindex $tails end] getNet] getName]} {
        error "chain $chain ends on [$net getName], not on the net to scan_out\[$chain\]"
    }
    lappend chain_flops $flops
}

# Group a chain's flops into units, a synchronizer's two stages as one, on the leaf of the first.
proc leaf_groups {flops} {
    global SYNC_FIRST_STAGE
    set groups {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set members [list $flop]
        if {[string match $SYNC_FIRST_STAGE [$flop getName]]} {
            lappend members [lindex $flops [incr index]]
        }
        dict lappend groups [leaf_of $flop] $members
    }
    return $groups
}

# Centre of a group's flops, as {x y members}.
proc group_entry {units} {
    set x 0
    set y 0
    set count 0
    foreach unit $units {
        foreach flop $unit {
            lassign [center_of [$flop getBBox]] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}] $units]
}

# Visit a group's units nearest first, from where the chain stands.
proc order_units {units from_x from_y} {
    set left $units
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [center_of [[lindex $left $index 0] getBBox]] x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}$unit
        lassign [center_of [[lindex $unit end] getBBox]] from_x from_y
    }
    return $order
}

# Order a strip of groups up its west half and down its east half, each group nearest first.
proc strip_chain {strip} {
    set strip [lsort -integer -index 0 $strip]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set flops {}
    lassign [lindex [concat $west $east] 0] from_x from_y
    foreach group [concat $west $east] {
        set ordered [order_units [lindex $group 2] $from_x $from_y]
        lappend flops {*}$ordered
        lassign [center_of [[lindex $ordered end] getBBox]] from_x from_y
    }
    return $flops
}

# cut the core groups into strips of equal flop count from west to east
set core_groups {}
set core_total 0
foreach flops [lrange $chain_flops 0 [expr {$CORE_CHAINS - 1}]] {
    dict for {leaf units} [leaf_groups $flops] {
        dict lappend core_groups $leaf {*}$units
    }
    incr core_total [llength $flops]
}
set entries [lsort -integer -index 0 [lmap {leaf units} $core_groups {group_entry $units}]]
set new_chains {}
set strip {}
set count 0
foreach entry $entries {
    lappend strip $entry
    foreach unit [lindex $entry 2] {
        incr count [llength $unit]
    }
    if {$count >= ([llength $new_chains] + 1) * double($core_total) / $CORE_CHAINS && [llength $new_chains] < $CORE_CHAINS - 1} {
        lappend new_chains [strip_chain $strip]
        set strip {}
    }
}
lappend new_chains [strip_chain $strip]
if {[llength $new_chains] != $CORE_CHAINS} {
    error "made [llength $new_chains] core chains instead of $CORE_CHAINS"
}
set ring_groups [leaf_groups [lindex $chain_flops $RING_CHAIN]]
lappend new_chains [strip_chain [lmap {leaf units} $ring_groups {group_entry $units}]]

# connect: the head to the first SI, each QN to the next SI, the last QN to the tail
foreach flops $chain_flops {
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
}
set order [open $FLOW_BUILD/scan_chains.tsv w]
set report [open $REPORTS_DIR/scan_chains.txt w]
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $new_chains $chain]
    if {[string match $SYNC_FIRST_STAGE [[lindex $flops end] getName]]} {
        error "chain $chain ends on a synchronizer's first stage"
    }
    set previous [lindex $heads $chain]
    set position 0
    set leaf ""
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        puts $order "$chain\t$position\t[$flop getName]"
        incr position
        if {$leaf ne "" && [leaf_of $flop] ne $leaf} {
            incr crossings
        }
        set leaf [leaf_of $flop]
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous

    set clock [expr {$chain < $CORE_CHAINS ? $CORE_CLOCK_PORT : $RING_CLOCK_PORT}]
    set line [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "cts: $line"
    puts $report $line
}
close $order
close $report
puts "cts: chains stitched by leaf, $crossings hops between leaves"

# port budgets from the built tree, on its estimated wires where the stage times as sign-off
if {$TIME_AS_SIGNOFF} {
    estimate_parasitics -placement
    reread_constraints
} else {
    reread_constraints
    free_scan_enable
    estimate_parasitics -placement
}
timing_summary cts_tree

# repair limits, then setup, then hold, at both corners
if {$TIME_AS_SIGNOFF} {
    free_scan_enable
    repair_design
    hold_scan_enable
} else {
    repair_design
}
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# Repair scan_en's own paths with it free, so that it can still be switched like any core input
# within its port budget. Held at 0, its buffers are untimed and the repair slows them down.
if {$TIME_AS_SIGNOFF} {
    free_scan_enable
    repair_timing -setup -setup_margin $SETUP_MARGIN
    repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
    hold_scan_enable
}

# legalize
detailed_placement
check_placement
estimate_parasitics -placement

# report
timing_summary cts
report_checks -path_delay max -group_path_count 5 -digits 1 > $REPORTS_DIR/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $REPORTS_DIR/cts_hold_paths.rpt
report_design_area

save_stage cts 1
