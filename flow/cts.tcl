# Clock tree

source flow/load.tcl
source flow/settings/backend.tcl
source flow/settings/backend_cts.tcl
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
# pins, so it gets a buffer of its own, placed beside the pin and fed from the same net as the leaf
# buffer of the registers that the macro talks to, which puts the macro level with them. That leaf
# is the nearest one within reach that clocks some of those registers, else the nearest of all.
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

    # a buffer like the leaf's, beside the pin, on the leaf buffer's input net
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver getFirstInput] getNet]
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

    set line [format "%-40s beside %-36s %6.1f um (%s)" $pin_name [$best getName] \
        [expr {double($distance) / $dbu}] $reason]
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

# port budgets from the built tree
reread_constraints
free_scan_enable
estimate_parasitics -placement
timing_summary cts_tree

# repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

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
