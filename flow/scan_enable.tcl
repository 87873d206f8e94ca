# Buffer tree on scan_en, and the stitched netlist

# scan_en is held by case analysis in the flow's constraints, and only the
# timing-driven placement's repair buffers it. The tree is built or finished
# here, each buffer driving at most eight pins that lie together.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads split into groups of the fanout limit, the longer side of each
# group's box cut first, so that every group but one is full
proc groups_of {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {$fanout * ($groups / 2)}]
    return [concat [groups_of [lrange $items 0 [expr {$cut - 1}]] $fanout] \
        [groups_of [lrange $items $cut end] $fanout]]
}

# The clock gates are kept from repair, and must be freed while their test
# enables move to the tree.
set gates [get_cells -quiet {*u_icg}]
unset_dont_touch $gates

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lassign [place_of [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
}

# One level of the tree at a time, from the pins up
set level 0
set buffers 0
while {[llength $loads] > 1} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : [llength $loads] > 64 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    set index 0
    foreach group [groups_of $loads $fanout] {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_x"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach load $group {
            lassign $load load_x load_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set loads $next
    incr level
}
[lindex $loads 0 2] connect $scan_enable
set_dont_touch $gates
puts "Scan: scan_en drives $buffers buffers in $level levels"

write_verilog $::env(RESULTS_DIR)/3_scan.v
