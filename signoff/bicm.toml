include = ["signoff/bicm.limits.toml", "signoff/bicm.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/bicm.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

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
reason = "The ring command is loaded into ring flops at the edge that flips req_toggle and held until the acknowledge returns. The core half reads it no earlier than the fifth core edge after the toggle (two synchronizer stages, the change detector, the request register, the table sequencer's load), at least 35 ns later, and both paths are bounded to 8.0 ns."

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.rdata_hold"]
reason = "Read data is held in core flops from before ack_toggle flips. The ring half loads cmd_rdata only on ring_complete, which follows the acknowledge synchronizer."

# hand-off views, committed as make handoff writes them from the routed database
[[rebuilt]]
committed = "views/bicm.lef"
built = "build/handoff/bicm.lef"

[[rebuilt]]
committed = "views/bicm_*.lib"
built = "build/handoff/bicm_*.lib"

[[rebuilt]]
committed = "views/bicm_*.sdc"
built = "build/handoff/bicm_*.sdc"

[[rebuilt]]
committed = "views/spare_cells.csv"
built = "build/handoff/spare_cells.csv"
