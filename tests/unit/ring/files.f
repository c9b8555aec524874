rtl/pe_reset_sync.sv
rtl/pe_sync.sv
rtl/pe_ring_node.sv
rtl/pe_core_regs.sv
tests/unit/ring/ring_tb.sv
