# Winding control on spare cells

source flow/load.tcl
source_settings backend
source_settings metal_eco
load_backend $env(METAL_ECO_START_DB)

# the base's parasitics, for the slack of the paths that the change touches
set start_folder [file dirname $env(METAL_ECO_START_DB)]
foreach corner $CORNERS {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $start_folder/${DESIGN_NAME}_$corner.spef
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $REPORTS_DIR/metal_eco_edits.txt w]
proc note {text} {
    global report
    puts "metal_eco: $text"
    puts $report $text
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal_eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# A net traced back through buffers and inverters: the first net driven by anything else, and
# whether an odd number of inverters lies between.
proc root {net} {
    set inverted 0
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return [list $net $inverted]
        }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return [list $net $inverted]
        }
        set net [pin_net $inst A]
    }
}

# Value of a cell's output for the given input values, from its Liberty function.
proc cell_value {master values} {
    set function [get_property [lindex [get_lib_pins */$master/Y] 0] function]
    set formula [string map {* && + || ^ ^} $function]
    dict for {pin value} $values {
        regsub -all "\\m$pin\\M" $formula $value formula
    }
    return [expr $formula]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# Whether a net's wires reach above the change's top layer, which the change must leave as it is.
proc above_top {wire} {
    global METAL_ECO_TOP_LAYER
    set top [[[ord::get_db_tech] findLayer $METAL_ECO_TOP_LAYER] getRoutingLevel]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top} { return 1 }
    }
    return 0
}

# Spares by kind, with their places; a spare leaves the list once it is used.
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_cell_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        dict lappend free $kind $inst
    }
}
dict for {kind insts} $free {
    note "spares: [llength $insts] $kind"
}

# Take the free spare of a kind nearest to a point, and free its inputs from the group's tie cells.
set used {}
set changed_nets [dict create]
set lost_pins [dict create]
proc take_spare {kind point purpose} {
    global free used changed_nets lost_pins
    set best ""
    set best_distance 1e12
    foreach inst [dict get $free $kind] {
        set distance [distance_um [centre $inst] $point]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no free $kind spare is left for $purpose"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[string match spare_cell_*_tie* [$net getName]]} {
            $net setDoNotTouch 0
            dict set changed_nets [$net getName] 1
            dict lappend lost_pins [$net getName] [list $iterm ""]
            $iterm disconnect
        }
    }
    lappend used [list [$best getName] $kind $purpose [format %.1f $best_distance]]
    return $best
}

# Connect a cell pin to a net, and mark both the pin's old net and the new one for routing.
proc attach {inst pin net} {
    global changed_nets lost_pins
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
        dict lappend lost_pins [$old getName] [list $iterm [$net getName]]
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
}

proc new_net {name} {
    global block changed_nets
    set net [odb::dbNet_create $block $name]
    dict set changed_nets $name 1
    return $net
}

# The tie-high net of a spare's own group, for inputs that a smaller gate would not have.
proc group_high {inst} {
    global block
    regexp {^(spare_cell_\d+)_} [$inst getName] -> group
    set net [$block findNet ${group}_tiehi]
    if {$net eq "NULL"} {
        error "metal_eco: no tie-high net for [$inst getName]"
    }
    $net setDoNotTouch 0
    return $net
}

# Slack of the paths that the change touches, worst first, at each corner of the functional mode
proc path_slacks {file} {
    global METAL_ECO_PATH_PINS
    set pins {}
    foreach pattern $METAL_ECO_PATH_PINS {
        set found [get_pins $pattern]
        if {[llength $found] == 0} {
            error "metal_eco: no pin matches $pattern"
        }
        lappend pins {*}$found
    }
    foreach scene {SS FF} {
        foreach side {max min} {
            report_checks -scene $scene -path_delay $side -to $pins -format end -group_path_count 100 \
                -digits 1 >> $file
        }
    }
}

# slack of the paths that the change will touch, before it
set slack_file $REPORTS_DIR/metal_eco_slack_before.rpt
file delete $slack_file
path_slacks $slack_file
note "slack before: $slack_file"

# Triangle port register. Each bit's D pin is driven by one gate that holds the bit unless the
# register loads. Its inputs are the bit's own output, the load enable and the new data. The load
# enable, or a clone of its gate, reaches every bit, so the data is the one input whose source no
# other bit shares; the gate's function gives its polarity.
set roots_seen [dict create]
set bits [dict create]
foreach bit [concat $METAL_ECO_SLOT_B $METAL_ECO_SLOT_C] {
    set flop [find_inst [format $METAL_ECO_PORT_FLOP $bit]]
    set gate [driver [pin_net $flop D]]
    set own [[$flop findITerm QN] getNet]
    set inputs {}
    set seen {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [root [$iterm getNet]] net inverted
        lappend inputs [list [[$iterm getMTerm] getName] $net $inverted]
        if {$net ne $own && [$net getName] ni $seen} {
            lappend seen [$net getName]
            dict incr roots_seen [$net getName]
        }
    }
    dict set bits $bit [dict create flop $flop gate $gate own $own inputs $inputs]
}
set load_roots [dict keys [dict filter $roots_seen script {name count} {expr {$count > 1}}]]
if {[llength $load_roots] == 0} {
    error "metal_eco: the port register's bits share no load enable"
}
note "port register: load enable traced to [join $load_roots {, }]"

dict for {bit info} $bits {
    set gate [dict get $info gate]
    set master [[$gate getMaster] getName]
    set data_pin ""
    set load_net ""
    foreach input [dict get $info inputs] {
        lassign $input pin net inverted
        if {$net eq [dict get $info own]} continue
        if {[$net getName] in $load_roots} {
            set load_net $net
            continue
        }
        if {$data_pin ne ""} {
            error "metal_eco: bit $bit's gate $master has more than one data input"
        }
        set data_pin $pin
    }
    if {$data_pin eq "" || $load_net eq ""} {
        error "metal_eco: bit $bit's gate $master has no data input or no load enable"
    }

    # Find the load value at which the output follows the data pin for either stored value.
    set polarity ""
    foreach load {0 1} {
        set follows 1
        set inverted_data ""
        foreach stored {0 1} {
            foreach data {0 1} {
                set values [dict create]
                foreach input [dict get $info inputs] {
                    lassign $input pin net inverted
                    if {$pin eq $data_pin} {
                        dict set values $pin $data
                    } elseif {$net eq [dict get $info own]} {
                        # QN holds the complement of the stored bit
                        dict set values $pin [expr {!$stored ^ $inverted}]
                    } else {
                        dict set values $pin [expr {$load ^ $inverted}]
                    }
                }
                set out [cell_value $master $values]
                set flip [expr {$out ^ $data}]
                if {$inverted_data eq ""} { set inverted_data $flip }
                if {$flip != $inverted_data} { set follows 0 }
            }
        }
        if {$follows} {
            set polarity $inverted_data
            set load_active $load
        }
    }
    if {$polarity eq ""} {
        error "metal_eco: bit $bit's gate $master does not load its data pin $data_pin"
    }
    dict set bits $bit data_pin $data_pin
    dict set bits $bit data_net [pin_net $gate $data_pin]
    dict set bits $bit inverted $polarity
    dict set bits $bit load_active $load_active
    dict set bits $bit load_net $load_net
    dict set bits $bit hold_net [pin_net [dict get $info flop] D]
    dict set bits $bit late [above_top [[pin_net $gate $data_pin] getWire]]
    note [format "bit %2d: %s %s, data pin %s on %s%s" $bit [$gate getName] $master $data_pin \
        [[pin_net $gate $data_pin] getName] [expr {$polarity ? " (inverted)" : ""}]]
}

# A net with the given polarity of another: the net itself, the other side of an inverter that it
# already has, or a spare inverter placed near the user.
proc net_in_polarity {net inverted user purpose} {
    if {!$inverted} {
        return $net
    }
    set inst [driver $net]
    if {$inst ne "NULL" && [string match INV* [[$inst getMaster] getName]]} {
        return [pin_net $inst A]
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
            return [[$load findITerm Y] getNet]
        }
    }
    set inverter [take_spare inv [centre $user] $purpose]
    attach $inverter A $net
    set out [new_net "clockwise_[regsub -all {[^A-Za-z0-9]} $purpose _]"]
    attach $inverter Y $out
    return $out
}

# A net that carries a bit's new data in the polarity that a gate input needs. A bit whose data
# net may not be touched (see below) lends its hold gate's output instead, which equals the new data
# whenever the port register loads, and the partner's swap is read only then.
proc data_in_polarity {bit inverted user} {
    global bits
    if {[dict get $bits $bit late]} {
        return [net_in_polarity [dict get $bits $bit hold_net] $inverted $user "hold $bit inverted"]
    }
    set flip [expr {[dict get $bits $bit inverted] != $inverted}]
    return [net_in_polarity [dict get $bits $bit data_net] $flip $user "data $bit inverted"]
}

# One AO22 a bit: the partner slot's data when clockwise is set, the bit's own otherwise. It
# drives the data pin of the bit's hold gate, so a word that waits on the port keeps its order.
set swaps [dict create]
set partners [dict create]
foreach slot_b $METAL_ECO_SLOT_B slot_c $METAL_ECO_SLOT_C {
    dict set partners $slot_b $slot_c
    dict set partners $slot_c $slot_b
}
foreach bit [concat $METAL_ECO_SLOT_B $METAL_ECO_SLOT_C] {
    dict set swaps $bit [take_spare ao22 [centre [dict get $bits $bit gate]] "swap of bit $bit"]
}

# The clockwise register: a spare flop, already on a leaf of the core tree and in a scan chain,
# taken beside the core registers, whose CONTROL gates its next state reads. It takes the name of
# the register of the patched RTL, so that its proofs can pair them.
set core_point [centre [find_inst $METAL_ECO_PAUSE_FLOP]]
set register [take_spare flop $core_point "clockwise register"]
set register_spare [$register getName]
$register rename $METAL_ECO_REGISTER
note "clockwise register: $register_spare renamed $METAL_ECO_REGISTER"

# the base's scan chains, with the register's new name
set chains_in [open [file dirname $start_folder]/scan_chains.tsv]
set chains_out [open $FLOW_BUILD/scan_chains.tsv w]
set renamed 0
foreach line [split [string trimright [read $chains_in] \n] \n] {
    lassign [split $line \t] chain position name
    if {$name eq $register_spare} {
        set name $METAL_ECO_REGISTER
        incr renamed
    }
    puts $chains_out [join [list $chain $position $name] \t]
}
close $chains_in
close $chains_out
if {$renamed != 1} {
    error "metal_eco: the base's chains hold $register_spare $renamed times"
}
set register_qn [[$register findITerm QN] getNet]
dict set changed_nets [$register_qn getName] 1

# Select nets from the register's QN: clockwise through spare inverters and its complement through
# spare buffers, each driving at most METAL_ECO_SELECT_LOADS gate inputs nearby, because one x1
# inverter for the sixteen swap inputs gave a 440 ps slew at SS. A bit's swap reads clockwise on
# A1 and its complement on B1; a bit whose data net may not be touched (below) reads clockwise
# through a NAND2 with the load enable instead.
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
proc select_drivers {kind bits_in_order label} {
    global swaps far_select METAL_ECO_SELECT_LOADS
    set nets [dict create]
    set count [expr {([llength $bits_in_order] + $METAL_ECO_SELECT_LOADS - 1) / $METAL_ECO_SELECT_LOADS}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $bits_in_order] / $count}]
        set last [expr {($part + 1) * [llength $bits_in_order] / $count - 1}]
        set members [lrange $bits_in_order $first $last]
        set point [centre_of [lmap bit $members {dict get $swaps $bit}]]
        set driver [take_spare $kind $point "$label $part"]
        attach $driver A $far_select
        set net [new_net "${label}_$part"]
        attach $driver Y $net
        foreach bit $members {
            dict set nets $bit $net
        }
    }
    return $nets
}
# The swap gates stand by the port register, which may lie far from the core registers: spare
# buffers spaced along the way repeat the register's output there.
set swap_centre [centre_of [dict values $swaps]]
set far_select $register_qn
set span [distance_um $core_point $swap_centre]
set repeaters [expr {int($span / $METAL_ECO_REPEATER_UM)}]
for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set point [list [expr {round([lindex $core_point 0] + $share * ([lindex $swap_centre 0] - [lindex $core_point 0]))}] \
        [expr {round([lindex $core_point 1] + $share * ([lindex $swap_centre 1] - [lindex $core_point 1]))}]]
    set repeater [take_spare buf $point "clockwise repeater $step"]
    attach $repeater A $far_select
    set far_select [new_net clockwise_far_$step]
    attach $repeater Y $far_select
}
note [format "select: %.1f um from the core registers to the swap gates, %d repeaters" $span $repeaters]

set order [lmap item [lsort -integer -index 1 [lmap {bit swap} $swaps {list $bit [lindex [centre $swap] 0]}]] \
    {lindex $item 0}]
set select_of [select_drivers inv $order clockwise_select]
set select_n_of [select_drivers buf [lmap bit $order {expr {[dict get $bits $bit late] ? [continue] : $bit}}] \
    clockwise_select_n]
set core_inverter [take_spare inv $core_point "clockwise select, core registers"]
attach $core_inverter A $register_qn
set core_select [new_net clockwise_select_core]
attach $core_inverter Y $core_select

# A bit whose data net reaches above the top layer keeps that net as it is, because any new pin
# on it would move the held wire. Its swap stands after the hold gate instead, with clockwise AND
# the load enable as its select, so a waiting word still never changes.
dict for {bit swap} $swaps {
    set gate [dict get $bits $bit gate]
    set inverted [dict get $bits $bit inverted]
    set partner [dict get $partners $bit]
    set out [new_net "clockwise_swap_$bit"]
    if {![dict get $bits $bit late]} {
        attach $swap A1 [dict get $select_of $bit]
        attach $swap A2 [data_in_polarity $partner $inverted $swap]
        attach $swap B1 [dict get $select_n_of $bit]
        attach $swap B2 [dict get $bits $bit data_net]
        attach $swap Y $out
        attach $gate [dict get $bits $bit data_pin] $out
        continue
    }
    note "bit $bit: its data net reaches above $METAL_ECO_TOP_LAYER, so the swap follows the hold gate"
    set load [net_in_polarity [dict get $bits $bit load_net] [expr {![dict get $bits $bit load_active]}] $swap \
        "load enable $bit"]
    set nand [take_spare nand2 [centre $swap] "bit $bit select and load"]
    attach $nand A [dict get $select_of $bit]
    attach $nand B $load
    set select_load_n [new_net "clockwise_load_${bit}_n"]
    attach $nand Y $select_load_n
    set select_load [net_in_polarity $select_load_n 1 $swap "select and load $bit"]
    set flop [dict get $bits $bit flop]
    attach $swap A1 $select_load
    attach $swap A2 [data_in_polarity $partner 0 $swap]
    attach $swap B1 $select_load_n
    attach $swap B2 [pin_net $flop D]
    attach $swap Y $out
    attach $flop D $out
}
note "swap: [dict size $swaps] AO22 around ([format %.1f [expr {[lindex $swap_centre 0] / double($dbu)}]], [format %.1f [expr {[lindex $swap_centre 1] / double($dbu)}]]) um"

# Write: the pause bit's D gate gives the write term and the hold term of CONTROL, which the new
# bit shares with the write data's bit 1 in place of bit 0:
#   D(pause) = (write_select & not_reset & wdata[0]) | (pause & hold)
#   D(clockwise) = (write_select & not_reset & wdata[1]) | (clockwise & hold)
set pause [find_inst $METAL_ECO_PAUSE_FLOP]
set pause_gate [driver [pin_net $pause D]]
set pause_master [[$pause_gate getMaster] getName]
if {![string match AO32* $pause_master]} {
    error "metal_eco: pause's D gate is $pause_master, not the AO32 that the change was mapped on"
}
set wdata0 [[[find_inst [format $METAL_ECO_WDATA_FLOP 0]] findITerm QN] getNet]
set wdata1_n [[[find_inst [format $METAL_ECO_WDATA_FLOP 1]] findITerm QN] getNet]
foreach {pin expected inverted} [list B1 [[$pause findITerm QN] getNet] 1 A3 $wdata0 1] {
    lassign [root [pin_net $pause_gate $pin]] net polarity
    if {$net ne $expected || $polarity != $inverted} {
        error "metal_eco: pause's D gate pin $pin does not carry [$expected getName] as mapped"
    }
}
set write_select [pin_net $pause_gate A1]
set not_reset [pin_net $pause_gate A2]
set hold [pin_net $pause_gate B2]
note "CONTROL write: select [$write_select getName], not reset [$not_reset getName], hold [$hold getName]"

set point [centre $register]
set write_nand [take_spare nand2 $point "clockwise write enable"]
attach $write_nand A $write_select
attach $write_nand B $not_reset
set write_enable_n [new_net clockwise_write_n]
attach $write_nand Y $write_enable_n
set write_nor [take_spare nor2 $point "clockwise write data"]
attach $write_nor A $write_enable_n
attach $write_nor B $wdata1_n
set write_value [new_net clockwise_write_value]
attach $write_nor Y $write_value
set next_gate [take_spare ao22 $point "clockwise next state"]
attach $next_gate A1 $write_value
attach $next_gate A2 [group_high $next_gate]
attach $next_gate B1 $core_select
attach $next_gate B2 $hold
set next [new_net clockwise_next]
attach $next_gate Y $next
attach $register D $next

# Read: CONTROL's bit 1 of the read data. Its D gate loads the read value when the access is
# performed and holds it otherwise:
#   D(rdata[1]) = (rdata[1] & !perform) | (perform & read_value[1])
# and the control address adds perform & control_select & clockwise, which a spare AO22 ORs into the
# D pin after that gate, so that only the short net from the gate to the flop loses a pin. The
# control select is the first input of the write select's AO32, whose other inputs are perform and write.
set read_flop [find_inst $METAL_ECO_READ_FLOP]
set read_gate [driver [pin_net $read_flop D]]
set read_master [[$read_gate getMaster] getName]
if {![string match AO21* $read_master]} {
    error "metal_eco: rdata\[1\]'s D gate is $read_master, not the AO21 that the change was mapped on"
}
lassign [root [pin_net $read_gate A1]] net polarity
if {$net ne [[$read_flop findITerm QN] getNet] || $polarity != 1} {
    error "metal_eco: rdata\[1\]'s D gate pin A1 is not the bit itself as mapped"
}
set perform_n [pin_net $read_gate A2]
set select_gate [driver $write_select]
if {$select_gate eq "NULL" || ![string match AO32* [[$select_gate getMaster] getName]]} {
    error "metal_eco: the CONTROL write select is not driven by the AO32 that the change was mapped on"
}
lassign [root [pin_net $select_gate A2]] perform_root polarity_a
lassign [root $perform_n] perform_root_n polarity_b
if {$perform_root ne $perform_root_n || $polarity_a == $polarity_b} {
    error "metal_eco: the write select's pin A2 and rdata\[1\]'s pin A2 are not perform and its complement"
}
set control_select [pin_net $select_gate A1]
set read_next [pin_net $read_flop D]
note "CONTROL read: perform_n [$perform_n getName], select [$control_select getName], next [$read_next getName]"

set point [centre $read_gate]
set read_nand [take_spare nand2 $point "clockwise read select"]
attach $read_nand A $control_select
attach $read_nand B $core_select
set read_select_n [new_net clockwise_read_n]
attach $read_nand Y $read_select_n
set read_nor [take_spare nor2 $point "clockwise read term"]
attach $read_nor A $perform_n
attach $read_nor B $read_select_n
set read_value [new_net clockwise_read_value]
attach $read_nor Y $read_value
set read_or [take_spare ao22 $point "CONTROL read bit 1"]
attach $read_or A1 $read_next
attach $read_or A2 [group_high $read_or]
attach $read_or B1 $read_value
attach $read_or B2 [group_high $read_or]
set read_out [new_net clockwise_read_bit]
attach $read_or Y $read_out
attach $read_flop D $read_out

# spares used, and the nets to route
foreach line $used {
    note [format "used %-28s %-6s %-32s %5s um from its pins" {*}$line]
}
note "spares used: [llength $used]"
# Wires of the nets to route. A net that only gains pins keeps its wires, which the router
# extends; one that loses a pin is routed anew. The router moves every wire of a net that it
# touches onto the lower layers, so no changed net may reach above the top layer.
set handle [open $FLOW_BUILD/changed_nets.txt w]
set kept 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: changed net $name is gone"
    }
    puts $handle $name
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[above_top $wire]} {
        error "metal_eco: changed net $name reaches above $METAL_ECO_TOP_LAYER"
    }
    if {![dict exists $lost_pins $name]} {
        incr kept
        continue
    }
    odb::dbWire_destroy $wire
}
close $handle
note "nets that keep their wires: $kept"
note "nets to route: [dict size $changed_nets]"

# Spare tie nets left without loads keep their tie cell; the nets are left for the router to drop.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1 && [string match spare_cell_*_tie* $name]} {
        note "tie net $name has no load left"
    }
}
close $report

write_db $FLOW_BUILD/edit.odb
write_def $FLOW_BUILD/edit.def
