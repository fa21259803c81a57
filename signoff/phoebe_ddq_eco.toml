include = ["signoff/phoebe_ddq.limits.toml", "signoff/phoebe_ddq.common.toml"]

# the sweep interval ECO: the patched copy of the RTL and testbench that make eco_source writes
design = "$build/src/design.json"

# a flat block of 66,000 cells with eight macros: every tool gets three times its time-out
patience = 3

[vars]
build = "build/phoebe_ddq_eco"

# the patched RTL synthesized, for the equivalence check
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "build/phoebe_ddq/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patch adds 16 gates to the sweep interval counter's next-state logic on the frozen layout, with every other cell locked in place and no clock tree cell or flop added"
