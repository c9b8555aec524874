# Global route of a saved stage

source flow/load.tcl
source_settings backend
source_settings backend_route
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
puts "global_route_check: routing $database globally"
load_backend $database
if {!$TIME_AS_SIGNOFF} {
    free_scan_enable
}

# layers, adjustments and pin-edge blockages as in the route stage
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
block_macro_pin_edges

# Route with overflow allowed, so that the report always comes out; the log's table gives the
# edges over by layer.
global_route -allow_congestion -congestion_report_file $out -verbose
estimate_parasitics -global_routing
if {$TIME_AS_SIGNOFF} {
    reread_constraints
}
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    puts [format "global_route_check: %-10s setup %8.1f  hold %8.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts "global_route_check: wrote $out"
