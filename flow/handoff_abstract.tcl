# Abstract, netlist and constraints for integration

source flow/load.tcl
source flow/settings/backend.tcl
load_backend $FINAL_DIR/$DESIGN_NAME.odb
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

# abstract on the seven-layer stack, every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef

# netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff_dir/$DESIGN_NAME.v

# Write the constraints of both modes as read on this layout, with the port budgets counted
# from the tree's mean arrival, so that they stand without the sign-off command's SDC procedures.
write_sdc -mode func $handoff_dir/${DESIGN_NAME}_func.sdc
write_sdc -mode shift $handoff_dir/${DESIGN_NAME}_shift.sdc
puts "handoff: wrote $handoff_dir/$DESIGN_NAME.lef, .v, _func.sdc and _shift.sdc"
