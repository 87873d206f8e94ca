# Equivalence, reset and scan shift checks (included after tools/tools.mk)

CHECKS_DIR := build/checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# Netlists
# NETLIST is proved against the RTL and simulated from X. A later netlist of
# the layout flow is given on the command line and is never rebuilt here.
NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(RESULTS)/3_scan.v

.PHONY: equiv reset-x scan-shift route-check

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

# Routed design: placement, macros, supplies, wiring, router DRC, antennas.
# All seven items must be printed, so a session that stops early fails.
route-check:
	@test -f $(ROUTE_ODB) || { echo "FAIL database: $(ROUTE_ODB) is missing"; exit 1; }
	@$(CHECK_ENV) REPORTS_DIR=$(REPORTS) ROUTE_DB=$(ROUTE_ODB) $(LAYPNR) -threads $(NUM_CORES) -exit flow/check_route.tcl \
	    > $(REPORTS)/route_check.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL) ' $(REPORTS)/route_check.log; \
	items=$$(grep -c -E '^(PASS|FAIL) ' $(REPORTS)/route_check.log); \
	if [ $$items -ne 7 ]; then echo "FAIL report: $$items of 7 items in $(REPORTS)/route_check.log"; exit 1; fi; \
	exit $$code
