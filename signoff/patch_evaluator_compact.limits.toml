# Patch evaluator, compact outline: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is judged at the slow corner, with the specified SRAM power
[power]
mode = "func"
corner = "SS"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0
fakeram7_64x21 = 0.6

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Patch input, from the hull-shader output buffer
[[timing.port]]
name = ["patch_in_valid", "patch_in_data"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["patch_in_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Vertex output, to domain shading
[[timing.port]]
name = ["vtx_out_valid", "vtx_out_data"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["vtx_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]

# Triangle output, to primitive assembly
[[timing.port]]
name = ["tri_out_valid", "tri_out_data"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tri_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]

# Register ring
[[timing.port]]
name = ["ring_in_valid", "ring_in_frame", "ring_node_id"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained throughput, as lane-cycles per vertex for the lane count built
[[goal]]
figure = "bicubic_lane_cycles_per_vertex"
value = "bench_bicubic_cycles_per_vertex * bench_fma_lanes"
max = 224

[[goal]]
figure = "triangle_lane_cycles_per_vertex"
value = "bench_triangle_cycles_per_vertex * bench_fma_lanes"
max = 128

# Compact outline: 214.380 x 133.380 um die, 1.6 : 1, from 60% starting utilization of release 1.1's synthesized cells and the macros
[[goal]]
figure = "die_area_um2"
max = 28600
