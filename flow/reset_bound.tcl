# Shift mode's reset bound, for the repairs that time func alone

# In shift the reset ports reach every flop through the synchronizer bypass
# within 8.0 ns (the shift constraints), a path that func does not time. The
# repairs, which see only func, where the same tree has over a nanosecond
# of recovery slack, left its far ends on chains of buf_1 and took
# core_rst_n to engine 3 in 7.3 ns (run r43). The tree after the bypass mux
# is the same in both modes, so in func it gets a bound from the
# synchronizer's output. BICM_RESET_BOUND leaves 1.3 ns for the way from the
# port to the mux, as laid out in run r43, and some margin.
set ::reset_sources [get_cells -quiet {u_core_rst_sync.stage2_q* u_ring_rst_sync.stage2_q*}]
if {[llength $::reset_sources] != 2} {
    utl::error FLW 986 "expected the two reset synchronizers' last stages, found [llength $::reset_sources]"
}
set_max_delay $::env(BICM_RESET_BOUND) -ignore_clock_latency -from $::reset_sources

proc restore_reset_bound {} {
    unset_path_exceptions -from $::reset_sources
}
