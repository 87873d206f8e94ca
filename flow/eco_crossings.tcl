# Hold floor on the ring crossing, for the routed ECO only

# In shift mode both trees run on scan_clk, so the crossing's short paths
# need hold, which func leaves out. The ECO times func alone, so there the
# crossing loses its hold exceptions and gets a floor on its data delay
# instead. The trees stay within 0.3 ns of each other in shift (ring tree
# balance), and the first whole sign-off saw these paths 0.21 ns short at
# fast. The exceptions are those of func.sdc, read just before.
if {![info exists ::ring_half] || ![info exists ::core_half]} {
    error "the crossing registers of func.sdc are not in the session"
}
set ::crossing_clocks {ring_clk core_clk core_clk ring_clk}
unset_path_exceptions -hold -from $::ring_half -to [get_clocks core_clk]
unset_path_exceptions -hold -from $::core_half -to [get_clocks ring_clk]
foreach {from to} $::crossing_clocks {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_min_delay $::env(BICM_ECO_CROSSING_FLOOR) -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
}

# The constraints that the flow writes after the ECO are func.sdc's again
proc restore_crossing_exceptions {} {
    foreach {from to} $::crossing_clocks {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    set_false_path -hold -from $::ring_half -to [get_clocks core_clk]
    set_false_path -hold -from $::core_half -to [get_clocks ring_clk]
}
