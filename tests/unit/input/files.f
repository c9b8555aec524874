rtl/pe_reset_sync.sv
rtl/pe_sram_256x64.sv
rtl/pe_slot_alloc.sv
rtl/pe_header_decode.sv
rtl/pe_patch_input.sv
rtl/pe_point_store.sv
sim/models/fakeram_256x64.v
tests/unit/input/input_tb.sv
