# Trento-CSE sign-off settings that every configuration of the flat block shares

# Power over the saturated phase of the workload run, whose window the bench prints
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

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

# Outputs that the interface fixes, and an input that it doesn't read
[[allow]]
what = "constant_output"
names = ["ctx_data[464]", "ctx_data[465]", "ctx_data[466]", "ctx_data[467]", "ctx_data[468]", "ctx_data[469]", "ctx_data[470]", "ctx_data[471]", "ctx_data[472]", "ctx_data[473]", "ctx_data[474]", "ctx_data[475]", "ctx_data[476]", "ctx_data[477]", "ctx_data[478]", "ctx_data[479]", "ctx_data[480]", "ctx_data[481]", "ctx_data[482]", "ctx_data[483]", "ctx_data[484]", "ctx_data[485]", "ctx_data[486]", "ctx_data[487]", "ctx_data[488]", "ctx_data[489]", "ctx_data[490]", "ctx_data[491]", "ctx_data[492]", "ctx_data[493]", "ctx_data[494]", "ctx_data[495]", "ctx_data[496]", "ctx_data[497]", "ctx_data[498]", "ctx_data[499]", "ctx_data[500]", "ctx_data[501]", "ctx_data[502]", "ctx_data[503]", "ctx_data[504]", "ctx_data[505]", "ctx_data[506]", "ctx_data[507]", "ctx_data[508]", "ctx_data[509]", "ctx_data[510]", "ctx_data[511]"]
reason = "bits 511:464 of the context-init record are reserved and driven as zero"

[[allow]]
what = "constant_output"
names = ["synack_tdata[2]", "synack_tdata[3]", "synack_tdata[4]", "synack_tdata[5]", "synack_tdata[6]", "synack_tdata[7]"]
reason = "the upper six bits of a descriptor beat's format byte are zero in every format (0x01, 0x03, 0x00)"

[[allow]]
what = "constant_output"
names = ["synack_tkeep"]
reason = "every descriptor beat is full, so synack_tkeep is all ones"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike, so only bit 1 of HTRANS decides whether a transfer is active"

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
