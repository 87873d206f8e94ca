# Wire parasitics for every stage of the layout flow (LAYER_PARASITICS_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl

# laypnr's estimates follow the extraction rules once they are read. Without
# them the estimate put the clock tree about twice as late as the routed and
# extracted tree, so the schedule's trims and hold repair aimed at the wrong
# arrivals. -flow keeps the rules over later calls of setRC.tcl.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
