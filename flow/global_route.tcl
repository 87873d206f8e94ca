# Before global routing

source [file join [file dirname [info script]] fastroute.tcl]

# Port nets free again
# flow/port_buffers.tcl keeps the input port nets from the repairs of
# placement and the tree. The antenna repair after global routing puts its
# diodes on those nets too, so they are released here.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
