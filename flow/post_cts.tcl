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

# Late leaves taken from earlier nodes
# The tree builder balances each gate's branch as one tree from the middle
# of its registers, so a register near the gate can be reached after a
# detour of several millimetres, and the latest registers of run r13 came
# 0.15 ns past the mean. A leaf buffer that comes more than 0.1 ns past the
# mean is fed instead from the nearest node of its own gate's branch, within
# 400 um, from which it would come within 0.1 ns before the mean and 0.02 ns
# after it, with its own delay as now and the wire at 0.2 ns a millimetre.
# A node takes one such leaf at most, since more loads and wire on one node
# made its other loads later than the leaves had been.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc output_arrival {inst} {
    return [pin_arrival [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == X"] slow]
}
set mean_slow [mean_clock_arrival core_clk slow]
set branches {}
foreach root [get_pins -of_objects [get_cells -filter "is_clock_gate == 1" *] -filter "direction == output"] {
    lappend branches [sta::sta_to_db_pin $root]
}
lappend branches [[$block findInst u_core_clk_mux.u_mux] findITerm X]
set moved 0
set taken {}
foreach root $branches {
    set nodes {}
    set leaves {}
    set pending [list [list [$root getNet] {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parent_time
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set time [output_arrival $inst]
            if {$time eq {}} continue
            set output [$inst findITerm X]
            lassign [$output getAvgXY] ok x y
            lappend nodes [list $output $time $x $y]
            set leaf 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal] && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { set leaf 1 }
            }
            if {$leaf && $parent_time ne {} && $time > $mean_slow + 0.1} {
                lappend leaves [list $inst [expr {$time - $parent_time}] $x $y]
            }
            lappend pending [list [$output getNet] $time]
        }
    }
    foreach leaf $leaves {
        lassign $leaf inst stage leaf_x leaf_y
        set best {}
        foreach node $nodes {
            lassign $node output time x y
            if {[$output getInst] eq $inst || [dict exists $taken $output]} continue
            if {[llength [[$output getNet] getITerms]] > 8} continue
            set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $micron}]
            if {$distance > 400} continue
            set reach [expr {$time + $stage + 0.0002 * $distance}]
            if {$reach < $mean_slow - 0.1 || $reach > $mean_slow + 0.02} continue
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $output]
            }
        }
        if {$best eq {}} continue
        dict incr taken [lindex $best 1]
        set input [$inst findITerm A]
        $input disconnect
        $input connect [[lindex $best 1] getNet]
        incr moved
    }
}
puts "Late leaves moved: $moved"

# Early groups on a branch of their own
# The tree is built without the schedule's offsets, so each early group
# first sits at the mean. The builder's top tree has too few early nodes
# for every SRAM, and taps on its nodes made every register later, so the
# early groups get a branch of their own: a root buffer for each seven
# groups, and from it a chain of buffers, one every millimetre at most, to
# the group's pin or to the clock pin of the gate copy in front of it. The
# root of the seven farthest groups hangs on the clock mux itself, which
# brought frame SRAM 3b into its fast window for 0.06 ns more on the
# register mean, and the others on the first buffer after the mux. The trim
# below then delays each group to its offset. Buffers of the old branches
# that drive nothing are removed.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set core_root [[[$block findInst u_core_clk_mux.u_mux] findITerm X] getNet]
set first {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16"} {
        set first [[$iterm getInst] findITerm X]
    }
}
if {$first eq {}} {
    utl::error FLW 952 "no buffer of the core tree follows the clock mux"
}
set mux_output [[$block findInst u_core_clk_mux.u_mux] findITerm X]
lassign [$first getAvgXY] ok root_x root_y

set heads {}
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    foreach load [get_pins -of_objects [get_cells $instances] -filter "name == $pin"] {
        set head [sta::sta_to_db_pin $load]
        set gate [[[$head getNet] getFirstOutput] getInst]
        if {[string match sram_clock_gate_* [$gate getName]]} {
            set head [$gate findITerm CLK]
        }
        lassign [$head getAvgXY] ok head_x head_y
        lappend heads [list $group $head [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]]
    }
}
set heads [lsort -real -decreasing -index 2 $heads]

set chain_buffers 0
set roots {}
foreach entry $heads {
    lassign $entry group head
    if {[llength $roots] == 0 || [llength [[lindex $roots end] getITerms]] > 7} {
        set root [odb::dbInst_create $block $buffer_master early_clock_root_[llength $roots]]
        set root_net [odb::dbNet_create $block early_clock_root_[llength $roots]]
        $root_net setSigType CLOCK
        [$root findITerm A] connect [expr {[llength $roots] ? [$first getNet] : [$mux_output getNet]}]
        [$root findITerm X] connect $root_net
        $root setLocation $root_x $root_y
        $root setPlacementStatus PLACED
        lappend roots $root_net
    }
    set net [lindex $roots end]
    lassign [$head getAvgXY] ok head_x head_y
    set span [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    set steps [expr {int(ceil(double($span) / $micron / 1000.0))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {double($step) / ($steps + 1) * $span}]
        set run_x [expr {min($along, abs($head_x - $root_x))}]
        set run_y [expr {$along - $run_x}]
        set at_x [expr {$root_x + ($head_x >= $root_x ? $run_x : -$run_x)}]
        set at_y [expr {$root_y + ($head_y >= $root_y ? $run_y : -$run_y)}]
        set name ${group}_clock_chain_$step
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set next [odb::dbNet_create $block $name]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {int($at_x)}] [expr {int($at_y)}]
        $buffer setPlacementStatus PLACED
        set net $next
        incr chain_buffers
    }
    set head_inst [$head getInst]
    set kept [$head_inst isDoNotTouch]
    $head_inst setDoNotTouch 0
    $head disconnect
    $head connect $net
    $head_inst setDoNotTouch $kept
}

set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "Early branch: [llength $roots] roots, $chain_buffers chain buffers; idle tree buffers removed: $removed"
detailed_placement
estimate_parasitics -placement

# Trim of early groups
# A group that the tree left more than 50 ps earlier than its slow offset is
# delayed by buffers on its own pins.
set mean_slow [mean_clock_arrival core_clk slow]
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    set pins [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
    for {set step 0} {$step < 12} {incr step} {
        set offset [expr {[group_arrival $pins slow] - $mean_slow}]
        if {$offset > $slow - 0.05} break
        set cell [expr {$offset < $slow - 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
        insert_buffer -load_pins $pins -buffer_cell $cell \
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
# registers, the core tree's in effect, and the ring tree's delay cells
# shrink more from slow to fast than the core tree does: at the core mean
# run r13 kept only 17 ps at sign-off. Run r13 delayed the whole ring tree
# 0.12 ns past the core mean for it, which took the ring and scan_clk
# insertion 0.2 ns past the core tree's. Each output port gets a delay
# cell behind its flop instead, within the port budgets of 20 ns (func)
# and 8 ns (shift). The cells carry the hold repair's name prefix, so the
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
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
