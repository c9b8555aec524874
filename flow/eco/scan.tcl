# Scan of the new registers

source flow/load.tcl
source flow/settings/scan.tcl
source flow/eco/common.tcl
read_db $ECO_BUILD/cones.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap each new flop for its scan twin, as the scan swap of the first layout does. The twin has
# two more pins, which swapMaster refuses, so the flop is made anew under its own name.
set new_flops {}
foreach name [eco_read_names $ECO_BUILD/cones_added.txt] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![eco_is_register $inst]} continue
    if {![regexp $SCAN_SWAP_FROM $master_name]} {
        error "new register $name is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster [regsub $SCAN_SWAP_FROM $master_name $SCAN_SWAP_TO]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend new_flops $flop
}
puts "scan: [llength $new_flops] new flops swapped for scan flops"

# The pin that takes a chain on from a net: the next SI pin, or the input of the scan output's
# port buffer. Hold buffers and the inverter pairs of repair may stand between, and functional
# loads share the net, so the search goes through buffers and inverters alone.
proc chain_step {net} {
    set queue [list [list $net ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current entry
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [expr {$entry eq "" ? $bterm : $entry}]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst getFirstOutput] getNet] $iterm]
            }
        }
    }
    return ""
}

proc is_scan_input {step} {
    return [expr {[string match *dbITerm $step] && [[$step getMTerm] getName] eq "SI"}]
}

# the flops of each chain in shift order, from its scan input
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set step [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    while {$step ne "" && [is_scan_input $step]} {
        set flop [$step getInst]
        lappend flops $flop
        set step [chain_step [[$flop findITerm QN] getNet]]
    }
    if {$step eq ""} {
        error "chain $chain breaks after [llength $flops] flops"
    }
    return $flops
}

set chain_count [expr {$CORE_CHAINS + 1}]
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach flop [chain_flops $chain] {
        dict set chain_of [$flop getName] $chain
    }
}
puts "scan: [dict size $chain_of] flops on $chain_count chains"

# Stitch each new flop in after the nearest chained flop on its clock leaf, or on its clock if
# its leaf has none. A synchronizer's first stage keeps its second stage next to it.
proc nearest_chained {flop candidates} {
    global chain_of
    lassign [eco_center $flop] x y
    set best ""
    set best_distance ""
    foreach other $candidates {
        if {$other eq $flop || ![dict exists $chain_of [$other getName]]} continue
        lassign [eco_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "no clock port above [$inst getName]"
}

set stitched 0
set swept {}
foreach flop $new_flops {
    set leaf [[$flop findITerm CLK] getNet]
    set previous [nearest_chained $flop [lmap iterm [$leaf getITerms] {$iterm getInst}]]
    if {$previous eq ""} {
        set port [clock_port_of $flop]
        set previous [nearest_chained $flop [lmap {name chain} $chain_of {
            set other [$block findInst $name]
            expr {[clock_port_of $other] eq $port ? $other : [continue]}
        }]]
    }
    if {$previous eq ""} {
        error "no chained flop on the clock of [$flop getName]"
    }
    if {[string match $SYNC_FIRST_STAGE [$previous getName]]} {
        set previous [[chain_step [[$previous findITerm QN] getNet]] getInst]
    }

    # The chain goes on from the new flop where it went on from the previous one. The hold
    # buffers of the old hop are left without a load and go.
    set previous_output [[$previous findITerm QN] getNet]
    set next [chain_step $previous_output]
    set old_hop [$next getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${ECO_PREFIX}scan_[eco_base_name [$flop getName]]"]
        [$flop findITerm QN] connect $output
    }
    $next disconnect
    $next connect $output
    [$flop findITerm SI] connect $previous_output
    set scan_enable [[$previous findITerm SE] getNet]
    [$flop findITerm SE] connect $scan_enable
    foreach net [list $previous_output $output $old_hop $scan_enable] {
        eco_touch $net
    }
    set driver [$old_hop getFirstOutput]
    if {$driver ne "NULL" && $old_hop ne $previous_output} {
        lappend swept {*}[eco_sweep $block [list [[$driver getInst] getName]]]
    }
    set chain [dict get $chain_of [$previous getName]]
    dict set chain_of [$flop getName] $chain
    puts "scan: [$flop getName] after [$previous getName] on chain $chain"
    incr stitched
}

# Write the chain list in shift order, and check that no chain ends on a synchronizer's first stage.
set order [open $ECO_BUILD/scan_chains.tsv w]
set report [open $REPORTS_DIR/scan_chains.txt w]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $chain]
    if {[string match $SYNC_FIRST_STAGE [[lindex $flops end] getName]]} {
        error "chain $chain ends on a synchronizer's first stage"
    }
    set position 0
    foreach flop $flops {
        puts $order "$chain\t$position\t[$flop getName]"
        incr position
    }
    incr total [llength $flops]
    set line [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "scan: $line"
    puts $report $line
}
close $order
close $report
set scan_flops 0
foreach inst [$block getInsts] {
    if {[eco_is_register $inst]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "the chains hold $total flops of $scan_flops"
}
puts "scan: $stitched new flops stitched, $total flops on chains, [llength $swept] hold buffers swept"

global_connect
eco_unroute_touched $block
eco_write_names $ECO_BUILD/scan_removed.txt $swept
eco_write_names $ECO_BUILD/scan_nets.txt [dict keys $::eco_touched]
save_stage scan
