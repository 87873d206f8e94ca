# Write-side unit testbench, run with Verilator

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit_write
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PYTHON   ?= python3
SEED     ?= 1

RTL := $(ROOT)/rtl/eng_write.v $(ROOT)/rtl/eng_transpose.v $(ROOT)/rtl/eng_buffer.v \
       $(ROOT)/rtl/frame_ram.v $(ROOT)/rtl/bicm_clock_gate.v
SRAM := $(SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
        $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT  := $(KIT_DIR)/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_udp.v

.PHONY: all vectors sim clean

all: sim

vectors:
	$(PYTHON) gen_write.py --out $(BUILD) --seed $(SEED) $(GEN_FLAGS)

$(BUILD)/obj/Vtb_write: tb_write.sv $(RTL)
	verilator --binary --timing -j 4 --top-module tb_write -I$(ROOT)/rtl -DFUNCTIONAL \
		--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--Mdir $(BUILD)/obj -o Vtb_write \
		kit.vlt tb_write.sv $(RTL) $(SRAM) $(KIT)

sim: vectors $(BUILD)/obj/Vtb_write
	$(BUILD)/obj/Vtb_write +dir=$(BUILD) +verilator+error+limit+20

clean:
	rm -rf $(BUILD)
