# Close-up of the ECO's new cells, highlighted, with 15 um round them
# Selection needs the GUI, so this runs in openroad -gui.

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]

set units [$block getDbUnitsPerMicron]
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
}
set margin [expr {15 * $units}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                          [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {expr {double($value) / $units}}]
puts "ECO cells lie within [lmap value $area {format %.1f $value}] um"
select -type Inst -name eco_* -highlight 0
save_image -area $area -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(CLOSEUP_FILE)
exit
