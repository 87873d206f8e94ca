# Wire parasitics for every stage of the layout flow (LAYER_PARASITICS_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl

# laypnr's estimates follow the extraction rules once they are read, so the
# placement, clock tree and global route stages time wires as the routed
# design will be extracted. -flow keeps the rules over later calls of setRC.tcl.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
