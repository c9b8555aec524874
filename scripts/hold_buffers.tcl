# Hold buffers by class, mode and corner

source flow/load.tcl
source flow/settings/backend.tcl

set database [expr {[info exists ::env(HOLD_REPORT_DB)] ? $::env(HOLD_REPORT_DB) : "$FINAL_DIR/$DESIGN_NAME.odb"}]
set report_file [expr {[info exists ::env(HOLD_REPORT_FILE)] ? $::env(HOLD_REPORT_FILE) : "$REPORTS_DIR/hold_buffers.rpt"}]
set table_file [file rootname $report_file].tsv
# cells that the hold repair inserts, by instance name
set buffer_pattern {^hold[0-9]+$}
set signoff_scenes {SS FF shift_SS shift_FF}
# the repair's own view: functional mode with the scan enable free
set repair_scenes {SS FF}

# read both modes and corners, with extracted parasitics where the database has them
puts "hold_buffers: reading $database"
load_backend $database
set spef_base [file rootname $database]
if {[file exists ${spef_base}_SS.spef]} {
    foreach corner $CORNERS {
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene ${spef_base}_$corner.spef
        }
    }
    set parasitics "extracted, [file tail ${spef_base}]_*.spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "hold_buffers: parasitics $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# find the hold buffers, and the logic cell area with them
set buffers {}
set masters {}
set buffer_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] || [$master isBlock]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[regexp $buffer_pattern [$inst getName]]} {
        dict set buffers [$inst getName] $inst
        dict incr masters [$master getName]
        set buffer_area [expr {$buffer_area + [area_of $inst]}]
    }
}
puts "hold_buffers: [dict size $buffers] hold buffers among $cell_count cells"

# Follow each buffer through the chain that it belongs to, down to the pins that it delays.
proc is_hold_buffer {inst} {
    global buffer_pattern
    return [regexp $buffer_pattern [$inst getName]]
}
proc served_endpoints {inst} {
    set ends {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current getFirstOutput] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            dict set ends [get_full_name [get_ports [$bterm getName]]] 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend queue $load
                continue
            }
            set name "[$load getName]/[[$iterm getMTerm] getName]"
            if {[[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL" || [$load findITerm clk] ne "NULL"} {
                dict set ends $name 1
            } else {
                foreach pin [get_fanout -from [get_pins $name] -endpoints_only -flat] {
                    dict set ends [get_full_name $pin] 1
                }
            }
        }
    }
    return [dict keys $ends]
}

set buffer_ends {}
set endpoints {}
dict for {name inst} $buffers {
    set ends [served_endpoints $inst]
    dict set buffer_ends $name $ends
    foreach end $ends {
        dict lappend endpoints $end $name
    }
}
puts "hold_buffers: [dict size $endpoints] endpoints behind them"

# Find the object of a pin or port name.
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}

# Worst early path to a pin at a scene, as {slack start hold_delay}, where hold_delay is what
# the hold buffers on that path add. Slack without them is the first less the last.
proc early_path {name scene} {
    global buffer_pattern
    set ends [find_timing_paths -to [pin_object $name] -path_delay min -scenes $scene]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set added 0.0
    set previous {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[llength $previous] && [get_property $pin direction] eq "output"} {
            lassign $previous previous_pin previous_arrival
            set cell [get_property $pin instance]
            if {[llength $cell] && [regexp $buffer_pattern [get_full_name $cell]] &&
                [get_property $previous_pin instance] eq $cell} {
                set added [expr {$added + $arrival - $previous_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] $added]
}

# time every served endpoint at the sign-off scenes
set timing {}
dict for {end names} $endpoints {
    foreach scene $signoff_scenes {
        dict set timing $end $scene [early_path $end $scene]
    }
}

# and in the repair's view, with the scan enable free in functional mode
free_scan_enable
dict for {end names} $endpoints {
    foreach scene $repair_scenes {
        dict set timing $end repair_$scene [early_path $end $scene]
    }
}
reread_constraints

# Early arrival of a pin's rising clock edge at a scene, from the arrival report.
proc clock_arrival {pin scene which} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {$which eq "early" ? $early : $late}]
}

proc instance_of {pin_name} {
    global block
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    return $inst
}

proc clock_net_of {inst} {
    if {$inst eq "NULL"} {
        return ""
    }
    foreach pin {CLK clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# Sort each endpoint into a class by its ends, and find the scenes that need the delay: those
# where the slack without the hold buffers is under 0 with the clock uncertainty counted.
set classes {scan_hop scan_enable port sram functional}
set end_info {}
dict for {end names} $endpoints {
    set worst ""
    set worst_scene ""
    set start ""
    set failing {}
    foreach scene $signoff_scenes {
        set path [dict get $timing $end $scene]
        if {![llength $path]} continue
        lassign $path slack from added
        set without [expr {$slack - $added}]
        if {$without < 0} {
            lappend failing $scene
        }
        if {$worst eq "" || $without < $worst} {
            set worst $without
            set worst_scene $scene
            set start $from
        }
    }
    set repair_worst ""
    foreach scene $repair_scenes {
        set path [dict get $timing $end repair_$scene]
        if {![llength $path]} continue
        lassign $path slack from added
        set without [expr {$slack - $added}]
        if {$repair_worst eq "" || $without < $repair_worst} {
            set repair_worst $without
        }
        if {$start eq ""} {
            set start $from
        }
    }

    # class
    set end_inst [instance_of $end]
    set start_inst [instance_of $start]
    set end_pin [lindex [split $end /] end]
    if {$end_inst ne "NULL" && $end_pin eq "SE"} {
        set class scan_enable
    } elseif {$start_inst eq "NULL" || $end_inst eq "NULL"} {
        set class port
    } elseif {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
        set class sram
    } elseif {$end_pin eq "SI"} {
        set class scan_hop
    } else {
        set class functional
    }

    # need, by mode and by corner
    set modes {}
    set corners {}
    foreach scene $failing {
        dict set modes [expr {[string match shift_* $scene] ? "shift" : "func"}] 1
        dict set corners [string map {shift_ ""} $scene] 1
    }
    if {$worst eq "" && $repair_worst ne ""} {
        set need "repair only"
    } elseif {[llength $failing]} {
        set need [join [lsort [dict keys $modes]] +]
    } else {
        set need "margin only"
    }
    set corner [expr {[dict size $corners] ? [join [lsort [dict keys $corners]] +] : "-"}]

    # the launch and capture clocks, for paths between registers
    set same_leaf ""
    set skew ""
    if {$start_inst ne "NULL" && $end_inst ne "NULL" && $class in {scan_hop functional}} {
        set same_leaf [expr {[clock_net_of $start_inst] eq [clock_net_of $end_inst] ? "same" : "other"}]
        set launch [clock_arrival [get_pins [$start_inst getName]/CLK] FF early]
        set capture [clock_arrival [get_pins [$end_inst getName]/CLK] FF late]
        if {$launch ne "" && $capture ne ""} {
            set skew [expr {$capture - $launch}]
        }
    }
    dict set end_info $end [list $class $need $corner $worst $worst_scene $repair_worst $start $same_leaf $skew]
}

# A buffer takes the class and need of the endpoint behind it with the least slack without buffers.
set buffer_info {}
dict for {name ends} $buffer_ends {
    set best ""
    foreach end $ends {
        set info [dict get $end_info $end]
        set worst [lindex $info 3]
        if {$worst eq ""} {
            set worst [lindex $info 5]
        }
        if {$best eq "" || ($worst ne "" && $worst < [lindex $best 1])} {
            set best [list $end $worst]
        }
    }
    if {$best eq ""} {
        dict set buffer_info $name [list unknown "no endpoint" - "" ""]
        continue
    }
    set end [lindex $best 0]
    dict set buffer_info $name [list {*}[lrange [dict get $end_info $end] 0 2] $end [llength $ends]]
}

# tables
set report [open $report_file w]
proc say {handle text} {
    puts "hold_buffers: $text"
    puts $handle $text
}
proc count_by {info index value} {
    set count 0
    dict for {name fields} $info {
        if {[lindex $fields $index] eq $value} {
            incr count
        }
    }
    return $count
}
proc values_of {info index} {
    set found {}
    dict for {name fields} $info {
        dict set found [lindex $fields $index] 1
    }
    return [lsort [dict keys $found]]
}

say $report "database          $database"
say $report "parasitics        $parasitics"
say $report "cells             $cell_count, [format %.1f $cell_area] um2 (fill, decap, taps and macros left out)"
say $report [format "hold buffers      %d, %.1f um2, %.1f%% of the cells" [dict size $buffers] $buffer_area \
    [expr {100.0 * [dict size $buffers] / max($cell_count, 1)}]]
dict for {master count} $masters {
    say $report [format "  %-24s %6d" $master $count]
}
say $report "endpoints behind hold buffers  [dict size $endpoints]"
foreach scene $signoff_scenes {
    say $report [format "%-10s setup WNS %8.1f  hold WNS %8.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

set needs [values_of $buffer_info 1]
set corners [values_of $buffer_info 2]
say $report ""
say $report "Buffers by class and need (the modes whose scenes fail without the buffers)"
say $report [format "%-12s %7s  %s" class total [join [lmap need $needs {format %-12s $need}] ""]]
foreach class [concat $classes [expr {[count_by $buffer_info 0 unknown] ? "unknown" : ""}]] {
    set row [format "%-12s %7d  " $class [count_by $buffer_info 0 $class]]
    foreach need $needs {
        set count 0
        dict for {name fields} $buffer_info {
            if {[lindex $fields 0] eq $class && [lindex $fields 1] eq $need} { incr count }
        }
        append row [format %-12s $count]
    }
    say $report $row
}
say $report ""
say $report "Buffers by class and corner (the corners whose scenes fail without the buffers)"
say $report [format "%-12s %s" class [join [lmap corner $corners {format %-10s $corner}] ""]]
foreach class $classes {
    set row [format "%-12s " $class]
    foreach corner $corners {
        set count 0
        dict for {name fields} $buffer_info {
            if {[lindex $fields 0] eq $class && [lindex $fields 2] eq $corner} { incr count }
        }
        append row [format %-10s $count]
    }
    say $report $row
}

# endpoints by class, with the slack that they would have without buffers
say $report ""
say $report "Endpoints by class: count, and worst slack without the buffers at the sign-off scenes (ps)"
foreach class $classes {
    set slacks {}
    dict for {end info} $end_info {
        if {[lindex $info 0] eq $class && [lindex $info 3] ne ""} {
            lappend slacks [lindex $info 3]
        }
    }
    if {![llength $slacks]} {
        say $report [format "  %-12s %6d" $class 0]
        continue
    }
    set slacks [lsort -real $slacks]
    set met [llength [lmap slack $slacks {if {$slack >= 0} {set slack} else continue}]]
    say $report [format "  %-12s %6d  worst %7.1f  median %7.1f  met without %6d" $class [llength $slacks] \
        [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $met]
}

# scan hops and register paths by leaf
say $report ""
say $report "Register paths behind hold buffers, by leaf of the two clock pins (skew at FF, capture late less launch early)"
foreach class {scan_hop functional} {
    foreach leaf {same other} {
        set skews {}
        dict for {end info} $end_info {
            if {[lindex $info 0] eq $class && [lindex $info 7] eq $leaf && [lindex $info 8] ne ""} {
                lappend skews [lindex $info 8]
            }
        }
        if {![llength $skews]} {
            say $report [format "  %-12s %-6s %6d" $class $leaf 0]
            continue
        }
        set skews [lsort -real $skews]
        say $report [format "  %-12s %-6s %6d  skew median %6.1f  largest %6.1f" $class $leaf [llength $skews] \
            [lindex $skews [expr {[llength $skews] / 2}]] [lindex $skews end]]
    }
}

# every scan hop, found by walking back from each SI pin through hold buffers to a QN
set hops {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    set delayed 0
    set launch ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[is_hold_buffer $source]} {
            incr delayed
            set net [[$source getFirstInput] getNet]
            continue
        }
        if {[[$driver getMTerm] getName] eq "QN"} {
            set launch $source
        }
        break
    }
    if {$launch eq ""} continue
    set leaf [expr {[clock_net_of $launch] eq [clock_net_of $inst] ? "same" : "other"}]
    dict incr hops "$leaf hops"
    dict incr hops "$leaf buffers" $delayed
    if {$delayed} {
        dict incr hops "$leaf delayed"
    }
}
say $report ""
say $report "Scan hops by leaf of the two flops"
foreach leaf {same other} {
    foreach key {hops delayed buffers} {
        if {![dict exists $hops "$leaf $key"]} {
            dict set hops "$leaf $key" 0
        }
    }
    say $report [format "  %-6s leaf  %6d hops, %5d of them delayed, with %5d hold buffers" $leaf \
        [dict get $hops "$leaf hops"] [dict get $hops "$leaf delayed"] [dict get $hops "$leaf buffers"]]
}
close $report

# one line a buffer
set table [open $table_file w]
puts $table "buffer\tmaster\tclass\tneed\tcorner\tendpoint\tendpoints\tslack_without_ps\tscene\trepair_view_ps\tstart\tleaf\tskew_ps"
dict for {name fields} $buffer_info {
    lassign $fields class need corner end count
    set info [expr {[dict exists $end_info $end] ? [dict get $end_info $end] : {}}]
    puts $table [join [list $name [[[dict get $buffers $name] getMaster] getName] $class $need $corner $end $count \
        [lindex $info 3] [lindex $info 4] [lindex $info 5] [lindex $info 6] [lindex $info 7] [lindex $info 8]] \t]
}
close $table
puts "hold_buffers: wrote $report_file and $table_file"
