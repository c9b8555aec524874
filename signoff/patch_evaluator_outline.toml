include = ["signoff/patch_evaluator.limits.toml", "signoff/feed_points.toml"]
name = "patch_evaluator_outline"
design = "build/outline/src/design.json"

# Release 1.2: release 1.1's sources with eco/retire_reset_1_1.patch applied after eco/shared_edge.patch,
# laid out anew on the requirements' outline with 1.1's pins and feed points (make outline-TARGET,
# flow/outline.mk).

[files]
synth = "build/outline/synth/patch_evaluator.v"
def = "build/outline/final/patch_evaluator.def"
gds = "build/outline/final/patch_evaluator.gds"

# Memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# Activity for power comes from the sustained workload, the run whose name holds "workload". The
# runs of the patched copy carry +case_dir in their names, so the configuration names none.

# Seven-layer technology, derived from the kit at build time (flow/tech/make_tech7.py)
[platform]
lef = ["build/outline/tech/tech7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Modes: functional first, then scan shift with both clocks at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/patch_evaluator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/patch_evaluator_shift.sdc"]

# The scan ports are unused in functional mode, but scan_out is driven by the last register of its
# chain and scan_in reaches the first one, so they get the patch input's budget, like any other
# register port of the block.
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

# In shift mode the tester drives and samples every port at half the 10 ns shift period.
[[timing.port]]
name = ["patch_in_valid", "patch_in_data", "vtx_out_ready", "tri_out_ready", "ring_in_valid",
        "ring_in_frame", "ring_node_id", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["patch_in_ready", "vtx_out_valid", "vtx_out_data", "tri_out_valid", "tri_out_data",
        "ring_out_valid", "ring_out_frame", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Every port, clocks and resets too, is driven by a BUFx4 of the neighbouring block and loaded by
# about 4 fF of its pins and wire. The specification names no driver or load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and chains are made by the layout flow; the RTL leaves scan_in unread and ties
# scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-register synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ring_hold", "u_ring_node.ring_hold_seen",
        "u_core_regs.ack", "u_core_regs.core_hold", "u_core_regs.core_hold_seen"]
reason = "single-bit levels of the four-phase handshake and of the reset coupling, each through pe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr", "u_ring_node.write", "u_ring_node.wdata", "u_core_regs.rdata"]
reason = "request and response words, held stable by the handshake while the synchronized req or ack qualifies them; the core side's error bit is constant 0, because the ring side refuses bad addresses itself, so it crosses nothing"
