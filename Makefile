# Watrous-BICM block build. Every target runs from a clean checkout; results go to build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/bicm.toml

.PHONY: all model bench ci signoff

all: model bench

# Reference model

model:
	$(PYTHON) model/run_model.py

# Sign-off groups that need only the sources

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# ECO on the base layout
# The build, CI and the sign-off don't use these targets: the patch sets in
# eco/ and tests/eco are revisions 3 and 1 of the block before revision 4,
# and apply to the sources of the commit that the README names for them.
# Every patch in ECO_PATCH_DIR is applied, in name order, with -p1 and no
# fuzz to a copy of rtl/ and tb/ under build/eco/src, which is made again
# whenever a patch or a source changes. A patch that does not apply stops
# the build. The copy's stamp is removed before the copy is made again, so
# that a copy left by a failed patch is never taken for a patched one. The
# set is whatever the folder holds, so a patch deleted by mistake is not
# noticed, though the message after patching names each one. A *.json file
# beside the patches renames bench runs of the copy's design file, where the
# patched testbench adds tests (flow/eco_design.py).
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_RUNS := $(sort $(wildcard $(ECO_PATCH_DIR)/*.json))
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*.vh)) design.json flow/eco_design.py $(ECO_PATCHES) $(ECO_RUNS)

# The change in eco/ is made from the base's spare cells alone, so that only
# the metal layers change (ECO_METHOD=spares). CI's test patch set is made by
# the netlist ECO, which adds cells (ECO_METHOD=netlist).
ECO_METHOD ?= spares

# Metal-only ECO: how far a spare may stand from where its gate wants to be,
# the longest wire that a spare gate drives before a spare buffer repeats
# it, and the constraints' fanout limit, which a base net that the change
# loads must keep
export BICM_ECO_SPARE_REACH := 500
export BICM_ECO_SPAN := 400
export BICM_ECO_MAX_FANOUT := 8

# With no patch set, an ECO would only rebuild the base, so its targets stop
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES),)
$(error No patch in $(ECO_PATCH_DIR)/, so there is no ECO to make (ECO_PATCH_DIR names the folder of *.patch files))
endif
endif

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/stamps/sources.sha256
	@test -f $(ECO_DESIGN)

$(ECO_BUILD)/stamps/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) > $@.$$$$; \
	if cmp -s $@.$$$$ $@ && test -d $(ECO_SRC); then rm $@.$$$$; else \
	    rm -rf $@ $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do \
	        patch -d $(ECO_SRC) -p1 -F0 -N --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; rm -f $@.$$$$; exit 1; }; \
	    done && $(PYTHON) flow/eco_design.py design.json $(ECO_SRC) $(ECO_DESIGN) $(ECO_RUNS) && \
	    mv $@.$$$$ $@ && echo "$(ECO_SRC): patched with $(ECO_PATCHES)"; fi

# Continuous integration: the sources' checks, the model, the flow as far as
# it goes, the constraints on the placed design and the project's own checks

CI_OUT := build/ci

# A project check whose output is held to signoff/pending: $(1) names the
# check, $(2) is the command that prints its PASS and FAIL items
define gated_check
	$(2) > $(CI_OUT)/$(1).txt 2>&1; echo $$? > $(CI_OUT)/$(1).rc; cat $(CI_OUT)/$(1).txt
	$(PYTHON) flow/pending_gate.py $(1) $(CI_OUT)/$(1).txt $$(cat $(CI_OUT)/$(1).rc)
endef

# The clock-tree checks of a saved stage, each held to signoff/pending:
# $(1) is the stage, $(2) its results folder and $(3) the checks
define gated_clock_checks
	-$(MAKE) --no-print-directory clock-checks STAGE=$(1) CLOCK_RESULTS=$(2)
	for check in $(3); do \
	    $(PYTHON) flow/pending_gate.py $$check build/checks/clock_$(1)/$$check.txt \
	        $$(cat build/checks/clock_$(1)/$$check.rc || echo 2) || exit 1; \
	done
endef

ROUTE_CLOCK_CHECKS := insertion_route_slow insertion_route_fast skew_route_slow skew_route_fast \
                      schedule_route_slow schedule_route_fast ring_balance_route_slow ring_balance_route_fast \
                      hold_buffers_route
ECO_CLOCK_CHECKS := insertion_final_slow insertion_final_fast skew_final_slow skew_final_fast \
                    schedule_final_slow schedule_final_fast ring_balance_final_slow ring_balance_final_fast \
                    hold_buffers_final

# Spare cells of the final layout: reach, area, ties, open outputs, clocks.
# The lattice puts a group within 250 um of every cell in open rows, and a
# cell beside an SRAM's edge may be a few um farther, hence 260.
SPARE_CHECK = $(PYTHON) flow/spare_cells.py --def $(FINAL_DEF) --lef $(STDCELL_LEF) --reach 260 --check

# Decap cells in the final layout: at least 90% of the fill of four sites or
# wider outside the placement blockages. The routed repair and the schedule
# trim take some away for their cells, and the fill stage then fills those
# gaps with plain fill.
DECAP_CHECK = $(PYTHON) flow/check_decap.py --def $(FINAL_DEF) --lef $(STDCELL_LEF) --share 0.90

define floorplan_check
	$(call gated_check,floorplan,$(PYTHON) flow/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF))
endef

# The routed design, its timing and clock tree, then its netlist against
# the RTL, the four-state reset and the scan shift
define routed_checks
	$(call gated_check,route,$(MAKE) --no-print-directory route-check)
	$(call gated_check,route_slow,$(PYTHON) flow/check_slack.py route_slow $(REPORTS)/5_route_timing_slow.txt)
	$(call gated_check,route_fast,$(PYTHON) flow/check_slack.py route_fast $(REPORTS)/5_route_timing_fast.txt)
	$(call gated_clock_checks,5_route,$(RESULTS),$(ROUTE_CLOCK_CHECKS))
	$(MAKE) equiv NETLIST=$(ROUTE_NETLIST)
	$(MAKE) reset-x scan-shift
endef

# The ECO database, its timing, and its netlist against the patched RTL;
# on a metal-only change also the spare cells, free and in use
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_CHECKS_DIR := $(ECO_BUILD)/checks
ECO_CHECK_PREFIX ?= eco
ECO_SPARE_CHECK = $(PYTHON) flow/spare_cells.py --def $(ECO_RESULTS)/6_final.def --lef $(STDCELL_LEF) --reach 260 --check --allow-used
define eco_routed_checks
	$(call gated_check,$(ECO_CHECK_PREFIX)_route,$(MAKE) --no-print-directory route-check ROUTE_ODB=$(ECO_DB) REPORTS=$(ECO_REPORTS))
	$(call gated_check,$(ECO_CHECK_PREFIX)_slow,$(PYTHON) flow/check_slack.py $(ECO_CHECK_PREFIX)_slow $(ECO_REPORTS)/6_final_timing_slow.txt)
	$(call gated_check,$(ECO_CHECK_PREFIX)_fast,$(PYTHON) flow/check_slack.py $(ECO_CHECK_PREFIX)_fast $(ECO_REPORTS)/6_final_timing_fast.txt)
	BICM_DESIGN=$(ECO_DESIGN) $(MAKE) equiv NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)
endef

# The ECO stage and its checks in one make call, so that a caller can set
# the ECO's variables for both
.PHONY: eco-routed-checks
eco-routed-checks: eco-sources eco-layout
	@mkdir -p $(CI_OUT)
	$(eco_routed_checks)
ifeq ($(ECO_METHOD),spares)
	$(call gated_check,$(ECO_CHECK_PREFIX)_spares,$(ECO_SPARE_CHECK))
endif

# The sign-off's function checks run beside the flow, on cores of their own:
# eight jobs there and the flow's six threads fill a 15-core machine without
# oversubscribing it. Both parts always run to the end, and each prints its
# own log, so that one failure doesn't hide the other.
CI_FUNCTION_JOBS ?= 8

.PHONY: ci-function ci-flow
ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_pid=$$!; \
	    $(MAKE) --no-print-directory ci-flow; flow_rc=$$?; \
	    wait $$function_pid; function_rc=$$?; \
	    echo "== function checks (exit $$function_rc)"; cat $(CI_OUT)/function.log; \
	    echo "== flow and own checks (exit $$flow_rc)"; \
	    test $$function_rc -eq 0 -a $$flow_rc -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-function

ci-flow:
	@mkdir -p $(CI_OUT)
	$(MAKE) model
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/ci-early
	$(floorplan_check)
	$(call gated_check,place_slow,$(PYTHON) flow/check_slack.py place_slow $(REPORTS)/3_place_timing_slow.txt)
	$(call gated_check,place_fast,$(PYTHON) flow/check_slack.py place_fast $(REPORTS)/3_place_timing_fast.txt)
	$(MAKE) cts
	$(call gated_check,cts_slow,$(PYTHON) flow/check_slack.py cts_slow $(REPORTS)/4_cts_timing_slow.txt)
	$(call gated_check,cts_fast,$(PYTHON) flow/check_slack.py cts_fast $(REPORTS)/4_cts_timing_fast.txt)
	$(MAKE) grt
	$(call gated_check,grt,$(PYTHON) flow/check_overflow.py $(LOGS)/5_1_grt.log)
	$(MAKE) route
	$(routed_checks)
	$(MAKE) gds
	$(call gated_check,spares,$(SPARE_CHECK))
	$(call gated_check,decap,$(DECAP_CHECK))

# Everything from the sources to GDS and the hand-off views, the whole
# sign-off, and the project's own checks on the same layout (outside CI),
# the last of them the sign-off's figures against release 1.5's
SIGNOFF_OUT := build/signoff/bicm

# The project's checks run after a failed sign-off too, and the target then
# fails if the sign-off failed. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p $(CI_OUT)
	$(MAKE) gds handoff
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); echo $$? > $(CI_OUT)/signoff.rc
	$(floorplan_check)
	$(call gated_check,spares,$(SPARE_CHECK))
	$(call gated_check,decap,$(DECAP_CHECK))
	$(routed_checks)
	$(call gated_check,model,$(MAKE) --no-print-directory model-check)
	$(call gated_check,release,$(PYTHON) flow/check_release.py $(SIGNOFF_OUT)/report.json)
	@echo "sign-off exit: bicm $$(cat $(CI_OUT)/signoff.rc)"
	@test $$(cat $(CI_OUT)/signoff.rc) -eq 0

# Pictures of the ECO: the whole block, and the cells that it took or
# added highlighted, which needs the GUI's selection
ECO_IMAGE ?= $(ECO_BUILD)/layout.png
ECO_CLOSEUP ?= $(ECO_BUILD)/layout_cells.png
# A metal-only change shows each of the two spare groups that gave it most
# cells (ECO_BUILD/layout_cells_spare_gNN.png), with the cells that it took
# highlighted.
.PHONY: eco-images
eco-images: eco-gds
	$(MAKE) --no-print-directory layout-image LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_IMAGE=$(ECO_IMAGE)
ifeq ($(ECO_METHOD),spares)
	for group in $$(grep -o '^spare_g[0-9]*' $(ECO_REPORTS)/eco_spares.txt | sort | uniq -c | sort -k1,1nr -k2 | head -n 2 | awk '{print $$2}'); do \
	    QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF_FILE=$(ECO_FINAL_DEF) \
	        CLOSEUP_FILE=$(ECO_BUILD)/layout_cells_$$group.png CLOSEUP_CELLS="$$(cat $(ECO_REPORTS)/eco_spares.txt)" \
	        CLOSEUP_AREA_CELLS="$${group}_*" CLOSEUP_MARGIN=10 openroad -gui -no_init flow/closeup_image.tcl || exit 1; \
	done
else
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF_FILE=$(ECO_FINAL_DEF) \
	    CLOSEUP_FILE=$(ECO_CLOSEUP) CLOSEUP_CELLS='eco_*' CLOSEUP_MARGIN=15 openroad -gui -no_init flow/closeup_image.tcl
endif

# The ECO's hand-off views, and the project's own checks on the ECO
# database, each held to signoff/pending like the base's
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
.PHONY: eco-handoff eco-checks
eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO_DB) HANDOFF_GDS=$(ECO_FINAL_GDS) HANDOFF_DEF=$(ECO_FINAL_DEF) \
	    HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-checks: eco-routed-checks
	$(call gated_clock_checks,6_final,$(ECO_RESULTS),$(ECO_CLOCK_CHECKS))
	RESET_X_RTL=$(ECO_SRC)/rtl RESET_X_TB=$(ECO_SRC)/tb/reset_x_tb.sv \
	    $(MAKE) reset-x NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)

# Synthesis, floorplan and placement (tools/tools.mk names the tools)

include tools/tools.mk
include tools/checks.mk
include tools/clock_checks.mk
include tools/handoff.mk
include tools/area.mk
include tools/eco.mk

# Spare cells for the chip team's metal-only changes, beside the views
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
handoff: $(HANDOFF_DIR)/spare_cells.csv

HANDOFF_DEF ?= $(FINAL_DEF)
$(HANDOFF_DIR)/spare_cells.csv: $(HANDOFF_GDS) flow/spare_cells.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_cells.py --def $(HANDOFF_DEF) --lef $(STDCELL_LEF) --csv $@

.PHONY: synth floorplan place cts grt route gds check-floorplan

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTE_ODB)

gds: $(FINAL_GDS)

# Picture of the layout, from the final DEF unless LAYOUT_DEF names another
LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_IMAGE ?= doc/layout.png
.PHONY: layout-image
layout-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF_FILE=$(LAYOUT_DEF) \
	    IMAGE_FILE=$(LAYOUT_IMAGE) openroad -exit -no_init flow/layout_image.tcl

# Close-up of two spare groups by the gap's foot (the table node's and
# engine 0's control), highlighted, for the run record
SPARE_IMAGE ?= build/spares.png
.PHONY: spare-image
spare-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF_FILE=$(FINAL_DEF) \
	    CLOSEUP_FILE=$(SPARE_IMAGE) CLOSEUP_CELLS='spare_g00_* spare_g02_*' CLOSEUP_MARGIN=40 \
	    openroad -gui -no_init flow/closeup_image.tcl

# Placed design against the floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF)

# Supply feed points of the IR check, where the chip's TopMetal2 straps
# cross the block's TopMetal1 straps. The target reads the routed DEF that is
# there and never starts the flow.
POWER_SOURCES := signoff/bicm.power.toml
.PHONY: power-sources
power-sources:
	$(PYTHON) flow/power_sources.py $(FINAL_DEF) $(POWER_SOURCES)
