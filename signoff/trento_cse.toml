# Trento-CSE sign-off, flat block
include = ["signoff/trento_cse.limits.toml", "signoff/trento_cse.sources.toml", "signoff/trento_cse.block.toml"]
design = "design.json"

# The flow's build folder; -D flow=FOLDER judges another run of it
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trento_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trento_cse_shift.sdc"]
