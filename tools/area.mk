# Area by register group and by layout stage (included after tools/tools.mk)

AREA_DIR := build/area
AREA_UNITS := eng_write eng_read
AREA_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Databases of another build can be read in place: make area-stages AREA_RESULTS=DIR
AREA_RESULTS ?= $(RESULTS)
AREA_STAGES := 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_cts 5_1_grt \
               5_2_route_before_eco 5_2_route 5_route

.PHONY: area-groups area-stages

# Each unit alone, then its cells by the register groups they drive
area-groups:
	@mkdir -p $(AREA_DIR)/units
	set -e; for unit in $(AREA_UNITS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	        $(GATESYN) tools/synth.tcl $(AREA_DIR)/units/$$unit $$unit > $(AREA_DIR)/units/$$unit.log 2>&1; \
	    $(PYTHON) flow/area_groups.py $(AREA_DIR)/units/$$unit/$$unit.v --top $$unit --liberty $(AREA_LIBERTY) \
	        --totals $(AREA_DIR)/units/$$unit/cells_by_unit.txt --out $(AREA_DIR)/$$unit.txt; \
	done

# Instances of every stage's database, then the growth split by stage
area-stages:
	@mkdir -p $(AREA_DIR)/stages
	set -e; for stage in $(AREA_STAGES); do \
	    STAGE_DB=$(AREA_RESULTS)/$$stage.odb STAGE_CELLS=$(AREA_DIR)/stages/$$stage.txt \
	        $(LAYPNR) -exit flow/stage_cells.tcl > $(AREA_DIR)/stages/$$stage.log 2>&1; \
	done
	$(PYTHON) flow/area_by_stage.py --base 2_floorplan --out $(AREA_DIR)/stages.txt \
	    $(foreach stage,$(AREA_STAGES),$(stage)=$(AREA_DIR)/stages/$(stage).txt)
