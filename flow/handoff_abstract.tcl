# Abstract, netlist and constraints for integration

source flow/load.tcl
source_settings backend
load_backend $FINAL_DIR/$DESIGN_NAME.odb
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# write the abstract on the seven-layer stack, every used layer blocked over the die
set lef_file $handoff_dir/$DESIGN_NAME.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# collect the supply straps on the top layer
set top_layer M7
set straps {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_layer} continue
            lappend straps [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts "handoff: [llength $straps] supply straps on $top_layer"
if {![llength $straps]} {
    error "handoff: the block has no supply pin on $top_layer"
}

# Leave a channel over each strap in the top layer's blockage, wider on each side by the spacing
# that a wire of the strap's width needs, so that the top level's straps run over the block's and
# join them. The blanket blockage that the abstract writer gives covers the straps too. The
# layer's least spacing (32 nm) was too little: the router saw each top strap 40 nm too close to
# the blockage beside it.
set die [$block getDieArea]
set channels {}
foreach strap [lsort -integer -index 1 $straps] {
    lassign $strap name x_min y_min x_max y_max
    set spacing [[[ord::get_db_tech] findLayer $top_layer] getSpacing [expr {$x_max - $x_min}] 0]
    lappend channels [list [expr {$x_min - $spacing}] [expr {$x_max + $spacing}]]
}
set blockages {}
set x [$die xMin]
foreach channel $channels {
    lassign $channel left right
    if {$left > $x} {
        lappend blockages [list $x [$die yMin] $left [$die yMax]]
    }
    set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
    lappend blockages [list $x [$die yMin] [$die xMax] [$die yMax]]
}

# check that no other shape of the block lies in a channel, from an abstract of the real shapes
set shapes_file $FLOW_BUILD/handoff_shapes.lef
write_abstract_lef -bloat_factor 0 $shapes_file
set source [open $shapes_file]
set shapes_text [read $source]
close $source
set in_blockage 0
set layer ""
set crossing 0
foreach line [split $shapes_text \n] {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_blockage 1
    } elseif {$in_blockage && [regexp {^LAYER (\S+) ;} $words -> layer]} {
    } elseif {$in_blockage && $layer eq $top_layer && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $words -> x1 y1 x2 y2]} {
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set own_strap 0
        foreach strap $straps {
            lassign $strap name sx1 sy1 sx2 sy2
            if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
                set own_strap 1
                break
            }
        }
        if {$own_strap} continue
        foreach channel $channels {
            lassign $channel left right
            if {$x1 < $right && $x2 > $left} {
                puts "handoff: $top_layer shape $x1 $y1 $x2 $y2 lies in the channel $left..$right"
                incr crossing
            }
        }
    }
}
file delete $shapes_file
if {$crossing} {
    error "handoff: $crossing $top_layer shapes lie in the supply channels"
}

# replace the top layer's blanket blockage by the blockages between the channels
set source [open $lef_file]
set lef_text [read $source]
close $source
set blockage_start [string first "\n  OBS\n" $lef_text]
if {$blockage_start < 0 || ![regexp -indices -start $blockage_start "\n    LAYER $top_layer ;\n(?:\\s+RECT \[^\n\]*\n)+" \
        $lef_text found]} {
    error "handoff: no $top_layer blockage in $lef_file"
}
set replacement "\n    LAYER $top_layer ;\n"
foreach box $blockages {
    append replacement "     RECT  [join [lmap value $box {format %g [expr {$value / double($dbu)}]}] { }] ;\n"
}
set target [open $lef_file w]
puts -nonewline $target [string replace $lef_text {*}$found $replacement]
close $target
puts "handoff: $top_layer blockage split into [llength $blockages] pieces around [llength $channels] straps"

# netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff_dir/$DESIGN_NAME.v

# Write the constraints of both modes as read on this layout, with the port budgets counted
# from the tree's mean arrival, so that they stand without the sign-off command's SDC procedures.
write_sdc -mode func $handoff_dir/${DESIGN_NAME}_func.sdc
write_sdc -mode shift $handoff_dir/${DESIGN_NAME}_shift.sdc

# Drop the library from each set_driving_cell line. The writer names the slow corner's library,
# which a session at the fast corner does not have, so the constraints failed to read there.
foreach mode {func shift} {
    set sdc_file $handoff_dir/${DESIGN_NAME}_$mode.sdc
    set source [open $sdc_file]
    set sdc_text [read $source]
    close $source
    set count [regsub -all -line {^(set_driving_cell\M[^\n]*) -library \S+} $sdc_text {\1} sdc_text]
    if {[regexp -line {^set_driving_cell .*-library} $sdc_text]} {
        error "handoff: $sdc_file still names a library in set_driving_cell"
    }
    set target [open $sdc_file w]
    puts -nonewline $target $sdc_text
    close $target
    puts "handoff: $mode constraints, library taken out of $count set_driving_cell lines"
}
puts "handoff: wrote $handoff_dir/$DESIGN_NAME.lef, .v, _func.sdc and _shift.sdc"
