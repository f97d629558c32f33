# Trento-CSE sign-off, flat block
include = ["signoff/trento_cse.limits.toml", "signoff/trento_cse.sources.toml"]
design = "design.json"

# The flow's build folder; -D flow=FOLDER judges another run of it
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Power over the saturated phase of the workload run, whose window the bench prints
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trento_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trento_cse_shift.sdc"]

# SRAM macros, timed by run-time copies of the kit's views without their power tables
[[macro]]
name = "fakeram_256x128"
lib = "build/views/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
lib = "build/views/fakeram7_2048x39.lib"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
lib = "build/views/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

# Clock-domain crossings. The shift mode is not searched, because every flop there takes its scan input.
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_ack"]
reason = "the register crossing's four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_write", "reg_wdata"]
to = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "held still while the request is high, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata"]
to = ["ahb_hrdata"]
reason = "held still while the acknowledge is high, and taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_rst_sync.stage1", "u_fab_rst_sync.stage1"]
modes = ["func"]
reason = "each reset pin into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb.u_core_reset_sync.stage1"]
reason = "the core reset as a status in the fabric domain, where it turns register accesses into ERROR responses"
