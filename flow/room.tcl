# Room for new and resized cells on the routed design, among the decap cells

# Decap cells nearest to each cell in moved give it room, twelve of its own
# first and twice as many on each try that finds none. Next to an SRAM clock
# pin the rows can be full of logic, and the placer would then take the
# nearest free site, which may be far away. A cell in a region's group (a
# capture strip) takes decap cells inside its region, any other cell those
# outside every region. Only the cells in moved may move. Returns the number
# of decap cells removed.
proc place_among_decaps {moved} {
    set block [ord::get_db_block]
    set fenced {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fenced [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
        }
    }
    set placed 0
    set removed 0
    for {set batch 12} {!$placed && $batch <= 384} {set batch [expr {2 * $batch}]} {
        set decaps {}
        foreach inst [$block getInsts] {
            if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set inside {}
            foreach area $fenced {
                lassign $area x_min y_min x_max y_max name
                if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                    set inside $name
                    break
                }
            }
            lappend decaps [list $inst $x $y $inside]
        }
        set doomed {}
        foreach inst $moved {
            set home {}
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
                set home [[$group getRegion] getName]
            }
            lassign [$inst getLocation] spot_x spot_y
            set candidates [lsearch -all -inline -exact -index 3 $decaps $home]
            set nearest [lsort -integer -index 1 [lmap decap $candidates {
                lassign $decap decap_inst x y
                list $decap_inst [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
            }]]
            set taken 0
            foreach entry $nearest {
                if {$taken == $batch} {
                    break
                }
                set decap_inst [lindex $entry 0]
                if {$decap_inst ni $doomed} {
                    lappend doomed $decap_inst
                    incr taken
                }
            }
        }
        foreach inst $doomed {
            odb::dbInst_destroy $inst
        }
        incr removed [llength $doomed]

        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set placed [expr {![catch {detailed_placement}]}]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    if {!$placed} {
        utl::error FLW 968 "no room for [join [lmap inst $moved {$inst getName}] {, }] among the decap cells"
    }
    return $removed
}
