rtl/pe_clock_gate.sv
rtl/pe_fifo_ram.sv
rtl/pe_output.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeregfile_128x64.v
tests/unit/output/output_tb.sv
