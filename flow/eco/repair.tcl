# Timing repair of the change on the routed database

source flow/load.tcl
source flow/settings/backend.tcl
source flow/settings/backend_route.tcl
source flow/eco/common.tcl
load_backend $ECO_BUILD/route.odb
free_scan_enable
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# The routed database is the result when nothing needs repair. It is written before the
# extraction, which drops the router's patches.
save_stage eco 1

# time the routed wires as extracted, each corner from its own file
file mkdir $ECO_BUILD/repair
extract_parasitics -ext_model_file $RCX_RULES
write_spef $ECO_BUILD/repair/route.spef
foreach corner $CORNERS {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $ECO_BUILD/repair/route.spef
    }
}
timing_summary eco_before

# find what is left to repair
set scenes [lmap scene [get_scenes] {get_name $scene}]
set setup [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -max -scene $scene}]]
set hold [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -min -scene $scene}]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "repair: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $setup $hold $limits]
if {$setup >= $ECO_CHANGE_SETUP_TRIGGER && $hold >= $ECO_CHANGE_HOLD_TRIGGER && $limits == 0} {
    puts "repair: nothing to repair, the routed database stands"
    exit 0
}

# record each cell's place and master and each net's pins, to find what the repair touches
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
    }
}

# Repair limits, setup and hold on the extracted wires, with the cells of the first layout held
# as they are and locked in place. Buffers may still go on their nets.
remove_fillers
set new_cells {}
foreach name [eco_read_names $ECO_BUILD/cones_added.txt] {
    dict set new_cells $name 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ECO_CHANGE_SETUP_MARGIN {*}$ECO_SETUP_REPAIR_OPTIONS
repair_timing -hold -hold_margin $ECO_CHANGE_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

# legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# take the wires off every net whose pins changed or moved, so that both routers take it anew
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        eco_touch $net
    }
}
puts "repair: [eco_unroute_touched $block] nets touched"
global_route -end_incremental

# route the touched nets in detail, with the macros' pin edges blocked as in the first route
set pin_edge_blockages [block_macro_pin_edges]
set_thread_count $DETAILED_ROUTE_THREADS
detailed_route -output_drc $REPORTS_DIR/repair_drc.rpt -verbose 1
foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $REPORTS_DIR/repair_antennas.rpt

# fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement
set markers [detailed_route_num_drvs]
puts "repair: $markers router violations"

save_stage eco 1
if {$markers > 0 || ![design_is_routed]} {
    puts "repair: FAIL the route is not clean"
    exit 1
}
