# Watrous-BICM block build. Every target runs from a clean checkout; results go to build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/bicm.toml

.PHONY: all model bench early ci signoff

all: model bench

# Reference model

model:
	$(PYTHON) model/run_model.py

# Sign-off groups that need only the sources

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Synthesis, floorplan and placement (tools/tools.mk names the tools)

include tools/tools.mk

.PHONY: synth floorplan place check-floorplan

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

# Placed design against the floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF)
