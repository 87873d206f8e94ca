# Synthesis and layout tools behind the flow targets of the Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
# Results repeat exactly only at one thread count, and the layout of run
# r06 was built with six
NUM_CORES ?= 6

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Hooks of the stock flow that use laypnr's own commands
export LAYER_PARASITICS_FILE := $(CURDIR)/tools/parasitics.tcl
export POST_DETAIL_ROUTE_TCL := $(CURDIR)/tools/route_eco.tcl
FLOW_BUILD := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS := $(FLOW_BUILD)/results
REPORTS := $(FLOW_BUILD)/reports
STAMPS := $(FLOW_BUILD)/stamps
RUNTIME := $(FLOW_BUILD)/runtime.txt
TIMED = /usr/bin/time -a -o $(RUNTIME) -f "$(1) %e s"

SYNTH_NETLIST := $(SYNTH_DIR)/bicm.v
FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def
PLACE_DEF := $(RESULTS)/3_place.def
CTS_ODB := $(RESULTS)/4_cts.odb
GRT_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
ROUTE_NETLIST := $(RESULTS)/5_route.v
FINAL_DEF := $(RESULTS)/final.def
FINAL_GDS := $(RESULTS)/final.gds
LOGS := $(FLOW_BUILD)/logs

# Stage inputs by content
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS = $(sort $(wildcard rtl/*.v rtl/*.vh)) tools/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk tools/parasitics.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/spare_cells.tcl flow/pdn.tcl flow/scan_replace.tcl \
                   flow/ideal_latency.tcl flow/skew_schedule.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha256 flow/place.tcl flow/capture_regions.tcl flow/place_repair.tcl \
               flow/port_buffers.tcl flow/scan_chains.tcl flow/scan_enable.tcl \
               flow/report_stage.tcl flow/read_corner.tcl
CTS_INPUTS = $(STAMPS)/place.sha256 flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_procs.tcl flow/post_cts.tcl flow/reset_bound.tcl flow/skew_schedule.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sha256 flow/fastroute.tcl flow/global_route.tcl
DETAIL_ROUTE_INPUTS = $(STAMPS)/route.sha256 tools/route_eco.tcl flow/eco_crossings.tcl flow/hold_margins.tcl flow/reset_bound.tcl \
                      flow/schedule_trim.tcl flow/clock_procs.tcl flow/decap.tcl flow/room.tcl

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sha256: $(STAMPS)/floorplan.sha256 FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/route.sha256: $(STAMPS)/cts.sha256 FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/detail_route.sha256: $(STAMPS)/route.sha256 FORCE
	$(call stamp,$(DETAIL_ROUTE_INPUTS))

.PHONY: FORCE
FORCE:

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	    $(call TIMED,synthesis) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@tail -n 2 $(SYNTH_DIR)/cells_by_unit.txt

# One unit alone, to count its cells: make synth-unit UNIT=eng_read
.PHONY: synth-unit
synth-unit:
	@mkdir -p $(SYNTH_DIR)/units
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR)/units/$(UNIT) $(UNIT) > $(SYNTH_DIR)/units/$(UNIT).log 2>&1
	@cat $(SYNTH_DIR)/units/$(UNIT)/cells_by_unit.txt

# Layout on the stock flow
# The flow's own synthesis step is held back with -o, and the netlist is
# copied in its place. -o also stops the flow from redoing a stage for the
# date of a script, which the stamps judge by content instead.
FLOW_HELD = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc \
            $(abspath $(wildcard flow/*.tcl flow/config.mk constraints/*.sdc tools/*.tcl))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(addprefix -o ,$(FLOW_HELD))
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
           BICM_SDC=constraints/func.sdc

# Timing of a stage at both corners, one corner a session
define report_stage
	$(FLOW_ENV) STAGE=$(1) CORNER=slow $(LAYPNR) -threads $(NUM_CORES) -exit flow/report_stage.tcl > $(REPORTS)/$(1)_timing_slow.txt 2>&1
	$(FLOW_ENV) STAGE=$(1) CORNER=fast $(LAYPNR) -threads $(NUM_CORES) -exit flow/report_stage.tcl > $(REPORTS)/$(1)_timing_fast.txt 2>&1
	@grep -H -E "^(wns|tns|hold_wns)" $(REPORTS)/$(1)_timing_slow.txt $(REPORTS)/$(1)_timing_fast.txt
endef

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha256
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call TIMED,floorplan) $(ORFS) floorplan
	$(FLOW_ENV) STAGE=2_floorplan CORNER=slow $(LAYPNR) -exit flow/report_stage.tcl > $(REPORTS)/2_floorplan_timing.txt 2>&1

$(PLACE_DEF): $(FLOORPLAN_DEF) $(STAMPS)/place.sha256
	rm -f $(RESULTS)/3_*
	$(call TIMED,placement) $(ORFS) place
	$(call report_stage,3_place)

# Clock tree, with the skew schedule and repair in its hooks
$(CTS_ODB): $(PLACE_DEF) $(STAMPS)/cts.sha256
	rm -f $(RESULTS)/4_*
	$(call TIMED,clock tree) $(ORFS) cts
	$(call report_stage,4_cts)

# Global and detailed routing with fill cells
$(GRT_ODB): $(CTS_ODB) $(STAMPS)/route.sha256
	rm -f $(RESULTS)/5_*
	$(call TIMED,global route) $(ORFS) grt
	@grep -E "overflow|Total wire" $(LOGS)/5_1_grt.log | tail -n 4

$(ROUTE_ODB): $(GRT_ODB) $(STAMPS)/detail_route.sha256
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(REPORTS)/5_schedule_trim.txt
	$(call TIMED,detailed route) $(ORFS) route
	@grep -E "MISS|groups within" $(REPORTS)/5_schedule_trim.txt
	$(call report_stage,5_route)

# GDS by the flow's merge, and the DEF of the final database
$(FINAL_GDS): $(ROUTE_ODB)
	rm -f $(RESULTS)/6_* $(FINAL_DEF) $(FINAL_GDS)
	$(call TIMED,finish) $(ORFS) finish
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	$(FLOW_ENV) STAGE=6_final CORNER=slow $(LAYPNR) -threads $(NUM_CORES) -exit flow/report_stage.tcl > $(REPORTS)/6_final_timing_slow.txt 2>&1
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	$(ORFS) elapsed > $(REPORTS)/elapsed.txt 2>&1 || true
