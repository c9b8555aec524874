# Pin placement

source flow/load.tcl
source_settings pins
source_settings macros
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

# Place a bus in bit order along one edge at BUS_PIN_PITCH from the first track at or past start
# (um from the south or west corner), with its handshake pins in the middle of the data bits. The
# ready input loads every data register of its interface, and at one end of a long bus it was the
# slowest port path. The span is kept free of other pins.
proc place_bus {edge start handshake data_pattern} {
    global IO_PLACER_H IO_PLACER_V BUS_PIN_PITCH die_width die_height bus_spans
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [expr {$edge in {west east} ? $IO_PLACER_H : $IO_PLACER_V}]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set step [expr {round($BUS_PIN_PITCH * $dbu / ([lindex $tracks 1] - [lindex $tracks 0]))}]
    if {abs($step * ([lindex $tracks 1] - [lindex $tracks 0]) - $BUS_PIN_PITCH * $dbu) > 0.5} {
        error "pins: pitch $BUS_PIN_PITCH um is not a whole number of $layer tracks"
    }
    set position [expr {[lsearch -sorted -integer -bisect $tracks [expr {round($start * $dbu) - 1}]] + 1}]
    set data [lsort -dictionary [ports_like $data_pattern]]
    set half [expr {[llength $data] / 2}]
    set names [lrange $data 0 [expr {$half - 1}]]
    foreach name $handshake {
        lappend names {*}[ports_like $name]
    }
    lappend names {*}[lrange $data $half end]
    foreach name $names {
        set along [expr {[lindex $tracks $position] / double($dbu)}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        if {![info exists first]} { set first $along }
        incr position $step
    }
    puts [format "pins: %d pins of %s on the %s edge, %s, %.3f to %.3f um" \
        [llength $names] $data_pattern $edge $layer $first $along]
    set side [dict get {west left east right north top} $edge]
    lappend bus_spans -exclude [format "%s:%.3f-%.3f" $side [expr {$first - $BUS_PIN_PITCH / 2.0}] [expr {$along + $BUS_PIN_PITCH / 2.0}]]
}
set bus_spans {}

# find how long a bus of this many pins is
proc bus_length {count} {
    global BUS_PIN_PITCH
    return [expr {($count - 1) * $BUS_PIN_PITCH}]
}

# patch input on the west edge, centred between the store rows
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
set length [bus_length [llength [ports_like patch_in_*]]]
place_bus west [expr {($band_bottom + $band_top - $length) / 2.0}] {patch_in_valid patch_in_ready} patch_in_data*

# vertex output on the east edge, centred on the FIFO columns, and triangle output above them
lassign [macro_span $FIFO_MACRO y] fifo_bottom fifo_top
set length [bus_length [llength [ports_like vtx_out_*]]]
place_bus east [expr {($fifo_bottom + $fifo_top - $length) / 2.0}] {vtx_out_valid vtx_out_ready} vtx_out_data*
set length [bus_length [llength [ports_like tri_out_*]]]
place_bus east [expr {($fifo_top + $die_height - $length) / 2.0}] {tri_out_valid tri_out_ready} tri_out_data*

# ring frames on the north edge, just east of the store
lassign [macro_span $STORE_MACRO x] store_west store_east
set ring_in_start [expr {$store_east + $RING_PIN_OFFSET}]
set ring_out_start [expr {$ring_in_start + [bus_length [llength [ports_like ring_in_valid ring_in_frame*]]] + $RING_BUS_GAP}]
place_bus north $ring_in_start ring_in_valid ring_in_frame*
place_bus north $ring_out_start ring_out_valid ring_out_frame*

# other ring pins on the north edge, east of the store
set_io_pin_constraint -region top:[format %.3f $store_east]-[format %.3f $die_width] \
    -pin_names [ports_like ring_clk ring_rst_n ring_node_id*]

# scan on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_like scan_*]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE -min_distance_in_tracks \
    {*}$bus_spans

# Put the bits of each ordered bus in bit order on the places that the placer gave the bus.
foreach {bus order} $ORDERED_PIN_BUSES {
    set places {}
    foreach name [lsort -dictionary [ports_like $bus*]] {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set on_north_or_south [expr {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]}]
        lappend places [list [expr {$on_north_or_south ? $x : $y}] $x $y $layer]
    }
    set places [lsort -integer -index 0 $places]
    set names [lsort -dictionary [ports_like $bus*]]
    if {$order eq "descending"} {
        set names [lreverse $names]
    }
    foreach name $names place $places {
        lassign $place along x y layer
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -force_to_die_boundary
    }
    puts "pins: [llength $names] pins of $bus in $order order"
}

# Where the settings give a list of places, every listed pin goes to its place, so that a new layout keeps
# the pins of an earlier one.
if {[info exists PIN_PLACES_FILE] && $PIN_PLACES_FILE ne ""} {
    dict for {name place} [pin_places $PIN_PLACES_FILE] {
        lassign $place layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    puts "pins: [dict size [pin_places $PIN_PLACES_FILE]] pins placed from $PIN_PLACES_FILE"
}

# report each port's edge
set report [open $REPORTS_DIR/pins.txt w]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $report [format "%-24s %9.3f %9.3f" [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report

save_stage pins
