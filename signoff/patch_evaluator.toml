include = "signoff/patch_evaluator.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/patch_evaluator.v"
def = "build/flow/final/patch_evaluator.def"
gds = "build/flow/final/patch_evaluator.gds"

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

# Activity for power comes from the sustained workload
[power]
workload = "test=workload"
