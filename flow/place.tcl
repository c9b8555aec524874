# Global placement

source flow/load.tcl
source_settings place
load_stage $FLOW_BUILD/scan_swap.odb

# routing layers for the congestion estimate
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $LAYER_ADJUSTMENT

# place
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED]
if {$GPL_TIMING_DRIVEN} { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options

# report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage place
