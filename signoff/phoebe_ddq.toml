include = ["signoff/phoebe_ddq.limits.toml", "signoff/phoebe_ddq.common.toml"]
design = "design.json"

# a flat block of 66,000 cells with eight macros: every tool gets three times its time-out
patience = 3

# the flow's build folder, which a run can point elsewhere with -D build=PATH
[vars]
build = "build/phoebe_ddq"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
