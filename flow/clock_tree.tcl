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

# Trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
