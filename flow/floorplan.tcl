# Floorplan

source flow/load.tcl
source_settings floorplan

# read the design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib $LIB_FILES {
    read_liberty $lib
}
read_verilog $FLOW_BUILD/synth/$DESIGN_NAME.v
link_design $DESIGN_NAME
read_sdc $SDC_FILE

# sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# check that the frozen core lies on whole row pairs and sites
set core_width [expr {$DIE_WIDTH - 2.0 * $CORE_MARGIN_X}]
set core_height [expr {$DIE_HEIGHT - 2.0 * $CORE_MARGIN_Y}]
foreach {size step} [list $core_width $SITE_WIDTH $core_height $ROW_PAIR] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: core size $size um is not a whole number of $step um steps"
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# make the die, rows and tracks
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] \
    -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]
source $TECH_DIR/make_tracks.tcl

# record the outline
set report [open $REPORTS_DIR/floorplan.txt w]
foreach {label value} [list \
        "standard cell area um2" [format %.1f $cell_area] \
        "macro area um2" [format %.1f $macro_area] \
        "die um" [format "%.3f x %.3f" $DIE_WIDTH $DIE_HEIGHT] \
        "core um" [format "%.3f x %.3f" $core_width $core_height] \
        "die aspect" [format %.3f [expr {$DIE_WIDTH / $DIE_HEIGHT}]] \
        "starting utilization pct" [format %.2f $utilization]] {
    puts [format "floorplan: %-26s %s" $label $value]
    puts $report [format "%-26s %s" $label $value]
}
close $report

save_stage floorplan 1
