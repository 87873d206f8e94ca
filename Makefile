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

# Flow targets (synthesis, floorplan, placement) follow below.
