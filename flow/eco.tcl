# Timing repair on the routed database

source flow/load.tcl
source_settings backend
source_settings backend_route
source_settings backend_eco
load_backend $FLOW_BUILD/route.odb
if {!$ECO_TIME_AS_SIGNOFF} {
    free_scan_enable
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# The routed database is the result when nothing needs repair. It is written before the
# extraction, which drops the router's patches.
save_stage eco 1

# time the routed wires as extracted, each corner from its own file
file mkdir $FLOW_BUILD/eco
extract_parasitics -ext_model_file $RCX_RULES
write_spef $FLOW_BUILD/eco/route.spef
foreach corner $CORNERS {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $FLOW_BUILD/eco/route.spef
    }
}

# Read the constraints again on the extracted wires, so that the port budgets count from the
# routed tree's mean arrival and the scan enable is held at 0, as sign-off has them.
if {$ECO_TIME_AS_SIGNOFF} {
    reread_constraints
}
timing_summary eco_before

# find what is left to repair
set scenes [lmap scene [get_scenes] {get_name $scene}]
set setup [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -max -scene $scene}]]
set hold [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack -min -scene $scene}]]
if {$ECO_TIME_AS_SIGNOFF} {
    free_scan_enable
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $setup $hold $limits]
if {$setup >= $ECO_SETUP_TRIGGER && $hold >= $ECO_HOLD_TRIGGER && $limits == 0} {
    puts "eco: nothing to repair, the routed database stands"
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
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
}

# repair limits, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
if {$ECO_TIME_AS_SIGNOFF} {
    hold_scan_enable
}
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# Legalize with every unchanged cell locked, so that only new and resized cells move.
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

# Take the wires off every net whose pins changed or moved, so that both routers take it anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental

# route the touched nets in detail, with the macros' pin edges blocked as in the first route
set pin_edge_blockages [block_macro_pin_edges]
set_thread_count $DETAILED_ROUTE_THREADS
detailed_route -output_drc $REPORTS_DIR/eco_drc.rpt -verbose 1
foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $REPORTS_DIR/eco_antennas.rpt

# fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement
set markers [detailed_route_num_drvs]
puts "eco: $markers router violations"

save_stage eco 1
if {$markers > 0 || ![design_is_routed]} {
    puts "eco: FAIL the route is not clean"
    exit 1
}
