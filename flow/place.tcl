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

# Cap the cell density of each listed box for global placement alone. The placer scales the cap by
# the target density (60 under a target of 0.70 keeps the box at about 42%). The blockages are
# removed afterwards, so that no later stage or view sees them.
set blockages {}
foreach {box density} $PLACE_PARTIAL_BLOCKAGES {
    lappend blockages [create_blockage -region $box -max_density $density]
    puts "place: cell density under $density% in ($box) um"
}

# place
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED]
if {$GPL_TIMING_DRIVEN} { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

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
