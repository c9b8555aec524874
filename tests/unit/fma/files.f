rtl/pe_fma.sv
tests/unit/fma/fma_tb.sv
