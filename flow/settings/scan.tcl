# Scan settings

# plain flop to scan flop, by master name
set SCAN_SWAP_FROM {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set SCAN_SWAP_TO {SDFHx\1_ASAP7_75t_\2}
set SCAN_ENABLE_PORT scan_en
# chains 0 to 15 on the core clock, chain 16 on the ring clock
set CORE_CLOCK_PORT core_clk
set RING_CLOCK_PORT ring_clk
set CORE_CHAINS 16
set RING_CHAIN 16
# first stages of synchronizers, which no chain may end on
set SYNC_FIRST_STAGE {*stage1*}
# spare cells held in place from the stitch on
set SPARE_HOLD 0
