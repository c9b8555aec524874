# Global and detailed routing

source flow/load.tcl
source_settings backend
source_settings backend_route
load_backend $FLOW_BUILD/cts.odb
if {!$TIME_AS_SIGNOFF} {
    free_scan_enable
}

# signals on M2 to M7 and clocks on M4 to M7, nothing above M7
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# keep routes off the macros' pin edges on M5
set pin_edge_blockages [block_macro_pin_edges]

# Route globally. A route with overflow stops the stage with its DEF and congestion report for
# the pictures, since the detailed router would only spend hours on it.
if {[catch {global_route -congestion_report_file $REPORTS_DIR/route_congestion.rpt -verbose} message]} {
    puts "route: global route left overflow: $message"
    global_route -allow_congestion -congestion_report_file $REPORTS_DIR/route_congestion.rpt
    save_stage groute_failed 1
    exit 1
}
estimate_parasitics -global_routing
if {$TIME_AS_SIGNOFF} {
    reread_constraints
}
timing_summary groute_first

# repair limits and timing on global routes, rerouting what moved
if {$TIME_AS_SIGNOFF} {
    free_scan_enable
}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {$TIME_AS_SIGNOFF} {
    reread_constraints
}
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# repair scan_en's own paths with it free, as in the clock tree stage
if {$TIME_AS_SIGNOFF} {
    free_scan_enable
    repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
    repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
    hold_scan_enable
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS_DIR/route_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement
timing_summary groute
report_checks -path_delay max -group_path_count 5 -digits 1 > $REPORTS_DIR/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $REPORTS_DIR/groute_hold_paths.rpt
report_wire_length -summary -global_route
save_stage groute 1

# go on to detailed routing only with setup nearly met
set setup [sta::worst_slack -max -scene SS]
if {$setup < $ROUTE_SETUP_GATE} {
    puts [format "route: setup misses by %.1f ps on global routes, beyond the %.1f ps that detailed routing is started for" \
        $setup $ROUTE_SETUP_GATE]
    exit 1
}
# stop here where only the global route is to be judged
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    exit 0
}

# antennas, by the technology's rules
set violations [check_antennas -report_file $REPORTS_DIR/groute_antennas.rpt]
if {$violations > 0} {
    repair_antennas -ratio_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# route in detail
set_thread_count $DETAILED_ROUTE_THREADS
detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1
check_antennas -report_file $REPORTS_DIR/route_antennas.rpt

# The blockages overlap the M5 straps over the macros, which a trace of the layout would count
# as shorts, so they go once the route is done.
foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
}

# fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement

# check
set markers [detailed_route_num_drvs]
puts "route: $markers router violations"
drt::check_drc -output_file $REPORTS_DIR/route_check_drc.rpt
report_wire_length -summary -detailed_route
report_design_area

# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage route 1
if {$markers > 0 || ![design_is_routed]} {
    puts "route: FAIL the route is not clean"
    exit 1
}
