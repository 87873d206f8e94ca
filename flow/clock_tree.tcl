# Before the clock tree

# Constraints with the lockup latches, which the placement steps' copy lacks
read_sdc $::env(BICM_SDC)

# The trunk runs on Metal4 and Metal5, and is priced so
source [file join [file dirname [info script]] fastroute.tcl]
set_wire_rc -clock -layers {Metal5 Metal4}

# SRAM clock pins off the tree
# Asked for the schedule's early SRAM clocks, the tree builder padded every
# register so that the frame SRAMs, which sit behind their engine gates,
# came 1.00 ns ahead (run r26). The SRAM clock pins are therefore taken off
# their nets, so that the builder balances the registers alone, and
# post_cts.tcl hangs them on branches of their own. Both hooks run in one
# session, so each pin's net is kept in a global.
source [file join [file dirname [info script]] skew_schedule.tcl]
set ::sram_clock_nets {}
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    foreach sta_pin [get_pins -of_objects [get_cells $instances] -filter "name == $pin"] {
        set iterm [sta::sta_to_db_pin $sta_pin]
        unset_clock_latency $sta_pin
        lappend ::sram_clock_nets [list $group [[$iterm getInst] getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# scan_clk port buffer
# Placement's repair sizes the buffer behind the scan_clk port down to
# buf_1, since scan_clk is no clock in the func constraints, and that took
# scan_clk 0.05 ns past core_clk at slow (run r38). It drives both clock
# muxes, so it becomes a buf_16 like core_clk's root and is kept so.
set scan_driver {}
foreach term [[[[[ord::get_db_block] findInst u_core_clk_mux.u_mux] findITerm A1] getNet] getITerms] {
    if {[$term isOutputSignal]} { set scan_driver [$term getInst] }
}
if {$scan_driver eq {} || ![string match sg13g2_buf_* [[$scan_driver getMaster] getName]]} {
    utl::error FLW 971 "no buffer drives u_core_clk_mux.u_mux/A1"
}
$scan_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
$scan_driver setDoNotTouch 1

# Trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
