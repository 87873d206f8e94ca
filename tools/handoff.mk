# Hand-off views by laypnr (included after tools/tools.mk)

HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_FILES := bicm.gds bicm.lef bicm.v bicm_pg.v bicm_slow.lib bicm_fast.lib bicm_slow.spef bicm_fast.spef \
                 bicm_func.sdc bicm_shift.sdc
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
	@ls -l $^

# The final database is written along with the GDS
$(RESULTS)/6_final.odb: $(FINAL_GDS)
	@test -f $@

$(HANDOFF_DIR)/bicm.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bicm.lef $(HANDOFF_DIR)/bicm.v $(HANDOFF_DIR)/bicm_pg.v &: $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_session,CORNER=slow HANDOFF_VIEWS="lef verilog",views)

# Timing views, one corner a session
# With both corners loaded, the fast model would take the slow corner's
# clock-to-output delays.
$(HANDOFF_DIR)/bicm_%.lib: $(HANDOFF_DB) flow/handoff.tcl constraints/func.sdc
	$(call handoff_session,CORNER=$* HANDOFF_VIEWS=lib BICM_SDC=constraints/func.sdc,lib_$*)

$(HANDOFF_DIR)/bicm_%.spef: $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_session,CORNER=$* HANDOFF_VIEWS=spef,spef_$*)

# Constraints of a mode, as the timer holds them after the layout
$(HANDOFF_DIR)/bicm_%.sdc: $(HANDOFF_DB) flow/handoff.tcl constraints/%.sdc
	$(call handoff_session,CORNER=slow HANDOFF_VIEWS=sdc MODE=$* BICM_SDC=constraints/$*.sdc,sdc_$*)
