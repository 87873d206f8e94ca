# After the clock tree: schedule check, ring balance, then repair

source [file join [file dirname [info script]] skew_schedule.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set ::clock_tree_built 1
read_sdc $::env(BICM_SDC)
estimate_parasitics -placement

# Arrival at a pin of whichever tree clock reaches it, core or ring
proc tree_clock_arrival {pin corner} {
    return [clock_arrival $pin {core_clk ring_clk} $corner]
}

proc group_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [tree_clock_arrival $pin $corner]
        if {$time ne {}} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# SRAM clock branches
# Each SRAM clock pin that clock_tree.tcl took off goes back on its own
# clock's tree through a buf_16 of its own, and the trim below brings each
# pin to its window. A frame SRAM's buffer is fed from the first buffer of
# its engine gate's tree where that is early enough, else from the gate
# itself. The table SRAMs are clocked by the core clock without a gate, and
# their buffers form a chain along the table row from a tap at the tree's
# root buffer, nearest SRAM first.
set block [ord::get_db_block]
set mean_slow [mean_clock_arrival core_clk slow]

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return {}
}

proc term_name {term} {
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

set branches {}
foreach sram $::sram_clock_nets {
    lassign $sram group name pin root
    dict lappend branches $root [list $group [[$block findInst $name] findITerm $pin]]
}
dict for {root srams} $branches {
    set gate_net [$block findNet $root]
    set gate_out [net_driver $gate_net]
    set gate [$gate_out getInst]

    # Table SRAMs
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        set tap $gate_out
        foreach term [$gate_net getITerms] {
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                set tap [[$term getInst] findITerm X]
            }
        }
        lassign [$tap getAvgXY] found x y
        set chain [clock_buffer [lindex $srams 0 0]_clock_tap [$tap getNet] $x $y {}]
        set order {}
        foreach sram $srams {
            lassign [[lindex $sram 1] getAvgXY] found pin_x pin_y
            lappend order [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] {*}$sram $pin_x $pin_y]
        }
        foreach sram [lsort -integer -index 0 $order] {
            lassign $sram distance group iterm pin_x pin_y
            set chain [clock_buffer ${group}_clock_branch $chain $pin_x $pin_y [list $iterm]]
        }
        estimate_parasitics -placement
        continue
    }

    # Frame SRAMs
    set offset [lindex [lsearch -inline -index 0 $skew_schedule [lindex $srams 0 0]] 3]
    set target [expr {$mean_slow + $offset}]

    set tree_roots {}
    foreach term [$gate_net getITerms] {
        if {[$term isInputSignal]} { lappend tree_roots $term }
    }
    set tree_out [[[lindex $tree_roots 0] getInst] findITerm X]
    set tree_arrival [tree_clock_arrival [term_name $tree_out] slow]
    set source $tree_out

    # Gate up the tree
    # Where the tree builder delayed the gate's clock pin to balance a short
    # gated tree, the gate itself is too late. Its clock pin then moves up
    # the tree a buffer at a time, until the gate is 0.45 ns ahead of the
    # offset, and the gate's own tree is held back by buf_4 stages until its
    # root is where the builder put it. odb refuses to reconnect a dont_touch
    # instance, so the gate's mark is lifted meanwhile.
    if {$tree_arrival > $target - 0.20} {
        set source $gate_out
        set clock_pin [$gate findITerm CLK]
        for {set step 0} {$step < 3} {incr step} {
            if {[tree_clock_arrival [term_name $gate_out] slow] <= $target - 0.45} break
            set buffer [[net_driver [$clock_pin getNet]] getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            set keep [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            $clock_pin disconnect
            $clock_pin connect [[$buffer findITerm A] getNet]
            $gate setDoNotTouch $keep
            estimate_parasitics -placement
        }
    }

    # A gate's output feeds both branches through one buf_4, so that the weak
    # gate sees a small load and its own tree is not held back by them.
    lassign [$source getAvgXY] found x y
    set branch_net [$source getNet]
    if {$source eq $gate_out} {
        set branch_net [clock_buffer [lindex $srams 0 0]_clock_split $branch_net $x $y {} sg13g2_buf_4]
    }
    foreach sram $srams {
        lassign $sram group iterm
        clock_buffer ${group}_clock_branch $branch_net $x $y [list $iterm]
    }
    estimate_parasitics -placement

    if {$source eq $gate_out} {
        set tree_pins [get_pins [lmap term $tree_roots {term_name $term}]]
        for {set step 0} {$step < 6} {incr step} {
            if {[tree_clock_arrival [term_name $tree_out] slow] >= $tree_arrival - 0.05} break
            insert_buffer -load_pins $tree_pins -buffer_cell sg13g2_buf_4 \
                -buffer_name ${group}_tree_hold -net_name ${group}_tree_hold
            estimate_parasitics -placement
        }
    }
    puts [format "%s: branches from %s, gate %.3f ns, its tree %.3f ns (%.3f before)" \
        [$gate getName] [term_name $source] [tree_clock_arrival [term_name $gate_out] slow] \
        [tree_clock_arrival [term_name $tree_out] slow] $tree_arrival]
}
global_connect
estimate_parasitics -placement
set mean_slow [mean_clock_arrival core_clk slow]

# Trim of early groups
# A group that the tree left more than 50 ps earlier than its slow offset is
# delayed by buffers on its own pins.
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    set pins [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
    for {set step 0} {$step < 12} {incr step} {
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
# is within 0.05 ns of the core tree's at slow. The mux itself is kept from
# repair, so each delay cell goes in front of the loads of its output.
set ring_root [get_pins u_ring_clk_mux.u_mux/X]
for {set step 0} {$step < 16} {incr step} {
    set gap [expr {$mean_slow - [mean_clock_arrival ring_clk slow]}]
    if {$gap <= 0.05} break
    set cell [expr {$gap > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set loads [get_pins -of_objects [get_nets -of_objects $ring_root] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -buffer_name ring_clk_balance -net_name ring_clk_balance
    estimate_parasitics -placement
}

# Hold of the ring's output ports
# In shift the ring's output ports count their hold from the mean of all
# registers, and the ring tree's delay cells shrink more from slow to fast
# than the core tree does. Run r13 kept 17 ps at sign-off only by holding
# the whole ring tree 0.12 ns past the core mean, which took ring_clk and
# scan_clk insertion 0.2 ns past the core tree's. Each output port gets a
# delay cell behind its flop instead, well within the port budgets of 20 ns
# (func) and 8 ns (shift). The cells carry the hold repair's prefix, so the
# hold buffer check counts them.
foreach port [get_ports {ring_out_valid ring_out_data[*]}] {
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name hold_ring_out -net_name hold_ring_out
}
estimate_parasitics -placement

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
source [file join [file dirname [info script]] reset_bound.tcl]
repair_timing_helper
restore_reset_bound
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
