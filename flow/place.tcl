# Global placement

source flow/load.tcl
source_settings place
load_stage $FLOW_BUILD/scan_swap.odb

# routing layers for the congestion estimate
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $LAYER_ADJUSTMENT

# Keep each listed group of cells inside its region: name, instance name pattern and box in um. The
# region is inclusive, so that the tree's and the repairs' cells may join the group's cells there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name pattern box} $PLACE_REGIONS {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {$count == 0} {
        error "place: region $name holds no cell named $pattern"
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
    puts [format "place: region %s (%s) holds %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $name $box $count $area \
        $box_area [expr {100.0 * $area / $box_area}]]
}

# place
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED]
if {$GPL_TIMING_DRIVEN} { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options

# spare cell groups, legalized with the design at the scan stitch
if {[llength $SPARE_CELLS]} {
    source flow/spare_cells.tcl
}

# report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage place
