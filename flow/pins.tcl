# Pin placement

source flow/load.tcl
source flow/settings/pins.tcl
source flow/settings/macros.tcl
load_stage $FLOW_BUILD/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# find ports by name
proc ports_like {args} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# find the span of macros of one master along x or y
proc macro_span {master_name axis} {
    set low 1e9
    set high -1e9
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        if {$axis eq "x"} {
            set low [expr {min($low, [$box xMin] / double($dbu))}]
            set high [expr {max($high, [$box xMax] / double($dbu))}]
        } else {
            set low [expr {min($low, [$box yMin] / double($dbu))}]
            set high [expr {max($high, [$box yMax] / double($dbu))}]
        }
    }
    return [list $low $high]
}

# clock and reset at the middle of the south edge
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer $IO_PLACER_V -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $IO_PLACER_V -location [list [expr {$middle + $RESET_OFFSET}] 0] -force_to_die_boundary

# patch input on the west edge, between the store rows
lassign [macro_span $STORE_MACRO y] store_bottom store_top
set band_bottom 0
set band_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$top < $die_height / 2.0} { set band_bottom [expr {max($band_bottom, $top)}] }
    if {$bottom > $die_height / 2.0} { set band_top [expr {min($band_top, $bottom)}] }
}
set_io_pin_constraint -region left:[format %.3f $band_bottom]-[format %.3f $band_top] \
    -pin_names [ports_like patch_in_*]

# vertex and triangle outputs on the east edge
set_io_pin_constraint -region right:* -pin_names [ports_like vtx_out_* tri_out_*]

# register ring on the north edge, east of the store
lassign [macro_span $STORE_MACRO x] store_west store_east
set_io_pin_constraint -region top:[format %.3f $store_east]-[format %.3f $die_width] \
    -pin_names [ports_like ring_* ]

# scan on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_like scan_*]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE -min_distance_in_tracks

# report each port's edge
set report [open $REPORTS_DIR/pins.txt w]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $report [format "%-24s %9.3f %9.3f" [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report

save_stage pins
