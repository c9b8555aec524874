# Macro placement

source flow/load.tcl
source_settings macros
load_stage $FLOW_BUILD/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# find macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Round down to the macro grid, so that a macro never leaves the core.
proc snap {value grid} {
    return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc put {name x y orientation} {
    global MACRO_GRID_X MACRO_GRID_Y
    set x [snap $x $MACRO_GRID_X]
    set y [snap $y $MACRO_GRID_Y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "macros: $name at $x $y $orientation"
}

# The snapped origin of a macro flush with the top edge can fall below the edge, so the
# north row starts one grid step lower where needed.
proc top_flush {top height} {
    global MACRO_GRID_Y
    return [expr {floor(($top - $height) / $MACRO_GRID_Y + 1e-6) * $MACRO_GRID_Y}]
}

# Place the store, pins facing east. In two rows (the first layout's), bank pair k stands in column k,
# bank 2k north and 2k+1 south. In one north row, the eight banks stand side by side along the north
# edge in bank order, so that bank pair k is side by side, and the band below them has no channel.
set banks [macros_of $STORE_MACRO]
if {[llength $banks] != 8} {
    error "expected 8 store banks, found [llength $banks]"
}
lassign [master_size $STORE_MACRO] bank_width bank_height
switch $STORE_ARRANGEMENT {
    two_rows {
        for {set k 0} {$k < 4} {incr k} {
            set x [expr {$core_left + $k * ($bank_width + $STORE_CHANNEL)}]
            put [lindex $banks [expr {2 * $k}]] $x [top_flush $core_top $bank_height] MY
            put [lindex $banks [expr {2 * $k + 1}]] $x $core_bottom MY
        }
        set band_bottom [expr {$core_bottom + $bank_height}]
        set band_top [top_flush $core_top $bank_height]
    }
    north_row {
        for {set k 0} {$k < 8} {incr k} {
            set x [expr {$core_left + $k * ($bank_width + $STORE_CHANNEL)}]
            put [lindex $banks $k] $x [top_flush $core_top $bank_height] MY
        }
        set band_bottom $core_bottom
        set band_top [top_flush $core_top $bank_height]
    }
    default {
        error "unknown store arrangement $STORE_ARRANGEMENT"
    }
}

# Place the tags, pins facing east: one above the other in the west middle band (the first
# layout's), or side by side in the middle of the band that the store leaves free, so that they do
# not pinch it.
set tags [macros_of $TAG_MACRO]
if {[llength $tags] != 2} {
    error "expected 2 tag macros, found [llength $tags]"
}
lassign [master_size $TAG_MACRO] tag_width tag_height
set middle [expr {($core_bottom + $core_top) / 2.0}]
set x [expr {$core_left + $TAG_OFFSET_X}]
switch $TAG_ARRANGEMENT {
    stacked {
        put [lindex $tags 0] $x [expr {$middle + $TAG_GAP / 2.0}] MY
        put [lindex $tags 1] $x [expr {$middle - $TAG_GAP / 2.0 - $tag_height}] MY
    }
    side_by_side {
        set y [expr {($band_bottom + $band_top - $tag_height) / 2.0}]
        put [lindex $tags 0] $x $y MY
        put [lindex $tags 1] [expr {$x + $tag_width + $TAG_GAP}] $y MY
    }
    default {
        error "unknown tag arrangement $TAG_ARRANGEMENT"
    }
}

# place the output FIFO as two columns of two at the east edge, pins facing west
set fifos [macros_of $FIFO_MACRO]
if {[llength $fifos] != 4} {
    error "expected 4 FIFO macros, found [llength $fifos]"
}
lassign [master_size $FIFO_MACRO] fifo_width fifo_height
set east_x [expr {$core_right - $OUTPUT_STRIP - $fifo_width}]
set west_x [expr {$east_x - $FIFO_CHANNEL - $fifo_width}]
set upper_y [expr {$middle + $FIFO_GAP / 2.0}]
set lower_y [expr {$middle - $FIFO_GAP / 2.0 - $fifo_height}]
put [lindex $fifos 0] $west_x $upper_y R0
put [lindex $fifos 1] $west_x $lower_y R0
put [lindex $fifos 2] $east_x $upper_y R0
put [lindex $fifos 3] $east_x $lower_y R0

# fix the macros and cut the rows around them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
set options {}
if {$MACRO_ROWS_MIN_WIDTH > 0} {
    lappend options -row_min_width $MACRO_ROWS_MIN_WIDTH
}
cut_rows -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y {*}$options

save_stage macros
