# Before the clock tree

# Constraints with the lockup latches, which the placement steps' copy lacks
read_sdc $::env(BICM_SDC)

# The trunk runs on Metal4 and Metal5, and is priced so
source [file join [file dirname [info script]] fastroute.tcl]
set_wire_rc -clock -layers {Metal5 Metal4}

# Scheduled offsets
# The tree builder turns a latency set on a clock pin into skew of its own
# and then drops it, so each early group of the schedule is asked for here.
source [file join [file dirname [info script]] skew_schedule.tcl]
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    set_clock_latency $slow [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
}
