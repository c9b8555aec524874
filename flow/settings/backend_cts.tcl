# Clock tree settings

# tree cells, in LVT for a short insertion delay
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_SINK_BUFFER BUFx8_ASAP7_75t_L
# registers under one leaf buffer, and the span of such a cluster in um
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40

# Trunk nets of the tree keep twice the layer's spacing. Their width stays the least, because
# the kit's width tables allow nothing between that and five times it, and the router drew
# wider rule wires at the least width without their spacing either.
set CLOCK_NDR clock_trunk
set CLOCK_NDR_WIDTH *1
set CLOCK_NDR_SPACING *2

# macro clock pins, which join the register tree after it is built
set MACRO_CLOCK_PINS {clk rclk wclk}
# farthest that a macro clock pin may hang from a leaf of its own registers, in um
set MACRO_CLOCK_REACH 25
# room between a macro and the buffer of its clock pin, in um
set MACRO_CLOCK_BUFFER_GAP 1.0
# Tree levels above the leaf buffer that a macro clock buffer is fed from. The SRAM inputs need
# 50 ps of hold and level with their leaf the macros were the latest sinks, so they are clocked a
# stage early. Paths into them had over 170 ps of setup slack at SS, and paths out of them gain.
set MACRO_CLOCK_LEAD 1

# Repair aims, in ps. Hold is aimed 4 ps past the 8 ps of clock uncertainty that sign-off already
# counts, enough for the 2 ps that hold slack lost on the way to global routes.
set SETUP_MARGIN 15
set HOLD_MARGIN 4
