# Routing of the changed nets

source flow/load.tcl
source flow/settings/backend.tcl
source flow/settings/backend_route.tcl
source flow/eco/common.tcl
load_backend $ECO_BUILD/place.odb
free_scan_enable
set block [ord::get_db_block]

# signals on M2 to M7 and clocks on M4 to M7, nothing above M7, as in the first route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# nets that the earlier stages took the wires off
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "route: [llength $unrouted] nets to route"

# Route globally. The earlier stages ran in sessions of their own, so no incremental session
# knows their edits: the whole design is routed globally, and the detailed router keeps the
# sound wires that are there and routes the rest.
global_route -congestion_report_file $REPORTS_DIR/route_congestion.rpt
estimate_parasitics -global_routing
timing_summary eco_groute_first

# record each cell's master and place and each net's pins, to find what the repair touches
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

# Repair limits, setup and hold on the global routes, as the first route does. The new cones come
# from synthesis, which sized them for wires by fanout alone. Cells of the first layout are held
# as they are and locked in place, so that the repair sizes and buffers the change alone and moves
# no old cell to make room for a buffer.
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
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN {*}$ECO_SETUP_REPAIR_OPTIONS
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

# Legalize with every cell of an unchanged master locked, so that only new and resized cells move.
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
check_placement

# the nets whose pins the repair changed or moved lose their wires, and are routed globally again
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
puts "route: repair touched [eco_unroute_touched $block] nets"
global_route -end_incremental -congestion_report_file $REPORTS_DIR/route_congestion_repaired.rpt
estimate_parasitics -global_routing
timing_summary eco_groute
report_checks -path_delay max -group_path_count 5 -digits 1 > $REPORTS_DIR/groute_paths.rpt

# route in detail, with the macros' pin edges blocked as in the first route
set pin_edge_blockages [block_macro_pin_edges]
set_thread_count $DETAILED_ROUTE_THREADS
set failed [catch {detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1} message]

# The route of changed nets between old wires can stop on a pin that it finds no access to, on a
# net that the change did not touch (DRT-1231 in OpenROAD), or end with violations. Every signal
# wire then goes, and the whole design is routed again on the global routes.
if {$failed || [detailed_route_num_drvs] > 0} {
    puts "route: the route of the changed nets failed ([expr {$failed ? $message : "[detailed_route_num_drvs] violations"}]), routing every net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1
}
foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $REPORTS_DIR/route_antennas.rpt

# fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement

# check
set markers [detailed_route_num_drvs]
puts "route: $markers router violations"
drt::check_drc -output_file $REPORTS_DIR/route_check_drc.rpt
eco_write_names $ECO_BUILD/route_nets.txt $unrouted

# The database is written before any extraction, which would drop the router's patches.
save_stage route
if {$markers > 0 || ![design_is_routed]} {
    puts "route: FAIL the route is not clean"
    exit 1
}
