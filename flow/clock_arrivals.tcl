# Clock arrivals and cells of a saved stage at one corner, for the clock checks

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]

source [file join $flow read_corner.tcl]
source [file join $flow clock_procs.tcl]
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
read_sdc [file join $flow .. constraints $mode.sdc]
source $platform/setRC.tcl

# Wires as the stage has them
# Extracted wires reach timing only through a SPEF read back in.
if {[regexp {^(5_route|5_2|5_3|6_)} $stage]} {
    set parasitics extracted
    set spef [file rootname $::env(ARRIVALS_FILE)].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {[string match 5_1* $stage]} {
    set parasitics global_routing
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}

set out [open $::env(ARRIVALS_FILE) w]
puts $out "stage $stage"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "parasitics $parasitics"

# Clock sinks
# The SRAM views don't mark their cells as macros, only as memories. Clock
# gates are kept apart, because the registers behind them are the real ends
# of the tree.
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out "clock $name [get_property $clock period]"
    set latches [all_registers -clock $clock -level_sensitive -clock_pins]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set kind macro
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {$pin in $latches} {
            set kind latch
        } else {
            set kind register
        }
        set time [clock_arrival $pin $name]
        puts $out "sink $name $kind [get_full_name $pin] [expr {$time eq {} ? "none" : [format %.6f $time]}]"
    }
}

# Schedule groups
source [file join $flow skew_schedule.tcl]
foreach entry $skew_schedule {
    lassign $entry group instances pin
    set cells [get_cells -quiet $instances]
    if {![llength $cells]} continue
    foreach member [get_pins -of_objects $cells -filter "name == $pin"] {
        puts $out "member $group [get_full_name $member]"
    }
}

# Cells, in functional mode only
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $masters $master_name]} {
            set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
            dict set masters $master_name 1
            puts $out "master $master_name [$master getType] [format %.4f $area]"
        }
        puts $out "cell [$inst getName] $master_name"
    }
}
puts $out end
close $out
