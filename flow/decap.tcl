# Decap cells in the free rows (PRE_DETAIL_ROUTE_TCL)

# Placed before detailed routing, so that the router keeps its Metal1 clear
# of theirs. Placed as fill after routing they break Metal1 spacing (M1.b).
# The filler placer must close every gap, so the narrow ones take fill_1 and
# fill_2 here, which come out again at once: the routed repair may use those
# sites, and the fill stage fills what is left.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decap_count 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
global_connect
puts [format "Decap cells: %d, %.0f um2" $decap_count $decap_area]
