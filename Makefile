# Watrous-BICM block build. Every target runs from a clean checkout; results go to build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/bicm.toml

.PHONY: all model bench ci

all: model bench

# Reference model

model:
	$(PYTHON) model/run_model.py

# Sign-off groups that need only the sources

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Continuous integration: the sources' checks, the model, the flow as far as
# it goes, the constraints on the placed design and the project's own checks

CI_OUT := build/ci

ci:
	@mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) model
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/ci-early
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) \
	    > $(CI_OUT)/floorplan.txt 2>&1; echo $$? > $(CI_OUT)/floorplan.rc; cat $(CI_OUT)/floorplan.txt
	$(PYTHON) flow/pending_gate.py floorplan $(CI_OUT)/floorplan.txt $$(cat $(CI_OUT)/floorplan.rc)
	for corner in slow fast; do \
	    $(PYTHON) flow/check_slack.py place_$$corner $(REPORTS)/3_place_timing_$$corner.txt > $(CI_OUT)/place_$$corner.txt 2>&1; \
	    echo $$? > $(CI_OUT)/place_$$corner.rc; cat $(CI_OUT)/place_$$corner.txt; \
	    $(PYTHON) flow/pending_gate.py place_$$corner $(CI_OUT)/place_$$corner.txt $$(cat $(CI_OUT)/place_$$corner.rc) || exit 1; \
	done
	$(MAKE) cts
	for corner in slow fast; do \
	    $(PYTHON) flow/check_slack.py cts_$$corner $(REPORTS)/4_cts_timing_$$corner.txt > $(CI_OUT)/cts_$$corner.txt 2>&1; \
	    echo $$? > $(CI_OUT)/cts_$$corner.rc; cat $(CI_OUT)/cts_$$corner.txt; \
	    $(PYTHON) flow/pending_gate.py cts_$$corner $(CI_OUT)/cts_$$corner.txt $$(cat $(CI_OUT)/cts_$$corner.rc) || exit 1; \
	done
	$(MAKE) grt
	$(PYTHON) flow/check_overflow.py $(LOGS)/5_1_grt.log > $(CI_OUT)/grt.txt 2>&1; echo $$? > $(CI_OUT)/grt.rc; cat $(CI_OUT)/grt.txt
	$(PYTHON) flow/pending_gate.py grt $(CI_OUT)/grt.txt $$(cat $(CI_OUT)/grt.rc)
	$(MAKE) equiv reset-x scan-shift

# Synthesis, floorplan and placement (tools/tools.mk names the tools)

include tools/tools.mk
include tools/checks.mk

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
.PHONY: layout-image
layout-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF_FILE=$(LAYOUT_DEF) \
	    IMAGE_FILE=doc/layout.png openroad -exit -no_init flow/layout_image.tcl

# Placed design against the floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF)
