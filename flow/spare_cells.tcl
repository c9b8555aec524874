# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Centre of the flops whose names match a pattern, in um.
proc flop_centre {pattern} {
    global block dbu
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "spare_cells: no flop matches $pattern"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# rows, reach and the places that need more groups, for the cover
set places_in $FLOW_BUILD/spare_places.in
set places_out $FLOW_BUILD/spare_places.txt
set handle [open $places_in w]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [format "row %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $handle "reach $SPARE_REACH"
foreach {pattern radius count} $SPARE_NEAR {
    lassign [flop_centre $pattern] x y
    puts $handle [format "near %s %g %d %.3f %.3f" $pattern $radius $count $x $y]
}
close $handle
puts [exec python3 flow/spare_places.py $places_in $places_out]

# masters of a group, in two rows: the flop and the wide gates below, the rest above
set lower {}
set upper {}
foreach {kind master count} $SPARE_CELLS {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare_cells: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        if {$kind in $SPARE_LOWER_ROW} {
            lappend lower [list $kind $index $master]
        } else {
            lappend upper [list $kind $index $master]
        }
    }
}

# Place each group's cells around its centre on the nearest row and the one above. The detailed
# placer legalizes them with the design.
proc nearest_row {x y} {
    global block
    set best ""
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare_cells: no row under ($x, $y)"
    }
    return $best
}

proc place_line {cells x y group} {
    global block db dbu
    set row [nearest_row $x $y]
    set row_y [[$row getBBox] yMin]
    set width 0
    foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 2]] getWidth]
    }
    set site [[$row getSite] getWidth]
    set cursor [expr {($x - $width / 2) / $site * $site}]
    set made {}
    foreach cell $cells {
        lassign $cell kind index master
        set name [format "spare_cell_%03d_%s_%d" $group $kind $index]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        dict set made $kind/$index $inst
    }
    return $made
}

set scan_enable [[$block findBTerm $SPARE_SCAN_ENABLE] getNet]
set clock [[$block findBTerm $SPARE_CLOCK] getNet]
set groups 0
set handle [open $places_out]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [dict merge [place_line $lower $x $y $groups] [place_line $upper $x [expr {$y + $height}] $groups]]

    # Tie each input to the group's own tie cells, about half to each. Outputs stay open.
    set nets {}
    foreach tie {tielo tiehi} pin {L H} {
        set net [odb::dbNet_create $block [format "spare_cell_%03d_%s" $groups $tie]]
        [[dict get $cells $tie/0] findITerm $pin] connect $net
        [dict get $cells $tie/0] setDoNotTouch 1
        dict set nets $tie $net
    }
    dict for {key inst} $cells {
        set kind [lindex [split $key /] 0]
        if {$kind in {tielo tiehi}} continue
        set tie [expr {$kind in $SPARE_TIED_HIGH ? "tiehi" : "tielo"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            # The flop sits on the core tree and in a scan chain like any register.
            if {$kind eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {$kind eq "flop" && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$kind eq "flop" && $pin eq "SI"} {
                continue
            } else {
                $iterm connect [dict get $nets $tie]
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }
    incr groups
}
close $handle
global_connect
puts "spare_cells: $groups groups of [expr {[llength $lower] + [llength $upper]}] cells"
