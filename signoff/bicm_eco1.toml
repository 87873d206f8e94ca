# Revision 2 of the block, made as an ECO on the release 1.2 layout
include = ["signoff/bicm_eco1.limits.toml", "signoff/bicm.power.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/bicm.v"
def = "build/eco/flow/results/final.def"
gds = "build/eco/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the ring and core clock trees"

[decks]
extra_rules = false

# shift mode: scan ports and every other port at 20% of the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# scan ports in functional mode: they carry no data there, held to the encoder budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings
# shift mode first, where test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "With test_mode high the reset synchronizers are bypassed, so each reset port clears its flops and forces the engines' clock gates on straight from the pin. The tester must hold both resets high while scan_clk runs and change them only with the clock stopped. That is a rule of the test program, which the netlist cannot show."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_rst_sync.stage1_q", "u_core_rst_sync.stage2_q", "u_ring_rst_sync.stage1_q", "u_ring_rst_sync.stage2_q"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the two-flop synchronizer of its own domain."

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_ring_cdc.u_core_reset_sync.stage1_q", "u_ring_cdc.u_ring_reset_sync.stage1_q"]
modes = ["func"]
reason = "Each reset port also enters the other domain as a level through a two-flop synchronizer, which clears that domain's half of the ring crossing synchronously."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.req_toggle", "u_ring_cdc.ack_toggle"]
reason = "The request and acknowledge toggles of the ring crossing each pass a two-flop synchronizer (u_req_sync, u_ack_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.held_write", "u_ring_cdc.held_addr", "u_ring_cdc.held_wdata"]
reason = "The ring command is held in ring flops from the flip of req_toggle until the acknowledge returns. The tables take it only on ring_start, which follows acc_req from the request synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.rdata_hold"]
reason = "Read data is held in core flops from before ack_toggle flips. The ring half loads cmd_rdata only on ring_complete, which follows the acknowledge synchronizer."

# The ECO against the routed release 1.2 database that make rebuilds
# Metal5 is not kept: eleven nets whose pins change ran on it in release 1.2,
# and the router lays their wires anew. New nets keep to Metal2 to Metal4.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
reason = "revision 2: the dead gates of the old cones of u_tables.acc_rdata[1:0] and u_tables.engine_enable[3:0] are taken out; their new cones and four inverters stand in free row sites, where filler was taken out"
except = [
    "u_tables._05146_",
    "u_tables._05149_",
    "u_tables._05150_",
    "u_tables._05151_",
    "u_tables._05153_",
    "u_tables._05162_",
    "u_tables._05170_",
    "u_tables._05171_",
    "u_tables._05172_",
    "u_tables._05173_",
]

# Targets of the ECO: what this change needs, and release 1.2's slack less 20 ps
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 74

[[goal]]
figure = "setup_slack_ns"
min = 0.720

[[goal]]
figure = "hold_slack_ns"
min = 0.031

# hand-off views of revision 2, committed as make eco-handoff writes them from the ECO database
[[rebuilt]]
committed = "views/rev2/bicm.lef"
built = "build/eco/handoff/bicm.lef"

[[rebuilt]]
committed = "views/rev2/bicm_*.lib"
built = "build/eco/handoff/bicm_*.lib"

[[rebuilt]]
committed = "views/rev2/bicm_*.sdc"
built = "build/eco/handoff/bicm_*.sdc"
