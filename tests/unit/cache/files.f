rtl/pe_clock_gate.sv
rtl/pe_tag_ram.sv
rtl/pe_vertex_cache.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeram7_64x21.v
tests/unit/cache/cache_tb.sv
