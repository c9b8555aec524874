# Settings of the stages from the clock tree on

# Every stage from the clock tree on times the slow corner for setup and the fast one for hold
# in one session. The macros have a single view, which serves both corners.
set CORNERS {SS FF}
set SHIFT_SDC_FILE [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/patch_evaluator_shift.sdc"}]
foreach corner $CORNERS {
    set CORNER_LIBS($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                            AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend CORNER_LIBS($corner) $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group
        }
    }
    lappend CORNER_LIBS($corner) $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib \
                                 $PLATFORM_DIR/lib/NLDM/fakeram7_64x21.lib \
                                 $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
}

# clock and scan enable ports, as the scan stages name them, the core clock first
source flow/settings/scan.tcl
set CLOCK_PORTS [list $CORE_CLOCK_PORT $RING_CLOCK_PORT]

# Clock wires are estimated on M5, where the tree's trunks are routed, at 19 ohm/um instead of the
# platform's blended 51 ohm/um.
set CLOCK_WIRE_LAYER M5

# Options of the layout tool's own for every hold repair, from its make include. The repair
# otherwise pads ends that already meet the hold margin.
set HOLD_REPAIR_OPTIONS [expr {[info exists ::env(HOLD_TOOL_OPTIONS)] ? $::env(HOLD_TOOL_OPTIONS) : ""}]

# How the clock tree and route stages time their repairs. Releases 1.0 and 1.1 and the grade read
# the constraints before any wire is estimated and repair with the scan enable free, and keep that
# so that they rebuild as released. With TIME_AS_SIGNOFF set, a stage reads the constraints again on
# its estimated wires, so that the port budgets count from the tree's mean arrival on them, frees
# the scan enable only for the electrical repair and holds it at 0 for the timing repairs, as
# sign-off's functional mode has it.
set TIME_AS_SIGNOFF 0

# parasitics and the routed database of the last stage, under build/flow/final
set FINAL_DIR $FLOW_BUILD/final

# Read both corners and both modes, then the database. The functional mode comes first, so
# that commands that name no scene time it. Behind the tree the constraints are read with
# ::clock_tree_built set, so that port budgets count from the registers' mean clock arrival.
proc load_backend {previous {tree_built 1}} {
    global CORNERS CORNER_LIBS SDC_FILE SHIFT_SDC_FILE TECH_DIR RCX_RULES DONT_USE_CELLS CLOCK_WIRE_LAYER
    set ::clock_tree_built $tree_built
    define_corners {*}$CORNERS
    foreach corner $CORNERS {
        foreach lib $CORNER_LIBS($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $previous
    read_sdc -mode func $SDC_FILE
    read_sdc -mode shift $SHIFT_SDC_FILE
    foreach corner $CORNERS {
        define_scene shift_$corner -mode shift -liberty $CORNER_LIBS($corner)
    }
    set_mode func
    source $TECH_DIR/setRC.tcl
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    set_extraction_rules_file $RCX_RULES
    set_dont_use $DONT_USE_CELLS
}

# Read the constraints again once the tree is built, so that the port budgets follow it.
proc reread_constraints {} {
    global SDC_FILE SHIFT_SDC_FILE
    set ::clock_tree_built 1
    read_sdc -mode func $SDC_FILE
    read_sdc -mode shift $SHIFT_SDC_FILE
    set_mode func
}

# Free the scan enable in functional mode for the repairs. Held at 0 there, its buffer tree
# carries a constant, so no repair sees the slews that sign-off judges (44 pins were over the
# limit). Shift mode keeps it at 1, because its 5 ns port budget would run into the 1111 ps
# bound on paths from the core clock to the ring clock.
proc free_scan_enable {} {
    global SCAN_ENABLE_PORT
    set_mode func
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
}

# Hold the scan enable at 0 in functional mode again, as the constraints have it.
proc hold_scan_enable {} {
    global SCAN_ENABLE_PORT
    set_mode func
    set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
}

# Print and keep the worst setup and hold slack and their totals at each scene, in ps.
proc timing_summary {stage} {
    global REPORTS_DIR
    set summary [open $REPORTS_DIR/${stage}_timing.txt w]
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set line [format "%-10s setup %8.1f tns %10.1f  hold %8.1f tns %10.1f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts "$stage: $line"
        puts $summary $line
    }
    close $summary
}

# Block M5 over a thin strip along each macro's pin edge, so that every pin is entered on its
# own M4 track from outside. The FIFO macros have a pin on every third M4 track between their
# M4 supply bars, and M5 wires dropped onto those pins left over a thousand spacing faults there.
# Returns the blockages made.
proc block_macro_pin_edges {} {
    global PIN_EDGE_LAYER PIN_EDGE_OUTSIDE PIN_EDGE_INSIDE
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set made {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_left 0
        set pins_right 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
                incr pins_left
            } else {
                incr pins_right
            }
        }
        set bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {[$box yMax] / double($dbu)}]
        if {$pins_left >= $pins_right} {
            set edge [expr {[$box xMin] / double($dbu)}]
            set strip [list [expr {$edge - $PIN_EDGE_OUTSIDE}] $bottom [expr {$edge + $PIN_EDGE_INSIDE}] $top]
        } else {
            set edge [expr {[$box xMax] / double($dbu)}]
            set strip [list [expr {$edge - $PIN_EDGE_INSIDE}] $bottom [expr {$edge + $PIN_EDGE_OUTSIDE}] $top]
        }
        lappend made [create_obstruction -region $strip -layer $PIN_EDGE_LAYER]
    }
    return $made
}
