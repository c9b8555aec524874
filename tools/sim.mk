# Simulator commands

# Four-state simulation runs in poppy. The scripts fill in {files} (a file list), {top} and {seed}.
SIM_TOOL ?= poppy
SIM_4STATE := $(SIM_TOOL) sim --timescale 1ns/1ps -f {files} --top {top} --seed {seed}

# The kit's cell models time their flops through specify blocks, so a netlist runs without them.
SIM_4STATE_NETLIST := $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify -f {files} --top {top} --seed {seed}

export SIM_4STATE SIM_4STATE_NETLIST
