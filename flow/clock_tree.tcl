# Before the clock tree

# Constraints with the lockup latches, which the placement steps' copy lacks
read_sdc $::env(BICM_SDC)

# The trunk runs on Metal4 and Metal5, and is priced so
source [file join [file dirname [info script]] fastroute.tcl]
set_wire_rc -clock -layers {Metal5 Metal4}

set block [ord::get_db_block]
source [file join [file dirname [info script]] skew_schedule.tcl]

# Scheduled offsets
# The tree builder pads every register to match the early groups, which
# cost run r13 about 0.27 ns of register insertion at slow. The early
# groups are built at the mean instead, and the hook after the tree gives
# them a branch of their own.
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    if {$slow == 0.0} continue
    unset_clock_latency [get_pins -of_objects [get_cells $instances] -filter "name == $pin"]
}

# SRAM clock gates
# A frame SRAM's clock comes through its engine's gate, whose registers
# spread over a third of the core. Each SRAM clock pin behind a gate gets a
# copy of that gate beside the pin, on the same enable and the same clock,
# so that its early clock needs no branch of the engine's tree. The copy
# takes its test enable from the nearest leaf of the scan_en tree, and when
# that leaf is full, the new pin and the nearest flop on it get a buffer of
# their own, to keep the leaf within the fanout limit of 8.
proc scan_enable_leaf {block x y} {
    set best {}
    set best_distance {}
    foreach net [$block getNets] {
        if {![string match scan_en_tree_0_* [$net getName]]} continue
        set free 0
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && ![[$load getInst] isDoNotTouch]} { set free 1 }
        }
        if {!$free} continue
        lassign [[$net getFirstOutput] getAvgXY] ok nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set copies 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin [$inst getITerms] {
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$clock_pin isOutputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {![get_property [sta::db_inst_to_sta $gate] is_clock_gate]} continue
        set name "sram_clock_gate_$copies"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        lassign [$clock_pin getAvgXY] ok x y
        foreach iterm [$gate getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isOutputSignal] || [$pin_net getSigType] in {POWER GROUND}} continue
            set copy_pin [$copy findITerm [[$iterm getMTerm] getName]]
            if {![string match scan_en_tree_* [$pin_net getName]]} {
                $copy_pin connect $pin_net
                continue
            }
            set leaf [scan_enable_leaf $block $x $y]
            $copy_pin connect $leaf
            if {[llength [$leaf getITerms]] > 9} {
                set nearest {}
                foreach load [$leaf getITerms] {
                    if {[$load isOutputSignal] || $load eq $copy_pin || [[$load getInst] isDoNotTouch]} continue
                    lassign [$load getAvgXY] ok lx ly
                    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                    if {$nearest eq {} || $distance < $nearest_distance} {
                        set nearest $load
                        set nearest_distance $distance
                    }
                }
                set pins {}
                foreach iterm [list $copy_pin $nearest] {
                    lappend pins [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] \
                        -filter "name == [[$iterm getMTerm] getName]"]
                }
                insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 \
                    -buffer_name ${name}_scan_en -net_name ${name}_scan_en
            }
        }
        set gated [odb::dbNet_create $block "${name}_clock"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $gated
        $clock_pin disconnect
        $clock_pin connect $gated
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set_dont_touch [sta::db_inst_to_sta $copy]
        puts "Clock gate $name copies [$gate getName] for [$inst getName]"
        incr copies
    }
}

# Clock gates on the way to their registers
# A gate that the placer puts amid its registers sends every far branch
# back past the clock entry's side of the core. Each gate on the clock
# root goes to the point of its loads' box (5% to 95% quantiles in x and
# y) that is nearest to the clock mux. Gates behind gates stay where the
# placer put them: moving them too made the tree 0.04 to 0.23 ns later.
proc quantile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set inst [sta::sta_to_db_inst $cell]
    set source [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {[get_property [sta::db_inst_to_sta $source] is_clock_gate]} continue
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    lassign [$source getLocation] x y
    $inst setLocation [clamp $x [quantile $xs 0.05] [quantile $xs 0.95]] \
        [clamp $y [quantile $ys 0.05] [quantile $ys 0.95]]
}
detailed_placement
