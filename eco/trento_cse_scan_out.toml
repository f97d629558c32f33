# Trento-CSE release 1.1: the scan_out ECO on the routed database of release 1.0
include = ["signoff/trento_cse.limits.toml", "signoff/trento_cse.sources.toml", "signoff/trento_cse.block.toml"]
name = "trento_cse-scan_out"

# The released bench with the scan_out check, as make eco-sources patches a copy
design = "$eco/src/design.json"

# The ECO's build folder and the release 1.0 flow that it starts from
[vars]
eco = "build/eco_scan_out"
base = "build/flow"

# The RTL is unchanged, so the ECO's netlist is compared with release 1.0's synthesis
[files]
synth = "$base/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trento_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trento_cse_shift.sdc"]

# What the change keeps of release 1.0's final database. The netlist and the logic are
# left out, since the change adds eight gates and their nets, and the base layers,
# since the gates go into the first row.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.1 gates each scan_out with scan_en on the routed database of release 1.0"

# The change as designed: one AND2 per chain, and the nets of the eight chain ends, the eight
# gate outputs and the one scan enable branch that feeds the gates
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17
