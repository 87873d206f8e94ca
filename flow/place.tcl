# Before global placement

# The clock muxes and clock gates are kit cells chosen in the RTL, and
# resizing them would change the clock's insertion delay.
foreach inst [get_cells -quiet {*u_core_clk_mux?u_mux *u_ring_clk_mux?u_mux *u_icg}] {
    set_dont_touch $inst
}

source [file join [file dirname [info script]] scan_chains.tcl]
