# After the clock tree: schedule check, ring balance, then repair

source [file join [file dirname [info script]] skew_schedule.tcl]
set ::clock_tree_built 1
read_sdc $::env(BICM_SDC)
estimate_parasitics -placement

# Midway between early and late arrival of a clock pin at one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\((core_clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc group_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [pin_arrival $pin $corner]
        if {$time ne {}} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Trim of early groups
# A group that the tree left more than 50 ps earlier than its slow offset is
# delayed by buffers on its own pins.
set mean_slow [mean_clock_arrival core_clk slow]
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    set pins [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
    for {set step 0} {$step < 8} {incr step} {
        set offset [expr {[group_arrival $pins slow] - $mean_slow}]
        if {$offset > $slow - 0.05} break
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
            -buffer_name ${group}_clock_trim -net_name ${group}_clock_trim
        estimate_parasitics -placement
    }
}

# Ring tree to the core mean
# In shift mode scan_clk drives both trees, and every scan flop sits on the
# scan_en port path, so the ring tree is delayed at its root until its mean
# is 0.12 ns past the core tree's at slow. In shift the ring's output ports
# count their hold from the mean of all registers, and the delay cells
# shrink at fast: stopping 0.15 ns short missed that hold by 18 ps at
# sign-off, and stopping at the core mean left 17 ps (run r13).
# The mux itself is kept from repair, so each delay cell goes in front of
# the loads of its output.
set ring_root [get_pins u_ring_clk_mux.u_mux/X]
for {set step 0} {$step < 16} {incr step} {
    set gap [expr {$mean_slow - [mean_clock_arrival ring_clk slow]}]
    if {$gap <= -0.12} break
    set cell [expr {$gap > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set loads [get_pins -of_objects [get_nets -of_objects $ring_root] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -buffer_name ring_clk_balance -net_name ring_clk_balance
    estimate_parasitics -placement
}

# Schedule as built
set report [open $::env(REPORTS_DIR)/4_clock_schedule.txt w]
set mean_fast [mean_clock_arrival core_clk fast]
puts $report [format "mean core_clk arrival: slow %.3f ns, fast %.3f ns" $mean_slow $mean_fast]
puts $report [format "mean ring_clk arrival: slow %.3f ns, fast %.3f ns" \
    [mean_clock_arrival ring_clk slow] [mean_clock_arrival ring_clk fast]]
puts $report [format "%-16s %5s %9s %9s %9s %9s" group pins slow_ns built_ns fast_ns built_ns]
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    set pins [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
    puts $report [format "%-16s %5d %9.2f %9.3f %9.2f %9.3f" $group [llength $pins] \
        $slow [expr {[group_arrival $pins slow] - $mean_slow}] \
        $fast [expr {[group_arrival $pins fast] - $mean_fast}]]
}
close $report
report_clock_latency
report_clock_skew

# Repair with the tree in place
# The tree builder priced clock wires on Metal4 and Metal5, and against the
# routed tree of run r13 that put the skew between registers at fast 39 ps
# off (one standard deviation), where the flow's own wire values are 22 ps
# off. Hold repair on the builder's values left -0.025 ns at fast, so it gets
# the flow's values back first.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
