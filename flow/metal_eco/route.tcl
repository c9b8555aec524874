# Route the changed nets with every other wire held

source flow/load.tcl
source_settings backend
source_settings backend_route
source_settings metal_eco

# Scratch session from the edited DEF. Every net that the change leaves alone becomes special, with
# its wires as special wires, so that the routers see them as fixed shapes and route only the
# changed nets, on the lower layers alone.
foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $FLOW_BUILD/edit.def
set block [ord::get_db_block]
set changed [dict create]
set handle [open $FLOW_BUILD/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set changed $name 1
}
close $handle

set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_eco: $held nets held as $boxes special shapes, [dict size $changed] nets to route"

# route the changed nets on M1 to M4 alone
set_routing_layers -signal $METAL_ECO_BOTTOM_LAYER-$METAL_ECO_TOP_LAYER
global_route -congestion_report_file $REPORTS_DIR/metal_eco_congestion.rpt -verbose
detailed_route -bottom_routing_layer $METAL_ECO_BOTTOM_LAYER -top_routing_layer $METAL_ECO_TOP_LAYER \
    -output_drc $REPORTS_DIR/metal_eco_route_drc.rpt -verbose 1
write_def $FLOW_BUILD/routed_scratch.def
