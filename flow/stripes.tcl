# Engines in their stripes, before the first global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(BICM_SRAM_CHANNEL)]
set west [expr {[$core xMin] + [ord::microns_to_dbu $::env(BICM_STRIPE_WEST)]}]

# Stripes from the frame SRAMs
# A stripe starts at its channel under the SRAMs and ends at the next
# stripe's channel, the last one at the top of the core.
set floors {}
set frames {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^g_eng\\?\[(\d+)\\?\]} [$inst getName] -> engine]} continue
    set box [$inst getBBox]
    set floor [expr {[$box yMin] - $channel}]
    if {![dict exists $floors $engine] || $floor < [dict get $floors $engine]} {
        dict set floors $engine $floor
    }
    dict lappend frames $engine $box
}
set engines [lsort -integer [dict keys $floors]]
if {[llength $engines] != 4} {
    utl::error FLW 930 "found frame SRAMs of [llength $engines] engines, where 4 are planned"
}

# Rows by their lower edge, to put the clock gates on a legal site
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
proc place_on_row {inst x y rows} {
    foreach row_y [lsort -integer [dict keys $rows]] {
        if {$row_y > $y} break
        set row [dict get $rows $row_y]
    }
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

# Groups, regions and the engine clock gates
# Global placement puts every cell without a group outside the regions, so
# the shared units stand in the south row and west of the stripes.
foreach engine $engines {
    set floor [dict get $floors $engine]
    set next [expr {$engine + 1}]
    set top [expr {[dict exists $floors $next] ? [dict get $floors $next] : [$core yMax]}]

    set region [odb::dbRegion_create $block "stripe_$engine"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $floor [$core xMax] $top
    set group [odb::dbGroup_create $region "engine_$engine"]

    set count 0
    set area 0.0
    set pattern [format {^g_eng\\?\[%d\\?\]} $engine]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp $pattern [$inst getName]]} continue
        $group addInst $inst
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }

    # The engine gate goes in the middle of the gap between its SRAMs
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $frames $engine]] sram_a sram_b
    set gate [$block findInst "g_eng\\\[$engine\\\].u_eng.u_clock_gate.u_icg"]
    if {$gate eq "NULL"} {
        utl::error FLW 931 "engine $engine has no clock gate u_eng.u_clock_gate.u_icg"
    }
    set gate_x [expr {([$sram_a xMax] + [$sram_b xMin]) / 2}]
    set gate_y [expr {($floor + $top) / 2}]
    place_on_row $gate $gate_x $gate_y $rows

    lassign [$gate getLocation] x y
    puts [format "Stripe %d: %.2f to %.2f um, %d cells of %.0f um2, gate at (%.2f, %.2f)" $engine \
        [ord::dbu_to_microns $floor] [ord::dbu_to_microns $top] $count \
        [expr {$area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
