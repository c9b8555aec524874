# Patch evaluator, scan shift mode of the 1.0 GHz grade
# Units are the kit's: ps and fF.

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their cell delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21 */fakeregfile_128x64}]

# Scan shift is on in this mode, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The tester drives and samples
# every port at half the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# patch input
set patch_inputs [get_ports {patch_in_valid patch_in_data[*]}]
set_input_delay {*}$core_outside -max 5000 $patch_inputs
set_input_delay {*}$core_outside -min 0 $patch_inputs
set_output_delay {*}$core_outside -max 5000 [get_ports patch_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports patch_in_ready]

# vertex output
set vertex_outputs [get_ports {vtx_out_valid vtx_out_data[*]}]
set_output_delay {*}$core_outside -max 5000 $vertex_outputs
set_output_delay {*}$core_outside -min 0 $vertex_outputs
set_input_delay {*}$core_outside -max 5000 [get_ports vtx_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vtx_out_ready]

# triangle output
set triangle_outputs [get_ports {tri_out_valid tri_out_data[*]}]
set_output_delay {*}$core_outside -max 5000 $triangle_outputs
set_output_delay {*}$core_outside -min 0 $triangle_outputs
set_input_delay {*}$core_outside -max 5000 [get_ports tri_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tri_out_ready]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*] ring_node_id[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains 0 to 15 on the core clock, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# scan enable, which reaches registers of both clocks
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# The reset pins are asynchronous and reach only the first stage of their reset synchronizer.
# Each is timed from its pin with no clock latency, bounded at the functional core period
# (the layout is the same in both modes), and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The two clocks are asynchronous. Every path between them goes into a two-register synchronizer
# or is handshake data that is held while its request or acknowledge is synchronized. Bound those
# paths at the functional core period, as in functional mode, so that the data settles before the
# synchronized qualifier is used, and drop hold, which has no meaning between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
