# Placement of the new cells

source flow/load.tcl
source flow/eco/common.tcl
read_db $ECO_BUILD/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the fill out of the rows, to be placed again after routing
remove_fillers

# Legalize with every other cell locked, so that only the new cells move, into free sites near
# their estimates.
set new_cells {}
foreach name [eco_read_names $ECO_BUILD/cones_added.txt] {
    set inst [$block findInst $name]
    dict set new_cells [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "place: [dict size $new_cells] new cells, [llength $locked] cells locked"
detailed_placement -max_displacement $ECO_PLACE_REACH
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# how far the new cells went from their estimates
set total 0
set farthest 0
dict for {name estimate} $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - [lindex $estimate 0]) + abs($y - [lindex $estimate 1])) / $dbu}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
set report [open $REPORTS_DIR/place.txt w]
set line [format "%d new cells moved %.1f um on average and %.1f um at most from their estimates" \
    [dict size $new_cells] [expr {$total / max(1, [dict size $new_cells])}] $farthest]
puts "place: $line"
puts $report $line
close $report

eco_unroute_touched $block
save_stage place
