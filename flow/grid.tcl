# Taps and power grid

source flow/load.tcl
source_settings grid
load_stage $FLOW_BUILD/pins.odb

# place taps and endcaps
tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X \
    -halo_width_y $MACRO_ROWS_HALO_Y

# connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $M5_WIDTH -spacing $M5_SPACING -pitch $M5_PITCH -offset $M5_OFFSET
add_pdn_stripe -grid core_grid -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -pitch $M6_PITCH -offset $M6_OFFSET
add_pdn_stripe -grid core_grid -layer M7 -width $M7_WIDTH -spacing [expr {$M7_RAIL_OFFSET - $M7_WIDTH}] \
    -pitch $M7_PITCH -offset $M7_OFFSET
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

# macro grids: M5 straps across the M4 supply pins of every macro
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo $MACRO_HALO -starts_with POWER
add_pdn_stripe -grid macro_grid -layer M5 -width $M5_WIDTH -spacing $M5_SPACING -pitch $MACRO_M5_PITCH -offset $MACRO_M5_OFFSET
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

pdngen

save_stage grid
