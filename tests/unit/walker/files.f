rtl/pe_walker.sv
tests/unit/walker/walker_tb.sv
