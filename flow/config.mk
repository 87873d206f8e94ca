# Layout of bicm on IHP SG13G2

export DESIGN_NAME = bicm
export DESIGN_NICKNAME = bicm
export PLATFORM = ihp-sg13g2

BICM_FLOW := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
BICM_ROOT := $(patsubst %/,%,$(dir $(BICM_FLOW)))
BICM_BUILD := $(BICM_ROOT)/build/flow

override export RESULTS_DIR = $(BICM_BUILD)/results
override export LOG_DIR = $(BICM_BUILD)/logs
override export REPORTS_DIR = $(BICM_BUILD)/reports
override export OBJECTS_DIR = $(BICM_BUILD)/objects

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BICM_BUILD)/synth/bicm.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(BICM_ROOT)/constraints/func.sdc
export BICM_SDC = $(SDC_FILE)

# Memories and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FRAME_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
TABLE_SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FRAME_SRAM).lef $(SRAM_DIR)/lef/$(TABLE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FRAME_SRAM).gds $(SRAM_DIR)/gds/$(TABLE_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(FRAME_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(FRAME_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/$(FRAME_SRAM)_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib

# Cells
# The platform bars sg13g2_slgcp_1, the clock gate of the RTL, and appends to
# this list, so the list is fixed here.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# Decap cells go in before detailed routing (flow/decap.tcl); what the
# routed repair leaves free, and stretches too narrow for a decap, get
# plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
export PRE_FLOORPLAN_TCL = $(BICM_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(BICM_FLOW)/pins.tcl
export MAKE_TRACKS = $(BICM_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BICM_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
# Every flop has a reset pin, and the 30,000 or so without a reset tie it
# high. The floorplan's tie repair would give each such pin a tie cell of
# its own, which placement's repair merges again, so that is left to
# placement alone.
export SKIP_REPAIR_TIE_FANOUT = 1
export BICM_UTILIZATION = 0.62
export BICM_ASPECT = 1.3
export BICM_MAX_AREA_MM2 = 7.0
export BICM_CORE_MARGIN = 10.08 11.34

# Macros
export MACRO_PLACEMENT_TCL = $(BICM_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
# The keep-out is deep only on an SRAM's pin edge, where the router needs
# room to reach 200 or so pins. The other edges keep 5 um, since every um
# there is area that the cells, at about 90% of the free rows, can't spare.
export BICM_MACRO_HALO = 20
export BICM_MACRO_SIDE_HALO = 5
export BICM_SOUTH_ROW = 400
export BICM_SRAM_CHANNEL = 110
export BICM_SRAM_GAP = 500
export BICM_SRAM_WEST_SHARE = 0.4
export BICM_TABLE_WEST = 250
export BICM_CHANNEL_MOUTH = 100
# Wires that climb past the table SRAMs have only the gaps between them,
# where the SRAMs block Metal2 and Metal4 on either side. 10 um gaps took up
# to 32 vertical wires where 22 fit.
export BICM_TABLE_GAP = 20
export BICM_SRAM_CORNER = 20

# Spare cells
# Groups of spare cells go in after the rows are cut and before the grid,
# so that the floorplan's utilization counts them. Reach and group width
# are derived in the specification (Floorplan).
export POST_TAPCELL_TCL = $(BICM_FLOW)/spare_cells.tcl
export BICM_SPARE_REACH = 250
export BICM_SPARE_WIDTH = 36
export BICM_SPARE_CLEARANCE = 40
export BICM_SPARE_MERGE = 100

# Scan
# Flops become scan flops before the grid, which the swap can't follow, and
# are stitched into chains around the first global placement.
export POST_FLOORPLAN_TCL = $(BICM_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(BICM_FLOW)/scan_enable.tcl

# Power grid
export PDN_TCL = $(BICM_FLOW)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(BICM_FLOW)/place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(BICM_FLOW)/place_repair.tcl
# Each SRAM's capture flops in a strip at its pin edge (flow/capture_regions.tcl).
# Two gates lie between the read data and a flop (the enable's and-or and
# its inverter).
export BICM_CAPTURE_DEPTH = 2
export BICM_CAPTURE_DENSITY = 0.5

# Clock tree
# IHP's fanout limit of 8 binds the tree's leaves too. Repair waits for the
# schedule and the propagated constraints in the hook after the tree.
export PRE_CTS_TCL = $(BICM_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(BICM_FLOW)/post_cts.tcl
# Only buf_8 and buf_16 build the tree, at 0.15 ns slew. The default mix put
# buf_1 and buf_2 stages deep in the gated engine trees, which broke the
# 150 ps clock slew limit at typ and took the routed register mean to
# 3.98 ns at slow. With buf_4 allowed at 0.2 ns the mean was 3.27 ns and
# skew 0.61 ns; this tree gives 3.01 ns and 0.28 ns (routed, slow).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -latency_as_skew \
                  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -max_slew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
# One buf_16 stage of the trunk a 1,000 um of Metal4 or Metal5 path
export BICM_TRUNK_SPACING = 1000
# Widest spread of registers along x behind one inner clock gate
export BICM_GATE_SPAN = 600

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(BICM_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(BICM_FLOW)/decap.tcl

# Timing ECO after detailed routing
# Sign-off reads the slow corner with RC 11% over the rules that the ECO
# extracts with, and the fast one 11% under, hence the margins. In run r06
# sign-off read setup 0.23 ns and fast hold 0.064 ns below the flow's
# routed figures, so the margins cover those differences. The setup margin
# is the release target at sign-off (+0.72 ns) plus the gap on release 1.4's
# first worst path (0.22 ns, run r44) and some guard. At 0.3 the repair left
# buf_1 chains and weak gates on long nets, whose gap is larger.
export BICM_ECO_SETUP_MARGIN = 1.0
export BICM_ECO_HOLD_MARGIN = 0.1
# Registers fed by the engines' input FIFO and held descriptor take 0.1 ns
# more hold in the routed repair (flow/hold_margins.tcl)
export BICM_HOLD_LAUNCH = fifo_data held_desc held_count
export BICM_HOLD_UNCERTAINTY = 0.15
# Reset tree in func from the synchronizers, for shift's 8.0 ns (flow/reset_bound.tcl)
export BICM_RESET_BOUND = 5.5
export BICM_ECO_CROSSING_FLOOR = 0.6
export BICM_ECO_CROSSINGS = $(BICM_FLOW)/eco_crossings.tcl
