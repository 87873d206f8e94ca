# Timing ECO on the routed design (POST_DETAIL_ROUTE_TCL)

write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# The first read into a named mode drops what the flow had read, so the ECO
# starts from func.sdc itself, with its variables
set ::clock_tree_built 1
read_sdc -mode func $::env(BICM_SDC)
source $::env(BICM_ECO_CROSSINGS)
source [file join [file dirname [info script]] .. flow hold_margins.tcl]
source [file join [file dirname [info script]] .. flow reset_bound.tcl]

# laypnr's routed repair extracts, repairs setup, hold and limits, routes the
# touched nets again and keeps a round only if it gains
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -setup_margin $::env(BICM_ECO_SETUP_MARGIN) \
    -hold_margin $::env(BICM_ECO_HOLD_MARGIN)

restore_crossing_exceptions
restore_hold_margins
restore_reset_bound
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Skew schedule trim
# It runs last, so that the schedule is judged on the wires that go to fill
# and GDS; the repair's own routing moves the SRAM branches too. A trim moves
# an SRAM pin by 0.1 to 0.2 ns, against 0.65 ns of hold and 1.25 ns of read
# setup at frame_sram_0a at slow in run r34, so the repair is not needed again.
source [file join [file dirname [info script]] .. flow schedule_trim.tcl]
