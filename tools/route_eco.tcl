# Timing ECO on the routed design (POST_DETAIL_ROUTE_TCL)

write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# The first read into a named mode drops what the flow had read, so the ECO
# starts from func.sdc itself, with its variables
set ::clock_tree_built 1
read_sdc -mode func $::env(BICM_SDC)
source $::env(BICM_ECO_CROSSINGS)

# laypnr's routed repair extracts, repairs setup, hold and limits, routes the
# touched nets again and keeps a round only if it gains
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -setup_margin $::env(BICM_ECO_SETUP_MARGIN) \
    -hold_margin $::env(BICM_ECO_HOLD_MARGIN)

restore_crossing_exceptions
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
