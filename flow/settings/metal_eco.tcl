# Winding control as a metal-only change on release 3.1's base

# triangle port register bits, by the name that synthesis gives them
set METAL_ECO_PORT_FLOP {u_output.tri_out_data[%d]$_DFFE_PP_}
# second and third vertex slots of the triangle word, which the change exchanges bit for bit
set METAL_ECO_SLOT_B {7 8 9 10 11 12 13}
set METAL_ECO_SLOT_C {14 15 16 17 18 19 20}
# the register that the change adds, by the name that synthesis gives its twin pause
set METAL_ECO_REGISTER {u_core_regs.clockwise$_DFFE_PP_}
# CONTROL's bit 0, the write data bits and the read data's bit 1
set METAL_ECO_PAUSE_FLOP {u_core_regs.pause$_DFFE_PP_}
set METAL_ECO_WDATA_FLOP {u_ring_node.wdata[%d]$_DFFE_PP_}
set METAL_ECO_READ_FLOP {u_core_regs.rdata[1]$_DFFE_PP_}
# end points of the paths that the change touches
set METAL_ECO_PATH_PINS {
    {u_output.tri_out_data[*]$_DFFE_PP_/D}
    {u_core_regs.pause$_DFFE_PP_/D}
    {u_core_regs.rdata[1]$_DFFE_PP_/D}
}
# the layers that the change may route on; the base keeps every other layer
set METAL_ECO_BOTTOM_LAYER M1
set METAL_ECO_TOP_LAYER M4
# most gate inputs that one spare inverter or buffer of the select drives
set METAL_ECO_SELECT_LOADS 5
# spacing in um of the spare buffers that repeat the register's output towards the swap gates
set METAL_ECO_REPEATER_UM 30
