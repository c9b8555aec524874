# Trial top, functional mode of the 1.0 GHz grade
# Units are the kit's: ps and fF.

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation on the top's cells and wires. The block's model already holds its own,
# so its arcs are taken as they are.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */patch_evaluator]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */patch_evaluator]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# The two clocks are asynchronous; no path between them is timed at the top.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks ring_clk]
