# Skew schedule trim on the routed design, after the routed timing ECO

# The flow sources hooks inside a proc, so what the procs below share is global
global skew_schedule trim_window trim_guard trim_cells trim_max_slew
set flow [file dirname [file normalize [info script]]]
set schedule_file [file join $flow skew_schedule.tcl]
# Another schedule, such as a test copy
if {[info exists ::env(BICM_SKEW_SCHEDULE)]} {
    set schedule_file $::env(BICM_SKEW_SCHEDULE)
}
source $schedule_file
source [file join $flow clock_procs.tcl]
source [file join $flow room.tcl]
set trim_window 0.150
set trim_guard 0.030
set trim_rounds 3
set trim_started [clock milliseconds]

# The cells a trim may insert or resize to, all with pins A and X. The
# branch buffer itself is never resized, because its input loads the engine's
# shared tree net.
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Same slew bound as the tree builder's
set trim_max_slew 0.15

set block [ord::get_db_block]

# Both corners are loaded here. The schedule's pins and registers are
# clocked straight from ports, and per scene their arrivals matched those of
# one-corner sessions to 0.1 ps on run r34's routed design. Slack in this
# session does not match, so it is only compared before and after.
proc extract_routed {} {
    set spef $::env(RESULTS_DIR)/5_2_schedule_trim.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Arrival of core_clk at a pin at one corner; a pin that core_clk does not
# reach stops the flow, since the schedule can't be judged without it
proc core_arrival {pin scene} {
    set time [clock_arrival $pin core_clk $scene]
    if {$time eq {}} {
        utl::error FLW 962 "schedule trim: no core_clk arrival at [get_full_name $pin] at $scene"
    }
    return $time
}

# Mean over the edge-triggered registers, as the clock checks count it
proc mean_register_arrival {scene} {
    set clock [get_clocks core_clk]
    set latches [all_registers -clock $clock -level_sensitive -clock_pins]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
            || [get_property $cell is_clock_gate] || $pin in $latches} continue
        set sum [expr {$sum + [core_arrival $pin $scene]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc group_pins {entry} {
    lassign $entry group instances pin
    set pins [get_pins -quiet -of_objects [get_cells -quiet $instances] -filter "name == $pin"]
    if {![llength $pins]} {
        utl::error FLW 963 "schedule trim: group $group has no $pin pin in the design"
    }
    return $pins
}

# Offset of the pin furthest from the target, for each group and corner
proc measure_schedule {} {
    set result {}
    foreach scene {slow fast} {
        set mean [mean_register_arrival $scene]
        dict set result mean $scene $mean
        foreach entry $::skew_schedule {
            lassign $entry group instances pin slow fast
            set target [expr {$scene eq "slow" ? $slow : $fast}]
            set worst {}
            foreach member [group_pins $entry] {
                set offset [expr {[core_arrival $member $scene] - $mean}]
                if {$worst eq {} || abs($offset - $target) > abs($worst - $target)} {
                    set worst $offset
                }
            }
            dict set result $group $scene $worst
        }
    }
    return $result
}

proc schedule_miss {entry offsets} {
    lassign $entry group instances pin slow fast
    return [expr {max(abs([dict get $offsets slow] - $slow), abs([dict get $offsets fast] - $fast))}]
}

proc worst_slacks {} {
    set slacks {}
    foreach side {-max -min} {
        with_output_to_variable text [list report_worst_slack $side -digits 4]
        regexp {(\S+)\s*$} $text -> slack
        lappend slacks $slack
    }
    return $slacks
}

# Trim cells between the branch buffer and the SRAM pin, nearest the pin first
proc trim_chain {group iterm} {
    set chain {}
    set term $iterm
    while 1 {
        set driver {}
        foreach net_term [[$term getNet] getITerms] {
            if {[$net_term isOutputSignal]} { set driver [$net_term getInst] }
        }
        if {$driver eq {} || ![string match ${group}_clock_trim* [$driver getName]]} break
        lappend chain $driver
        set term [$driver findITerm A]
    }
    return $chain
}

proc pin_of {inst name} {
    return [get_pins [$inst getName]/$name]
}

# Moves the loads of a trim cell to its input net and deletes the cell
proc remove_trim_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

# Worst slack, at each corner, of the paths that end at the SRAM's inputs and
# of those that start at the SRAM, with the clock pin left out. The timer
# gives slack in seconds here.
proc sram_slacks {pin} {
    set sram [get_cells -of_objects $pin]
    set inputs {}
    foreach data_pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_full_name $data_pin] ne [get_full_name $pin]} {
            lappend inputs $data_pin
        }
    }
    set slacks {}
    foreach scene {slow fast} {
        foreach {check delay} {setup max hold min} {
            foreach {side from_to} [list in [list -to $inputs] out [list -from $sram]] {
                set slack Inf
                foreach path [find_timing_paths {*}$from_to -path_delay $delay -scenes $scene \
                                  -group_path_count 1 -endpoint_path_count 1] {
                    set slack [expr {min($slack, [$path slack] * 1e9)}]
                }
                dict set slacks $scene ${side}_$check $slack
            }
        }
    }
    return $slacks
}

# A later SRAM clock takes hold from its inputs and setup from its read
# paths, an earlier one the other two. A move may not take them below the
# routed ECO's margins, or below what they are where that is less already.
# Each corner's shift is held against that corner's slacks, because an
# offset made of buffer delay shrinks by about half at fast, where hold is
# least.
proc trim_allowed {slacks trial offsets} {
    foreach scene {slow fast} {
        set shift [expr {[dict get $trial $scene] - [dict get $offsets $scene]}]
        if {$shift > 0} {
            set checks [list in_hold $::env(BICM_ECO_HOLD_MARGIN) out_setup $::env(BICM_ECO_SETUP_MARGIN)]
        } else {
            set checks [list in_setup $::env(BICM_ECO_SETUP_MARGIN) out_hold $::env(BICM_ECO_HOLD_MARGIN)]
        }
        foreach {name margin} $checks {
            set slack [dict get $slacks $scene $name]
            if {$slack - abs($shift) < min($slack, $margin)} { return 0 }
        }
    }
    return 1
}

# The move that leaves the group nearest its offsets at both corners:
# resize a trim cell, remove the one nearest the pin, or add one there.
# The SRAM's slacks that judged the moves come last.
proc choose_trim {entry offsets} {
    set group [lindex $entry 0]
    set pin [group_pins $entry]
    set iterm [sta::sta_to_db_pin $pin]
    set chain [trim_chain $group $iterm]
    set best [list none {} {} [schedule_miss $entry $offsets] $offsets]
    set slacks [sram_slacks $pin]
    foreach scene {slow fast} {
        dict set before $scene [core_arrival $pin $scene]
    }

    foreach inst $chain {
        set master [[$inst getMaster] getName]
        foreach cell $::trim_cells {
            if {$cell eq $master} continue
            replace_cell $inst $cell
            set trial {}
            foreach scene {slow fast} {
                dict set trial $scene [expr {[dict get $offsets $scene] + [core_arrival $pin $scene] - [dict get $before $scene]}]
            }
            set miss [schedule_miss $entry $trial]
            if {$miss < [lindex $best 3] && [get_property $pin slew_max] <= $::trim_max_slew
                && [trim_allowed $slacks $trial $offsets]} {
                set best [list resize [$inst getName] $cell $miss $trial]
            }
            replace_cell $inst $master
        }
    }

    if {[llength $chain]} {
        set last [lindex $chain 0]
        set input [pin_of $last A]
        set trial {}
        foreach scene {slow fast} {
            dict set trial $scene [expr {[dict get $offsets $scene] - [dict get $before $scene] + [core_arrival $input $scene]}]
        }
        set miss [schedule_miss $entry $trial]
        if {$miss < [lindex $best 3] && [trim_allowed $slacks $trial $offsets]} {
            set best [list remove [$last getName] {} $miss $trial]
        }
    }

    # A new cell's output net has no wires yet, so its delay is read on
    # the cell alone, from input to output. It must gain 5 ps over the
    # other moves, which leave the cell count as it is.
    lassign [$iterm getAvgXY] found x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex $::trim_cells 0] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${group}_clock_trial -net_name ${group}_clock_trial]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach cell $::trim_cells {
        replace_cell $inst $cell
        set trial {}
        foreach scene {slow fast} {
            set delay [expr {[core_arrival [pin_of $inst X] $scene] - [core_arrival [pin_of $inst A] $scene]}]
            dict set trial $scene [expr {[dict get $offsets $scene] + $delay}]
        }
        set miss [schedule_miss $entry $trial]
        if {$miss < [lindex $best 3] - 0.005 && [get_property [pin_of $inst X] slew_max] <= $::trim_max_slew
            && [trim_allowed $slacks $trial $offsets]} {
            set best [list insert {} $cell $miss $trial]
        }
    }
    remove_trim_cell $inst
    return [list {*}$best $slacks]
}

# Measure before
extract_routed
set before [measure_schedule]
set slacks_before [worst_slacks]
set measured $before
set changes {}

# Trim rounds
# post_cts.tcl trims the branches on estimated wires, and routing then moves
# them (frame_sram_0a from 4 to 163 ps off in run r34), so the groups are
# measured and trimmed again here on extracted wires. A group that stays out
# of its window is reported, and the flow goes on.
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set groups {}
    foreach entry $skew_schedule {
        lassign $entry group instances pin slow fast
        if {$slow != 0.0 && [schedule_miss $entry [dict get $measured $group]] > $trim_window - $trim_guard} {
            lappend groups $entry
        }
    }
    if {![llength $groups]} break

    # Trials and edits inside one incremental routing session, because a
    # trial cell takes the wires off the SRAM pin's net even once it is gone
    source [file join $flow fastroute.tcl]
    global_route -start_incremental
    set touched {}
    set moved {}
    set moves 0
    foreach entry $groups {
        set group [lindex $entry 0]
        lassign [choose_trim $entry [dict get $measured $group]] action name cell miss trial slacks
        set pin [group_pins $entry]
        switch $action {
            none {
                set text {}
                dict for {scene values} $slacks {
                    lappend text "$scene [join [lmap {name slack} $values {format "%s %.3f" $name $slack}] ", "]"
                }
                utl::warn FLW 966 "schedule trim: no move within the slack of its SRAM's paths brings $group nearer its offsets\
                    ([join $text "; "] ns)"
                continue
            }
            resize {
                set inst [$block findInst $name]
                set note "$name [[$inst getMaster] getName] to $cell"
                replace_cell $inst $cell
                lappend moved $inst
                lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
            }
            remove {
                set note "$name [[[$block findInst $name] getMaster] getName] removed"
                lappend touched [remove_trim_cell [$block findInst $name]]
            }
            insert {
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found x y
                set micron [$block getDbUnitsPerMicron]
                set buffer [insert_buffer -load_pins $pin -buffer_cell $cell \
                    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                    -buffer_name ${group}_clock_trim -net_name ${group}_clock_trim]
                set inst [$block findInst [get_full_name $buffer]]
                set note "[$inst getName] $cell added"
                [[$inst findITerm X] getNet] setSigType CLOCK
                lappend moved $inst
                lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
            }
        }
        incr moves
        lappend changes [list $round $group $note]
        puts [format "schedule trim round %d: %s, %s, expected %+.3f / %+.3f ns at slow / fast" \
            $round $group $note [dict get $trial slow] [dict get $trial fast]]
    }

    # Nets of each group's own branch that a trial left without wires
    foreach entry $groups {
        set iterm [sta::sta_to_db_pin [group_pins $entry]]
        set nets [list [$iterm getNet]]
        foreach inst [trim_chain [lindex $entry 0] $iterm] {
            lappend nets [[$inst findITerm A] getNet]
        }
        foreach net $nets {
            if {[$net getWire] eq "NULL"} { lappend touched $net }
        }
    }

    # Only the new and resized cells may move, among the decap cells
    set decaps_removed [place_among_decaps $moved]
    puts "schedule trim round $round: $decaps_removed decap cells removed to make room"

    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

    extract_routed
    set measured [measure_schedule]
    if {!$moves} break
}

# Report
set slacks_after [worst_slacks]
set report [open $::env(REPORTS_DIR)/5_schedule_trim.txt w]
puts $report [format "mean core_clk arrival (ns): slow %.3f to %.3f, fast %.3f to %.3f" \
    [dict get $before mean slow] [dict get $measured mean slow] \
    [dict get $before mean fast] [dict get $measured mean fast]]
puts $report [format "worst setup and hold in this session (ns): %+.3f / %+.3f before, %+.3f / %+.3f after" \
    {*}$slacks_before {*}$slacks_after]
puts $report [format "%-15s %6s %7s %7s %6s %7s %7s  %s" group slow before after fast before after result]
set misses 0
foreach entry $skew_schedule {
    lassign $entry group instances pin slow fast
    set old [dict get $before $group]
    set new [dict get $measured $group]
    set miss [schedule_miss $entry $new]
    if {$miss > $trim_window} {
        set result "MISS [format %.0f [expr {1000 * $miss}]] ps off, outside the window"
        incr misses
        utl::warn FLW 964 "schedule trim: $group stays [format %.0f [expr {1000 * $miss}]] ps off its offsets, outside the window of [format %.0f [expr {1000 * $trim_window}]] ps"
    } elseif {$miss > $trim_window - $trim_guard} {
        set result "within [format %.0f [expr {1000 * $miss}]] ps, inside the guard"
        utl::warn FLW 965 "schedule trim: $group is [format %.0f [expr {1000 * $miss}]] ps off its offsets, inside the guard of [format %.0f [expr {1000 * $trim_guard}]] ps"
    } else {
        set result "within [format %.0f [expr {1000 * $miss}]] ps"
    }
    set done [lsearch -all -inline -index 1 $changes $group]
    if {[llength $done]} {
        append result ", " [join [lmap change $done {lindex $change 2}] ", "]
    }
    set line [format "%-15s %+6.2f %+7.3f %+7.3f %+6.2f %+7.3f %+7.3f  %s" $group \
        $slow [dict get $old slow] [dict get $new slow] $fast [dict get $old fast] [dict get $new fast] $result]
    puts $report $line
    puts "schedule trim: $line"
}
foreach check {setup hold} before [lrange $slacks_before 0 1] after [lrange $slacks_after 0 1] {
    if {$after < $before - 0.005} {
        utl::warn FLW 967 "schedule trim: worst $check in this session fell from $before to $after ns"
    }
}
set elapsed [expr {([clock milliseconds] - $trim_started) / 1000.0}]
puts $report [format "%d of %d groups within the window, %d changes, %.0f s" \
    [expr {[llength $skew_schedule] - $misses}] [llength $skew_schedule] [llength $changes] $elapsed]
close $report
puts [format "schedule trim: %d of %d groups within the window, %d changes, %.0f s" \
    [expr {[llength $skew_schedule] - $misses}] [llength $skew_schedule] [llength $changes] $elapsed]
