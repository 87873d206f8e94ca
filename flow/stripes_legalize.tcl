# Engines legalized in their stripes, then the stripes are released

set block [ord::get_db_block]

# Cells outside the groups by the stripe they stand in
# The legalizer keeps every cell without a group out of every region, also
# an inclusive one, so the buffers and ties that placement added, and any
# shared cell that global placement put in a stripe, join that stripe's
# group first.
set stripes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach stripe $stripes {
        lassign $stripe x_min y_min x_max y_max group
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "Stripes: $joined cells without a group joined the stripe they stand in"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Engine cells by stripe
# The tree and the repairs after placement add cells that join no group, and
# the legalizer would push them out of every stripe, so the regions go once
# the engines stand legally in them. Later steps move cells only locally.
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set count 0
    foreach inst [$group getInsts] {
        if {![regexp {^g_eng} [$inst getName]]} continue
        incr count
        lassign [$inst getLocation] x y
        if {$y >= [$box yMin] && $y < [$box yMax]} { incr inside }
    }
    puts "Stripes: [$region getName] holds $inside of the $count cells of its engine"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
