# ECO stage on the base layout (included after tools/tools.mk and the Makefile's ECO variables)

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/bicm.v
ECO_FLOW := $(CURDIR)/$(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_PATCH := $(ECO_BUILD)/patch.tcl
ECO_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/final.gds
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-synth eco-layout eco-gds

eco-synth: $(ECO_SYNTH_NETLIST)

eco-layout: $(ECO_DB)

eco-gds: $(ECO_FINAL_GDS)

# The patched copy, with the frozen synthesis script and constraints
$(ECO_BUILD)/stamps/synth.sha256: $(ECO_BUILD)/stamps/sources.sha256 FORCE
	$(call stamp,$(ECO_BUILD)/stamps/sources.sha256 tools/synth.tcl constraints/func.sdc)

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/stamps/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	set -o pipefail; BICM_RTL_DIR=$(ECO_SRC)/rtl PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	    $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@tail -n 2 $(ECO_SYNTH_DIR)/cells_by_unit.txt

# The ECO stage on the base's routed database
# ECO_METHOD=spares (eco/): flow/spare_eco.tcl wires the change from the
# base's spare cells in laypnr and routes the nets that changed.
# ECO_METHOD=netlist (tests/eco): the patch is worked out from the two
# synthesized netlists and the routed netlist, then laypnr applies it,
# places the new cells and routes the nets that changed.
# Both corners are then timed, one a session.
ifeq ($(ECO_METHOD),spares)
ECO_LAYOUT_INPUTS = $(RESULTS)/6_final.v flow/spare_eco.tcl tools/eco_route.tcl flow/read_corner.tcl flow/fastroute.tcl \
                    tools/parasitics.tcl constraints/func.sdc
ECO_LAYOUT_NEEDS = $(FINAL_GDS)
else
ECO_LAYOUT_INPUTS = $(ECO_BUILD)/stamps/synth.sha256 $(SYNTH_NETLIST) $(RESULTS)/6_final.v \
                    flow/eco_netlist.py flow/eco_layout.tcl tools/eco_route.tcl flow/read_corner.tcl flow/fastroute.tcl \
                    tools/parasitics.tcl constraints/func.sdc
ECO_LAYOUT_NEEDS = $(FINAL_GDS) $(ECO_SYNTH_NETLIST)
endif

$(ECO_BUILD)/stamps/layout.sha256: $(ECO_LAYOUT_NEEDS) FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_METHOD) BICM_ECO_SPARE_REACH=$(BICM_ECO_SPARE_REACH) BICM_ECO_SPAN=$(BICM_ECO_SPAN) BICM_ECO_MAX_FANOUT=$(BICM_ECO_MAX_FANOUT)" > $(ECO_BUILD)/stamps/method.txt
	$(call stamp,$(ECO_LAYOUT_INPUTS) $(ECO_BUILD)/stamps/method.txt)

ECO_SESSION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
                  ECO_START_DB=$(RESULTS)/6_final.odb BICM_SDC=constraints/func.sdc ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl

$(ECO_DB): $(ECO_BUILD)/stamps/layout.sha256
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/logs
ifeq ($(ECO_METHOD),spares)
	set -o pipefail; $(ECO_SESSION_ENV) $(LAYPNR) -threads $(NUM_CORES) -exit flow/spare_eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_eco.log
else
	$(PYTHON) flow/eco_netlist.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(RESULTS)/6_final.v \
	    --liberty $(ECO_LIBERTY) --patch $(ECO_PATCH) --report $(ECO_REPORTS)/eco_patch.txt
	set -o pipefail; $(ECO_SESSION_ENV) ECO_PATCH=$(CURDIR)/$(ECO_PATCH) \
	    $(LAYPNR) -threads $(NUM_CORES) -exit flow/eco_layout.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_eco.log
endif
	$(MAKE) --no-print-directory eco-report

.PHONY: eco-report
eco-report:
	$(FLOW_ENV) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) STAGE=6_final CORNER=slow \
	    $(LAYPNR) -threads $(NUM_CORES) -exit flow/report_stage.tcl > $(ECO_REPORTS)/6_final_timing_slow.txt 2>&1
	$(FLOW_ENV) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) STAGE=6_final CORNER=fast \
	    $(LAYPNR) -threads $(NUM_CORES) -exit flow/report_stage.tcl > $(ECO_REPORTS)/6_final_timing_fast.txt 2>&1
	@grep -H -E "^(wns|tns|hold_wns)" $(ECO_REPORTS)/6_final_timing_slow.txt $(ECO_REPORTS)/6_final_timing_fast.txt

# GDS by the flow's merge, with the base's settings on the ECO's own build folder
$(ECO_FINAL_GDS): $(ECO_DB)
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS) $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk BICM_BUILD=$(ECO_FLOW) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)

# Global-route overflow of the ECO database, from a fresh global route of
# every net in a session that saves nothing
.PHONY: eco-overflow
eco-overflow:
	@mkdir -p $(ECO_FLOW)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ECO_DB=$(ECO_DB) \
	    $(LAYPNR) -threads $(NUM_CORES) -exit flow/eco_overflow.tcl > $(ECO_FLOW)/logs/eco_overflow.log 2>&1
	@grep -E "Overflow: " $(ECO_FLOW)/logs/eco_overflow.log | tail -n 1
