# Revision 3 of the block, made as a metal-only ECO from the spare cells of the release 1.4 layout
include = ["signoff/bicm_eco2.limits.toml", "signoff/bicm.power.toml"]
design = "build/eco/design.json"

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

# hand-off views, committed as make handoff writes them from the routed database

# The ECO on the routed release 1.4 database that make rebuilds
# Only wires change: every cell of the base keeps its master and place, fill
# included, and the spare cells that the change takes are base cells.
# TopMetal1 holds the power straps and TopMetal2 nothing, and the ECO's
# wires keep below both.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "revision 3: ERROR_STATUS bit 3 (engine wait) and ID 0x42490003, wired from spare cells whose ties were taken off"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.4's setup at slow less 20 ps, and the hold floor at fast
[[goal]]
figure = "setup_slack_ns"
min = 0.764

[[goal]]
figure = "hold_slack_ns"
min = 0.100

# Hand-off views of revision 3, as make handoff writes them from the ECO database
[[rebuilt]]
committed = "views/rev3/bicm.lef"
built = "build/eco/handoff/bicm.lef"

[[rebuilt]]
committed = "views/rev3/bicm_*.lib"
built = "build/eco/handoff/bicm_*.lib"

[[rebuilt]]
committed = "views/rev3/bicm_*.sdc"
built = "build/eco/handoff/bicm_*.sdc"

[[rebuilt]]
committed = "views/rev3/spare_cells.csv"
built = "build/eco/handoff/spare_cells.csv"
