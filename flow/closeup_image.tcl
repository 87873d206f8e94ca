# Close-up of the cells that match CLOSEUP_CELLS, highlighted, with
# CLOSEUP_MARGIN um round them, or round those of CLOSEUP_AREA_CELLS.
# Selection needs the GUI, so this runs in openroad -gui.

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set patterns $::env(CLOSEUP_CELLS)
set area_patterns $patterns
if {[info exists ::env(CLOSEUP_AREA_CELLS)] && $::env(CLOSEUP_AREA_CELLS) ne ""} {
    set area_patterns $::env(CLOSEUP_AREA_CELLS)
}

set units [$block getDbUnitsPerMicron]
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $area_patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} {
        continue
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
}
if {$x_low eq "inf"} {
    error "no cell matches $area_patterns"
}
set margin [expr {$::env(CLOSEUP_MARGIN) * $units}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                          [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {expr {double($value) / $units}}]
puts "close-up of $area_patterns within [lmap value $area {format %.1f $value}] um"
foreach pattern $patterns {
    select -type Inst -name $pattern -highlight 0
}
set width [expr {[info exists ::env(CLOSEUP_WIDTH)] ? $::env(CLOSEUP_WIDTH) : 800}]
save_image -area $area -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(CLOSEUP_FILE)
exit
