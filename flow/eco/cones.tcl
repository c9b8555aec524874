# Changed cones

source flow/load.tcl
source flow/eco/common.tcl
read_db $ECO_START_DB
puts "cones: read $ECO_START_DB"

set block [ord::get_db_block]
set db [ord::get_db]

# read the change list
set edits {}
set handle [open $ECO_BUILD/changes/edits.tsv]
foreach line [split [read $handle] \n] {
    if {$line ne ""} {
        lappend edits [split $line \t]
    }
}
close $handle
set registers [eco_registers $block]
puts "cones: [llength $edits] edits, [dict size $registers] registers in the database"

proc new_name {text} {
    global ECO_PREFIX
    return $ECO_PREFIX[regsub -all {[^A-Za-z0-9_]} [string trim $text _] _]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

proc iterm_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [new_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]]
        $iterm connect $net
    }
    return $net
}

# An input port reaches the logic through its port buffer, whose output is the net to join.
proc input_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

# nets of the copy: new ones, and the leaves that join the existing logic
set nets {}
set made_nets 0
foreach edit $edits {
    lassign $edit kind key source name pin
    if {$kind ne "net"} continue
    switch $source {
        new {
            set net [odb::dbNet_create $block [new_name $key]]
            incr made_nets
        }
        register {
            set net [iterm_net [[dict get $registers $name] findITerm $pin]]
        }
        port {
            set net [input_port_net $name]
        }
        macro {
            set net [iterm_net [[find_cell $name] findITerm $pin]]
        }
        clock_gate {
            set net [iterm_net [[find_cell $name] findITerm GCLK]]
        }
        default {
            error "net $key comes from $source, which the change cannot join"
        }
    }
    eco_touch $net
    dict set nets $key $net
}
puts "cones: $made_nets new nets, [expr {[dict size $nets] - $made_nets}] joined to existing ones"

# cells of the copy, and the new registers
set added {}
set new_registers {}
foreach edit $edits {
    lassign $edit kind name master
    if {$kind ni {cell register}} continue
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "no cell $master"
    }
    if {$kind eq "cell"} {
        set inst_name [new_name $name]
    } else {
        set inst_name [string map {[ \\[ ] \\]} $name]
        dict set new_registers $name [lrange $edit 3 4]
    }
    set inst [odb::dbInst_create $block $library_cell $inst_name]
    dict set cells $name $inst
    lappend added $inst
}
foreach edit $edits {
    lassign $edit kind name pin key
    if {$kind ne "pin"} continue
    [[dict get $cells $name] findITerm $pin] connect [dict get $nets $key]
}
dict for {name clock} $new_registers {
    dict set registers [eco_base_name $name] [dict get $cells $name]
}
puts "cones: [llength $added] cells made, [dict size $new_registers] of them new registers"

# Rewire each changed point to its new cone. The nets left behind may now feed nothing.
set seeds {}
set rewired 0
foreach edit $edits {
    lassign $edit kind point_kind name pin key
    if {$kind ne "point"} continue
    switch $point_kind {
        register {
            set iterm [[dict get $registers $name] findITerm $pin]
        }
        clock_gate - macro {
            set iterm [[find_cell $name] findITerm $pin]
        }
        port {
            # the key of a port point is in the fourth field
            set key $pin
            set driver [[[$block findBTerm $name] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "output $name has no port buffer"
            }
            set iterm [[$driver getInst] getFirstInput]
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
            lappend seeds [[$driver getInst] getName]
        }
        $iterm disconnect
    }
    $iterm connect [dict get $nets $key]
    incr rewired
}
puts "cones: $rewired points rewired"

# Take each removed register out of its scan chain: whatever its output fed in the chain
# (the next scan input, a hold buffer, the scan output's buffer) takes the net of its own scan
# input. Nothing else may still read it.
set removed_registers {}
foreach edit $edits {
    lassign $edit kind name
    if {$kind ne "remove"} continue
    set inst [dict get $registers $name]
    set scan_input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "SI" && ![regexp {^(BUF|HB)} [[$reader getMaster] getName]]} {
            error "removed register $name still feeds [$reader getName]/$pin"
        }
        $iterm disconnect
        $iterm connect $scan_input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_input
    }
    eco_touch $scan_input
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        eco_touch $net
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend seeds [[$driver getInst] getName]
            }
        }
    }
    lappend removed_registers [$inst getName]
    odb::dbInst_destroy $inst
    dict unset registers $name
}

# sweep what no longer feeds anything
set swept [eco_sweep $block $seeds]
puts "cones: [llength $removed_registers] registers removed, [llength $swept] dead cells swept"

# Estimate a place for each new cell: the mean of the places that its nets lead to, the driver
# for an input and the loads for an output. New cells start unplaced and count once they have
# a place.
set dbu [$block getDbUnitsPerMicron]
set placed {}
proc pin_place {iterm} {
    global placed
    set inst [$iterm getInst]
    if {[dict exists $placed [$inst getName]]} {
        return [dict get $placed [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} {
        return [eco_center $inst]
    }
    return {}
}
proc net_place {net inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set place [pin_place $iterm]
        if {![llength $place]} continue
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set round 0} {$round < $ECO_PLACE_ROUNDS} {incr round} {
    set next {}
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[$iterm isOutputSignal]} {
                set place [net_place $net $inst]
            } else {
                set driver [$net getFirstOutput]
                set place [expr {$driver eq "NULL" ? {} : [pin_place $driver]}]
            }
            if {[llength $place]} {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set placed $next
}
set unplaced 0
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        incr unplaced
        continue
    }
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} {
    error "$unplaced new cells are wired to nothing placed"
}
puts "cones: places estimated for [llength $added] cells in $ECO_PLACE_ROUNDS rounds"

# Hang each new register, and each register that changed its clock, on the nearest leaf of its
# clock: the port's own tree, or the tree below its clock gate.
proc clock_root {source name} {
    set block [ord::get_db_block]
    if {$source eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    if {$source eq "clock_gate"} {
        return [[[find_cell $name] findITerm GCLK] getNet]
    }
    error "clock source $source $name is neither a port nor a clock gate"
}
set groups {}
set tree_leaves {}
foreach edit $edits {
    lassign $edit kind name
    if {$kind eq "register"} {
        lassign $edit kind name master source root
        set inst [dict get $cells $name]
    } elseif {$kind eq "clock"} {
        lassign $edit kind name source root
        set inst [dict get $registers $name]
    } else {
        continue
    }
    set leaves [eco_clock_leaves [clock_root $source $root]]
    lassign [eco_center $inst] x y
    set leaf [eco_nearest_leaf $leaves $x $y]
    if {$leaf eq ""} {
        error "no leaf of $source $root for [$inst getName]"
    }
    dict lappend groups [$leaf getName] $inst
    dict set tree_leaves [$leaf getName] $leaves
}

proc hang {inst net} {
    set clock_pin [$inst findITerm CLK]
    eco_touch [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    eco_touch $net
}

# Cut a group of registers in halves across its longer side until each part fits a leaf.
proc clusters {insts size} {
    if {[llength $insts] <= $size} {
        return [list $insts]
    }
    set xs [lmap inst $insts {lindex [eco_center $inst] 0}]
    set ys [lmap inst $insts {lindex [eco_center $inst] 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [eco_center $inst] $index] $inst}]] {
        lindex $item 1
    }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

# Leaf buffer nearest to a point, among the drivers of a clock's leaves.
proc nearest_leaf_buffer {leaves x y} {
    set best ""
    set best_distance ""
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [eco_center [$driver getInst]] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    return $best
}

# A leaf takes its new registers while it stays within the tree's cluster size. Beyond that the
# new registers are cut into compact clusters of that size, each on a leaf buffer of its own: a
# twin of the nearest leaf buffer of the same clock, fed from that buffer's net, so that it clocks
# them at the same level of the tree.
set hung 0
set clock_buffers 0
set new_leaves {}
dict for {leaf_name insts} $groups {
    set leaf [$block findNet $leaf_name]
    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set driver [$leaf getFirstOutput]
    if {$sinks + [llength $insts] <= $ECO_LEAF_SINKS_ADDED || $driver eq "NULL"
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        foreach inst $insts {
            hang $inst $leaf
            incr hung
        }
        continue
    }
    foreach chunk [clusters $insts $ECO_LEAF_SINKS] {
        set sum_x 0
        set sum_y 0
        foreach inst $chunk {
            lassign [eco_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $chunk]}]
        set y [expr {$sum_y / [llength $chunk]}]
        set twin [nearest_leaf_buffer [dict get $tree_leaves $leaf_name] $x $y]
        set feed [[$twin getFirstInput] getNet]
        incr clock_buffers
        set buffer [odb::dbInst_create $block [$twin getMaster] "${ECO_PREFIX}clock_buffer_$clock_buffers"]
        set net [odb::dbNet_create $block "${ECO_PREFIX}clock_$clock_buffers"]
        $net setSigType CLOCK
        [$buffer getFirstInput] connect $feed
        [$buffer getFirstOutput] connect $net
        eco_touch $feed
        foreach inst $chunk {
            hang $inst $net
            incr hung
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        dict lappend new_leaves [$feed getName] $buffer
    }
}

# A net above the leaves that takes more than a few new leaf buffers would clock all its leaves
# late. Those new buffers then get a branch of their own: a twin of the net's driver, fed from the
# net above it, so that the new leaves stay at the depth of the old ones.
set branches 0
dict for {feed_name buffers} $new_leaves {
    if {[llength $buffers] <= $ECO_FEED_ADDED} continue
    set feed [$block findNet $feed_name]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set twin [$driver getInst]
    set above [[$twin getFirstInput] getNet]
    incr branches
    set branch [odb::dbInst_create $block [$twin getMaster] "${ECO_PREFIX}clock_branch_$branches"]
    set net [odb::dbNet_create $block "${ECO_PREFIX}clock_trunk_$branches"]
    $net setSigType CLOCK
    [$branch getFirstInput] connect $above
    [$branch getFirstOutput] connect $net
    eco_touch $above
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
        set input [$buffer getFirstInput]
        $input disconnect
        $input connect $net
        lassign [eco_center $buffer] x y
        incr sum_x $x
        incr sum_y $y
    }
    $branch setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $branch setPlacementStatus PLACED
    lappend added $branch
}
puts "cones: $hung registers hung on clock leaves, $clock_buffers new leaf buffers on $branches new branches"

# supply pins, wires of the touched nets, and the lists for the later stages
global_connect
set unrouted [eco_unroute_touched $block]
puts "cones: $unrouted nets lose their wires"
eco_write_names $ECO_BUILD/cones_added.txt [lmap inst $added {$inst getName}]
eco_write_names $ECO_BUILD/cones_removed.txt [concat $removed_registers $swept]
eco_write_names $ECO_BUILD/cones_nets.txt [dict keys $::eco_touched]

set report [open $REPORTS_DIR/cones.txt w]
puts $report "cells added         [llength $added]"
puts $report "registers added     [dict size $new_registers]"
puts $report "registers removed   [llength $removed_registers]"
puts $report "cells swept         [llength $swept]"
puts $report "points rewired      $rewired"
puts $report "nets touched        $unrouted"
close $report

save_stage cones
