# Floorplan

source flow/load.tcl
source flow/settings/floorplan.tcl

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

# Solve (aspect * h - 2 mx) (h - 2 my) = core area for the die height h, then round the core to
# whole row pairs and sites.
set core_target [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set a $DIE_ASPECT
set b [expr {-(2.0 * $CORE_MARGIN_X + 2.0 * $a * $CORE_MARGIN_Y)}]
set c [expr {4.0 * $CORE_MARGIN_X * $CORE_MARGIN_Y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($die_height - 2.0 * $CORE_MARGIN_Y) / $ROW_PAIR) * $ROW_PAIR}]
set core_width [expr {round(($core_target / $core_height) / $SITE_WIDTH) * $SITE_WIDTH}]
set die_width [expr {$core_width + 2.0 * $CORE_MARGIN_X}]
set die_height [expr {$core_height + 2.0 * $CORE_MARGIN_Y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# make the die, rows and tracks
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]
source $TECH_DIR/make_tracks.tcl

# record the outline
set report [open $REPORTS_DIR/floorplan.txt w]
foreach {label value} [list \
        "standard cell area um2" [format %.1f $cell_area] \
        "macro area um2" [format %.1f $macro_area] \
        "core target um2" [format %.1f $core_target] \
        "die um" [format "%.3f x %.3f" $die_width $die_height] \
        "core um" [format "%.3f x %.3f" $core_width $core_height] \
        "die aspect" [format %.3f [expr {$die_width / $die_height}]] \
        "utilization pct" [format %.2f $utilization]] {
    puts [format "floorplan: %-22s %s" $label $value]
    puts $report [format "%-22s %s" $label $value]
}
close $report

save_stage floorplan 1
