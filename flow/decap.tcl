# Decap cells in the free rows (PRE_DETAIL_ROUTE_TCL)

# Placed before detailed routing, so that the router keeps its Metal1 clear
# of theirs. Placed as fill after routing they break Metal1 spacing (M1.b).
# The filler placer must close every gap, so the narrow ones take fill_1 and
# fill_2 here, which come out again at the end: the routed repair and the
# schedule trim use those sites, and the fill stage fills what is left. The
# placement blockages (SRAM pin edges, channel mouths, gaps between the table
# SRAMs) are kept free of cells for the router, so they get plain fill.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Decap cells out of the blockages, plain fill in their place
set decaps_blocked 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $blocked {
        lassign $area x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            odb::dbInst_destroy $inst
            incr decaps_blocked
            break
        }
    }
}
filler_placement -prefix BLOCKED_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The narrow gaps open again
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
global_connect
puts [format "Decap cells: %d, %.0f um2 (%d in placement blockages replaced by fill)" \
    $decap_count $decap_area $decaps_blocked]
