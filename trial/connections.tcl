# Trial top pins and supplies

source trial/settings.tcl
read_db $TRIAL_BUILD/$TOP_NAME.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $TRIAL_BUILD/connections.txt w]

proc touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
          [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# {layer box} of each wire and via of a net; a via counts on both of its metal layers
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend shapes [list [[$via getBottomLayer] getName] $box] [list [[$via getTopLayer] getName] $box]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] $box]
        }
    }
    return $shapes
}

# {layer box} of each metal shape of an instance pin, placed
proc iterm_shapes {iterm} {
    set shapes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $shapes
}

proc reached {pin_shapes wires} {
    foreach pin $pin_shapes {
        lassign $pin layer box
        foreach wire $wires {
            if {[lindex $wire 0] eq $layer && [touches $box [lindex $wire 1]]} {
                return 1
            }
        }
    }
    return 0
}

# check every pin of every signal net for a wire of its own net on one of its shapes
set pins 0
set reached_pins 0
set block_pins 0
set block_reached 0
set highest 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terminals [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terminals] < 2} continue
    set wires [wire_shapes $net]
    foreach wire $wires {
        set number [string range [lindex $wire 0] 1 end]
        if {[string is integer -strict $number]} {
            set highest [expr {max($highest, $number)}]
        }
    }
    foreach iterm [$net getITerms] {
        set on_block [expr {[[$iterm getInst] getName] eq $BLOCK_INSTANCE}]
        incr pins
        incr block_pins $on_block
        if {[reached [iterm_shapes $iterm] $wires]} {
            incr reached_pins
            incr block_reached $on_block
        } else {
            puts $report "unreached [[$iterm getInst] getName]/[[$iterm getMTerm] getName] net [$net getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        incr pins
        if {[reached [bterm_shapes $bterm] $wires]} {
            incr reached_pins
        } else {
            puts $report "unreached port [$bterm getName] net [$net getName]"
        }
    }
}
puts $report "pins $pins reached $reached_pins"
puts $report "block_pins $block_pins reached $block_reached"
puts $report "highest_wire_layer M$highest"
puts "trial: $reached_pins of $pins pins reached, $block_reached of $block_pins on the block, wires up to M$highest"

# check the wiring for opens with the router's own command, where a hook gives it
if {[info exists ::env(TRIAL_WIRING_HOOK)] && $::env(TRIAL_WIRING_HOOK) ne ""} {
    source $::env(TRIAL_WIRING_HOOK)
    puts $report "wiring_faults $wiring_faults"
    puts "trial: $wiring_faults wiring faults"
} else {
    puts $report "wiring_faults not_run"
    puts "trial: wiring check not run, no hook"
}

# check each supply strap of the block for a top strap of its own net laid over it
set block_inst [$block findInst $BLOCK_INSTANCE]
set straps 0
set joined 0
foreach iterm [$block_inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        puts $report "unjoined [[$iterm getMTerm] getName]: no net"
        continue
    }
    set top_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend top_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach pin [iterm_shapes $iterm] {
        lassign $pin layer box
        if {$layer ne "M7"} continue
        incr straps
        set covered 0
        foreach strap $top_straps {
            if {[lindex $strap 0] <= [lindex $box 0] && [lindex $strap 2] >= [lindex $box 2] && [touches $strap $box]} {
                set covered [expr {$covered + min([lindex $strap 3], [lindex $box 3]) - max([lindex $strap 1], [lindex $box 1])}]
            }
        }
        set length [expr {[lindex $box 3] - [lindex $box 1]}]
        if {$covered >= $length} {
            incr joined
        } else {
            puts $report [format "unjoined %s strap at x %.3f: %.1f%% covered" [$net getName] \
                [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}] [expr {100.0 * $covered / $length}]]
        }
    }
}
puts $report "block_straps $straps joined $joined"
puts "trial: $joined of $straps block supply straps joined by a top strap over their whole length"

# connectivity of each supply net from the top straps down to every cell and the block
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} result]
    puts $report "power_grid $net [expr {$status ? "error" : "ok"}] $result"
    puts "trial: check_power_grid $net: [expr {$status ? "error $result" : "ok"}]"
}
close $report
