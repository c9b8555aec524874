# Power strap share of the M6 and M7 tracks

set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(STRAP_DB)] ? $::env(STRAP_DB) : "$flow_build/grid.odb"}]
set limit_pct 30.0
read_db $database
puts "strap_share: reading $database"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failed 0
set report [open $flow_build/reports/strap_share.txt w]

foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

    # tracks across the core, each as long as the core
    if {$horizontal} {
        set tracks [lmap y [$grid getGridY] { expr {$y >= [$core yMin] && $y <= [$core yMax] ? $y : [continue]} }]
        set track_length [expr {[$core xMax] - [$core xMin]}]
    } else {
        set tracks [lmap x [$grid getGridX] { expr {$x >= [$core xMin] && $x <= [$core xMax] ? $x : [continue]} }]
        set track_length [expr {[$core yMax] - [$core yMin]}]
    }
    set wire_width [$layer getWidth]

    # A track is taken along a strap's length where a wire of least width on it would stand
    # closer to the strap than the layer's spacing for a wire as wide as the strap.
    set blocked 0.0
    set straps 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} continue
                if {$horizontal} {
                    set low [$sbox yMin]
                    set high [$sbox yMax]
                    set length [expr {min([$sbox xMax], [$core xMax]) - max([$sbox xMin], [$core xMin])}]
                } else {
                    set low [$sbox xMin]
                    set high [$sbox xMax]
                    set length [expr {min([$sbox yMax], [$core yMax]) - max([$sbox yMin], [$core yMin])}]
                }
                if {$length <= 0} continue
                set spacing [$layer findV55Spacing [expr {$high - $low}] $length]
                set reach [expr {$spacing + $wire_width / 2.0}]
                foreach track $tracks {
                    if {$track > $low - $reach && $track < $high + $reach} {
                        set blocked [expr {$blocked + $length}]
                    }
                }
                incr straps
            }
        }
    }
    set share [expr {100.0 * $blocked / ([llength $tracks] * double($track_length))}]
    set line [format "%s %5d tracks, %4d straps, strap share %.1f%% (limit %.0f%%)" \
        $layer_name [llength $tracks] $straps $share $limit_pct]
    puts "strap_share: $line"
    puts $report $line
    if {$share > $limit_pct} {
        puts "strap_share: FAIL $layer_name over the limit"
        set failed 1
    }
}
close $report
if {$failed} {
    exit 1
}
puts "strap_share: PASS"
