# Equivalence, reset and scan shift checks (included after tools/tools.mk)

CHECKS_DIR := build/checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# Netlists
# NETLIST is proved against the RTL and simulated from X. A later netlist of
# the layout flow is given on the command line and is never rebuilt here.
NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(RESULTS)/3_scan.v

.PHONY: equiv reset-x scan-shift

equiv: $(filter $(SYNTH_NETLIST),$(NETLIST))
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECK_ENV) tools/equiv.sh $(NETLIST) $(CHECKS_DIR)/equiv | tee $(CHECKS_DIR)/equiv.txt

reset-x: $(filter $(SYNTH_NETLIST),$(NETLIST))
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECK_ENV) tools/reset_x.sh $(CHECKS_DIR)/reset_x $(NETLIST) | tee $(CHECKS_DIR)/reset_x.txt

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECK_ENV) $(PYTHON) tools/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift \
	    | tee $(CHECKS_DIR)/scan_shift.txt
