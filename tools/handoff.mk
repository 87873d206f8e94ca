# Hand-off views by laypnr (included after tools/tools.mk)

HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bicm_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),bicm_$(corner).spef)
HANDOFF_FILES := bicm.gds bicm.lef bicm.v bicm_pg.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) bicm_func.sdc bicm_shift.sdc
HANDOFF_SCRIPTS := flow/handoff.tcl flow/read_corner.tcl
HANDOFF = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
          $(LAYPNR) -threads $(NUM_CORES) -exit flow/handoff.tcl

# A session's log is shown only when it fails
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	$(1) $(HANDOFF) > $(HANDOFF_DIR)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(2).log; false; }
	@grep -h "^Hand-off" $(HANDOFF_DIR)/$(2).log || true
endef

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@ls -l $(filter $(HANDOFF_DIR)/%,$^)

# The final database is written along with the GDS
$(RESULTS)/6_final.odb: $(FINAL_GDS)
	@test -f $@

$(HANDOFF_DIR)/bicm.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bicm.lef $(HANDOFF_DIR)/bicm.v $(HANDOFF_DIR)/bicm_pg.v &: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,CORNER=slow HANDOFF_VIEWS="lef verilog",views)

# Timing views, one corner and mode a session
# With several corners loaded, the fast model would take the slow corner's
# clock-to-output delays.
$(HANDOFF_DIR)/bicm_func_%.lib: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) flow/model_sdc.tcl constraints/func.sdc
	$(call handoff_session,CORNER=$* MODE=func HANDOFF_VIEWS=lib BICM_SDC=constraints/func.sdc,lib_func_$*)

$(HANDOFF_DIR)/bicm_shift_%.lib: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) flow/model_sdc.tcl constraints/shift.sdc
	$(call handoff_session,CORNER=$* MODE=shift HANDOFF_VIEWS=lib BICM_SDC=constraints/shift.sdc,lib_shift_$*)

$(HANDOFF_DIR)/bicm_%.spef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,CORNER=$* HANDOFF_VIEWS=spef,spef_$*)

# Constraints of a mode, as the timer holds them after the layout
$(HANDOFF_DIR)/bicm_%.sdc: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) constraints/%.sdc
	$(call handoff_session,CORNER=slow HANDOFF_VIEWS=sdc MODE=$* BICM_SDC=constraints/$*.sdc,sdc_$*)

# Timing models against the flat design
# Each corner and mode takes two sessions, the routed database with the
# hand-off SPEF and the model in a wrapper, and flow/check_model.py compares
# their port timing. A session that fails leaves no port file, which fails
# its comparison.
MODEL_CHECK_DIR := build/checks/model
.PHONY: model-check
model-check: $(addprefix $(HANDOFF_DIR)/,bicm.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS))
	@rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        for side in flat model; do \
	            ports=$(MODEL_CHECK_DIR)/$${mode}_$${corner}_$$side.txt; \
	            PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	                MODEL_SIDE=$$side CORNER=$$corner MODE=$$mode BICM_SDC=constraints/$$mode.sdc PORTS_FILE=$$ports \
	                $(LAYPNR) -threads $(NUM_CORES) -exit flow/model_ports.tcl > $${ports%.txt}.log 2>&1 \
	                || { echo "laypnr failed, see $${ports%.txt}.log"; rm -f $$ports; }; \
	        done; \
	        $(PYTHON) flow/check_model.py $$corner/$$mode $(MODEL_CHECK_DIR)/$${mode}_$${corner}_flat.txt \
	            $(MODEL_CHECK_DIR)/$${mode}_$${corner}_model.txt || status=1; \
	    done; \
	done; \
	exit $$status
