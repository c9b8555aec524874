# Shared steps of the change stages

source flow/settings/eco_change.tcl

# Register name without escapes and synthesis suffix, as the change list names registers.
proc eco_base_name {name} {
    set plain [string map {\\ {}} $name]
    set cut [string first {$_} $plain]
    return [expr {$cut < 0 ? $plain : [string range $plain 0 [expr {$cut - 1}]]}]
}

proc eco_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# registers of the database by base name
proc eco_registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[eco_is_register $inst]} {
            dict set found [eco_base_name [$inst getName]] $inst
        }
    }
    return $found
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_is_load {iterm} {
    return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"}]
}

# A cell is dead when nothing reads any of its outputs. Registers, clock gates, macros and
# physical cells stay.
proc eco_is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[eco_is_load $other]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

# Remove the named cells if dead, then the cells that only they fed, and return the names removed.
# The queue holds names, since a cell may be queued again after it is gone.
proc eco_sweep {block candidates} {
    set removed {}
    set queue $candidates
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![eco_is_dead $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} {
                lappend inputs $net
            }
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach net $inputs {
            eco_touch $net
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend queue [[$driver getInst] getName]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Nets whose pins a stage changes lose their wires, so that the routers take them anew.
set ::eco_touched {}
proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] 1
    }
}

# Take the wires off the touched nets, and return how many nets that were.
proc eco_unroute_touched {block} {
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Leaf nets of a clock below a net: nets that reach register clock pins through buffers alone.
proc eco_clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst getFirstOutput] getNet]
            } elseif {[eco_is_register $inst]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Leaf net with the register clock pin nearest to a point.
proc eco_nearest_leaf {leaves x y} {
    set best ""
    set best_distance ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![eco_is_register [$iterm getInst]]} continue
            lassign [eco_center [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

proc eco_write_names {path names} {
    set handle [open $path w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

proc eco_read_names {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $names
}
