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
timing_summary eco_groute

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
