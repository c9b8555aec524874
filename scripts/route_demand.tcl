# Global-route demand by layer and region

set database $::env(DEMAND_DB)
set out $::env(DEMAND_OUT)
# the core is cut into this many columns, west to east, and the east one is reported apart
set columns [expr {[info exists ::env(DEMAND_COLUMNS)] ? $::env(DEMAND_COLUMNS) : 3}]
# layer adjustments of the route stage, which derate the tracks
set adjustments {M2 0.50 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
puts "route_demand: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# gcell size and the core's columns
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "route_demand: FAIL $database holds no global route"
    exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set core [$block getCoreArea]
set core_x1 [$core xMin]
set column_width [expr {([$core xMax] - $core_x1) / double($columns)}]
set east_x [expr {$core_x1 + ($columns - 1) * $column_width}]
# A box in um (DEMAND_BOX, x1 y1 x2 y2) is reported in place of the east column where given.
set region {}
if {[info exists ::env(DEMAND_BOX)] && $::env(DEMAND_BOX) ne ""} {
    set region [lmap value $::env(DEMAND_BOX) {expr {round($value * $dbu)}}]
}

# Count, for each layer, the gcells that each net's guides cross along the layer's direction. A
# guide of a single gcell only reaches a pin or a via, so it is left out; each gcell counts once a net.
set layers {}
foreach {name adjustment} $adjustments {
    set layer [$tech findLayer $name]
    lappend layers $name
    set direction($name) [$layer getDirection]
    set pitch($name) [expr {[$layer getPitch] / double($dbu)}]
    set all($name) 0
    set east($name) 0
}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    incr nets
    set seen [dict create]
    foreach guide $guides {
        set name [[$guide getLayer] getName]
        if {![info exists direction($name)]} continue
        set box [$guide getBox]
        if {$direction($name) eq "VERTICAL"} {
            set span [expr {([$box yMax] - [$box yMin]) / $gcell}]
            if {$span < 2} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set first [expr {[$box yMin] / $gcell}]
            for {set index 0} {$index < $span} {incr index} {
                set row [expr {$first + $index}]
                dict set seen "$name [expr {$x / $gcell}] $row" [list $x [expr {$row * $gcell + $gcell / 2}]]
            }
        } else {
            set span [expr {([$box xMax] - [$box xMin]) / $gcell}]
            if {$span < 2} continue
            set first [expr {[$box xMin] / $gcell}]
            for {set index 0} {$index < $span} {incr index} {
                set column [expr {$first + $index}]
                dict set seen "$name $column [expr {[$box yMin] / $gcell}]" \
                    [list [expr {$column * $gcell + $gcell / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    dict for {key place} $seen {
        set name [lindex $key 0]
        incr all($name)
        lassign $place x y
        if {[llength $region] ? ($x >= [lindex $region 0] && $x < [lindex $region 2] && $y >= [lindex $region 1] \
                && $y < [lindex $region 3]) : $x >= $east_x} {
            incr east($name)
        }
    }
}
if {$nets == 0} {
    puts "route_demand: FAIL $database holds no route guides"
    exit 1
}

# Share of the derated tracks over the whole core and over its east column. The capacity ignores
# macros and the supply straps, so the shares read lower than the router's own table.
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set core_width [expr {([$core xMax] - $core_x1) / double($dbu)}]
set east_width [expr {$column_width / double($dbu)}]
set east_height $core_height
if {[llength $region]} {
    set east_width [expr {([lindex $region 2] - [lindex $region 0]) / double($dbu)}]
    set east_height [expr {([lindex $region 3] - [lindex $region 1]) / double($dbu)}]
}
set gcell_um [expr {$gcell / double($dbu)}]
set report [open $out w]
if {[llength $region]} {
    puts $report "# $database: $nets nets with guides, gcell $gcell_um um, box $::env(DEMAND_BOX) um in place of the east column"
} else {
    puts $report "# $database: $nets nets with guides, gcell $gcell_um um, east column from x [format %.2f [expr {$east_x / double($dbu)}]] um"
}
puts $report "# layer direction, wire (um) core and east, share of derated tracks (%) core and east, east over core"
foreach name $layers {
    set adjustment [dict get $adjustments $name]
    if {$direction($name) eq "VERTICAL"} {
        set tracks_core [expr {$core_width / $pitch($name) * $core_height * (1 - $adjustment)}]
        set tracks_east [expr {$east_width / $pitch($name) * $east_height * (1 - $adjustment)}]
    } else {
        set tracks_core [expr {$core_height / $pitch($name) * $core_width * (1 - $adjustment)}]
        set tracks_east [expr {$east_height / $pitch($name) * $east_width * (1 - $adjustment)}]
    }
    set wire_core [expr {$all($name) * $gcell_um}]
    set wire_east [expr {$east($name) * $gcell_um}]
    set share_core [expr {100.0 * $wire_core / $tracks_core}]
    set share_east [expr {100.0 * $wire_east / $tracks_east}]
    set line [format "%-3s %-10s %10.0f %10.0f %6.1f %6.1f %5.2f" $name [string tolower $direction($name)] \
        $wire_core $wire_east $share_core $share_east [expr {$share_core > 0 ? $share_east / $share_core : 0}]]
    puts "route_demand: $line"
    puts $report $line
}
close $report
puts "route_demand: wrote $out"
