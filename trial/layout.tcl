# Trial top layout

source trial/settings.tcl
file mkdir $TRIAL_BUILD

# read the technology, the cells, the block's abstract and model, and the netlist
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
    read_lef $lef
}
read_lef $BLOCK_LEF
foreach lib $CELL_LIBS(SS) {
    read_liberty $lib
}
read_liberty $HANDOFF_DIR/${BLOCK_NAME}_SS.lib
read_verilog $TRIAL_BUILD/$TOP_NAME.v
link_design $TOP_NAME
read_sdc $TRIAL_SDC
source $HANDOFF_DIR/tech/setRC.tcl
source $HANDOFF_DIR/tech/routing_layers.tcl

# size the die around the block, with a margin of whole grid steps on each side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst $BLOCK_INSTANCE]
set block_master [$block_inst getMaster]
set block_width [expr {[$block_master getWidth] / double($dbu)}]
set block_height [expr {[$block_master getHeight] / double($dbu)}]
set block_x [expr {$BLOCK_STEPS_X * $BLOCK_GRID_X}]
set block_y [expr {$BLOCK_STEPS_Y * $BLOCK_GRID_Y}]
set die_width [expr {$block_width + 2 * $block_x}]
set die_height [expr {$block_height + 2 * $block_y}]
initialize_floorplan -site $SITE -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $HANDOFF_DIR/tech/make_tracks.tcl
puts [format "trial: die %.3f x %.3f um, block %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height $block_width $block_height $block_x $block_y]

# place the block on the grid and fix it
place_macro -macro_name $BLOCK_INSTANCE -location [list $block_x $block_y] -orientation R0 -exact
$block_inst setPlacementStatus FIRM

# top ports beside the block pins that they join
place_pins -hor_layers M4 -ver_layers M5

# taps, rows cut around the block
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $BLOCK_ROWS_HALO -halo_width_y $BLOCK_ROWS_HALO

# join the supplies of every cell and of the block
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M7 straps on the block's own: the first VDD strap of the block, counted back by whole
# pitches, gives the offset of the top's VDD straps from the core edge.
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
set block_straps {}
foreach iterm [$block_inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set transform [$block_inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend block_straps [list [[$iterm getNet] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}
set power_straps [lsort -integer -index 1 [lsearch -all -inline -index 0 $block_straps VDD]]
if {![llength $power_straps]} {
    error "trial: the block has no VDD strap on M7"
}
lassign [lindex $power_straps 0] name x_min y_min x_max y_max
set strap_center [expr {($x_min + $x_max) / 2.0 / $dbu}]
set core_x [expr {[$core xMin] / double($dbu)}]
set m7_offset [expr {fmod($strap_center - $core_x, $M7_PITCH)}]
puts [format "trial: %d block straps on M7, first VDD at %.3f um, top M7 offset %.3f um" \
    [llength $block_straps] $strap_center $m7_offset]

# The top's straps keep the block's 20 um pitch, so one of them falls on the block's right edge.
# Block M6 and M7 around each such strap, past the block's ends, so that the grid generator ends it
# and the M6 strap that it reaches well clear of the block. Cut back at the block alone, both
# ended 39 nm from the block's blockages, against the 72 nm that a wide wire needs.
set block_box [$block_inst getBBox]
set clearance [expr {round($BLOCK_CLEARANCE * $dbu)}]
set overhang [expr {round($FENCE_OVERHANG * $dbu)}]
set pitch [expr {round($M7_PITCH * $dbu)}]
set half_width [expr {round($M7_WIDTH * $dbu / 2)}]
set first_center [expr {round(($core_x + $m7_offset) * $dbu)}]
set centers [lmap strap $block_straps {expr {([lindex $strap 1] + [lindex $strap 3]) / 2}}]
set fenced 0
for {set center $first_center} {$center < [$core xMax]} {incr center [expr {$pitch / 2}]} {
    if {$center + $half_width < [$block_box xMin] - $clearance || $center - $half_width > [$block_box xMax] + $clearance} continue
    if {$center in $centers} continue
    foreach layer {M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {$center - $half_width - $clearance}] [expr {[$block_box yMin] - $overhang}] \
            [expr {$center + $half_width + $clearance}] [expr {[$block_box yMax] + $overhang}]
    }
    incr fenced
}
puts "trial: $fenced top straps on the block's edge fenced off on M6 and M7"

# top grid, its M7 straps the design's supply pins
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $M5_WIDTH -spacing $M5_SPACING -pitch $M5_PITCH -offset $M5_OFFSET
add_pdn_stripe -grid top_grid -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -pitch $M6_PITCH -offset $M6_OFFSET
add_pdn_stripe -grid top_grid -layer M7 -width $M7_WIDTH -spacing [expr {$M7_RAIL_OFFSET - $M7_WIDTH}] \
    -pitch $M7_PITCH -offset $m7_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

pdngen

# Carry each block strap's top strap across the block, over the abstract's channel, from one
# end of the core to the other. The grid generator stops every strap at a block's edge, also
# where its own macro grid is asked for, and a macro grid on M7 alone comes out empty.
foreach strap $block_straps {
    lassign $strap name x_min y_min x_max y_max
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m7 $x_min [$core yMin] $x_max [$core yMax] STRIPE
}
puts "trial: [llength $block_straps] M7 straps carried across the block"

# place, buffer for slew and load, legalize
global_placement -density $PLACE_DENSITY
repair_design
detailed_placement
check_placement

# route on M2 to M7
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route
detailed_route -output_drc $TRIAL_BUILD/route_drc.rpt
write_db $TRIAL_BUILD/$TOP_NAME.odb
write_def $TRIAL_BUILD/$TOP_NAME.def
write_verilog $TRIAL_BUILD/${TOP_NAME}_routed.v

# extract once; the kit's rules hold a single model, which both corners read
define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
write_spef $TRIAL_BUILD/$TOP_NAME.spef
puts "trial: wrote $TRIAL_BUILD/$TOP_NAME.odb, .def, .spef"
