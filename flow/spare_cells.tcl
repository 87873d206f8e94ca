# Spare cell groups, placed and fixed after the rows are cut

# The flow sources this inside a procedure, and the procedures below share
# these
global core_x0 core_y0 reach row_segments row_height site_width keepouts placed_boxes
global group_rows group_box_width group_box_height

set block [ord::get_db_block]
set db [ord::get_db]
set reach $::env(BICM_SPARE_REACH)
set group_width $::env(BICM_SPARE_WIDTH)
set clearance $::env(BICM_SPARE_CLEARANCE)
set merge $::env(BICM_SPARE_MERGE)

# Group mix
# The mix that run r40 drew from revision 2's ECO (eight inverters, four
# NAND2, four NOR2, two AOI21, two OAI21), and what a register bit, a mux
# select or a compare takes besides: two flops, two muxes, an AOI22, an XOR,
# a buffer, and a delay cell for the hold of a new register. Tie cells are
# added per group below.
set group_mix {
    dfrbpq_1 2  inv_1 8  nand2_1 4  nor2_1 4  a21oi_1 2  o21ai_1 2
    a22oi_1 1  mux2_1 2  xor2_1 1  buf_2 1  dlygate4sd3_1 1
}
set tie_fanout 8

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Rows and keep-outs
# Rows are cut round the SRAMs, so a group fits where every row it spans
# has one segment under the whole group and no blockage, hard or soft,
# overlaps it. Groups also keep BICM_SPARE_CLEARANCE um from every SRAM:
# the bands above the SRAM rows and the gcells at their corners carry the
# wires that leave the channels, and spares there added overflow.
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [dbu $clearance]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cells of a group, packed into rows of about BICM_SPARE_WIDTH um
set group_cells {}
foreach {type count} $group_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list $type $index]
    }
}
set logic_inputs 0
set flops 0
foreach cell $group_cells {
    set master [$db findMaster sg13g2_[lindex $cell 0]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] eq "CLK"} continue
        if {[$mterm getName] eq "RESET_B"} { incr flops; continue }
        incr logic_inputs
    }
}
set low_ties [expr {($logic_inputs + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($flops + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} { lappend group_cells [list tielo $index] }
for {set index 0} {$index < $high_ties} {incr index} { lappend group_cells [list tiehi $index] }

set layout {}
set x 0
set row 0
set width 0
foreach cell $group_cells {
    set cell_width [[$db findMaster sg13g2_[lindex $cell 0]] getWidth]
    if {$x > 0 && $x + $cell_width > [dbu $group_width]} {
        incr row
        set x 0
    }
    lappend layout [list {*}$cell $x $row]
    incr x $cell_width
    set width [expr {max($width, $x)}]
}
set group_rows [expr {$row + 1}]
set group_box_width [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
set group_box_height [expr {$group_rows * $row_height}]

proc group_fits {x y} {
    global row_segments row_height group_rows group_box_width group_box_height keepouts placed_boxes
    set box [list $x $y [expr {$x + $group_box_width}] [expr {$y + $group_box_height}]]
    for {set row 0} {$row < $group_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![dict exists $row_segments $row_y]} { return 0 }
        set covered 0
        foreach segment [dict get $row_segments $row_y] {
            lassign $segment x0 x1
            if {$x0 <= $x && $x + $group_box_width <= $x1} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    foreach keepout [concat $keepouts $placed_boxes] {
        if {[overlaps $box $keepout]} { return 0 }
    }
    return 1
}

# Nearest place on the site grid where the whole group fits, searched in
# rings of 10 um out to the reach
proc nearest_fit {x_um y_um} {
    global core_x0 core_y0 row_height site_width reach
    set x_origin [dbu $core_x0]
    set y_origin [dbu $core_y0]
    for {set radius 0} {$radius <= $reach} {incr radius 10} {
        set best {}
        set steps [expr {max(1, $radius / 10)}]
        for {set step 0} {$step < 8 * $steps} {incr step} {
            set angle [expr {$step * 3.14159265 / (4 * $steps)}]
            set x [dbu [expr {$x_um + $radius * cos($angle)}]]
            set y [dbu [expr {$y_um + $radius * sin($angle)}]]
            set x [expr {$x_origin + (($x - $x_origin) / $site_width) * $site_width}]
            set y [expr {$y_origin + (($y - $y_origin) / $row_height) * $row_height}]
            if {[group_fits $x $y]} {
                set distance [expr {hypot([um $x] - $x_um, [um $y] - $y_um)}]
                if {$best eq {} || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
            }
            if {$radius == 0} break
        }
        if {$best ne {}} { return $best }
    }
    return {}
}

# Where the groups go
# First the places where changes to this block land: the table node and
# ring registers in the south band by the middle gap, the input stage and
# dispatcher at the encoder pins, each engine's write and read control in
# the gap at its channel, and each engine's output stage at its cell pins
# on the east edge. Then a square lattice of pitch reach times sqrt(2)
# covers the rest, so that every cell in open rows is within the reach of a
# lattice point; a lattice point within BICM_SPARE_MERGE um of a group
# already placed is left out. Dropping points within half a pitch left
# cells on the east edge 336 um from any group.
set frames {}
foreach inst [$block getInsts] {
    if {[regexp {^g_eng\\?\[(\d+)\\?\][./]u_eng[./]u_buffer[./]u_ram_([ab])[./]u_sram$} [$inst getName] -> engine side]} {
        set box [$inst getBBox]
        dict set frames $engine $side [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set gap_x [expr {([lindex [dict get $frames 0 a] 2] + [lindex [dict get $frames 0 b] 0]) / 2}]
set west_x [expr {($core_x0 + [lindex [dict get $frames 0 a] 0]) / 2}]
set east_x [expr {([lindex [dict get $frames 0 b] 2] + $core_x1) / 2}]
set channel $::env(BICM_SRAM_CHANNEL)

set anchors [list [list table_node [expr {$gap_x + 100}] [expr {[lindex [dict get $frames 0 a] 1] - 0.6 * $channel}]]]
lappend anchors [list input_stage $west_x [expr {($core_y0 + $core_y1) / 2}]]
foreach engine [lsort -integer [dict keys $frames]] {
    set channel_y [expr {[lindex [dict get $frames $engine a] 1] - 0.6 * $channel}]
    lappend anchors [list engine${engine}_control [expr {$gap_x - 100}] $channel_y]
    lappend anchors [list engine${engine}_output $east_x $channel_y]
}

set pitch [expr {$reach * sqrt(2)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set lattice_rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set row_pitch [expr {($core_y1 - $core_y0) / $lattice_rows}]
for {set row 0} {$row < $lattice_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend anchors [list lattice_${row}_$column \
            [expr {$core_x0 + ($column + 0.5) * $column_pitch}] [expr {$core_y0 + ($row + 0.5) * $row_pitch}]]
    }
}

set placed_boxes {}
set groups {}
foreach anchor $anchors {
    lassign $anchor place x y
    set fit [nearest_fit $x $y]
    if {$fit eq {}} {
        puts [format "spare cells: no room within %g um of %s (%.0f, %.0f)" $reach $place $x $y]
        continue
    }
    lassign $fit fit_x fit_y
    set near 0
    foreach group $groups {
        lassign $group name other_x other_y
        if {hypot([um $fit_x] - [um $other_x], [um $fit_y] - [um $other_y]) < $merge} { set near 1 }
    }
    if {$near} continue
    set name [format "spare_g%02d" [llength $groups]]
    lappend groups [list $name $fit_x $fit_y $place]
    lappend placed_boxes [list $fit_x $fit_y [expr {$fit_x + $group_box_width}] [expr {$fit_y + $group_box_height}]]
}

# Cells, ties and clocks
# Every input is tied through the group's own tie cells, at most eight
# pins a tie. The flops take the core clock at the mux and hang on the
# root of the registers without a gate (flow/clock_trunk.tcl).
# Logic cells are dont_touch so that repair leaves them be; flops stay
# free, because the tree builder stops on a dont_touch sink.
set clock_net [[[$block findInst u_core_clk_mux.u_mux] findITerm X] getNet]
set cell_count 0
set cell_area 0
foreach group $groups {
    lassign $group name group_x group_y place
    set tie_nets {}
    foreach cell $layout {
        lassign $cell type index x row
        if {![string match tie* $type]} continue
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_$type] ${name}_${type}_$index]
        set net [odb::dbNet_create $block ${name}_${type}_${index}_net]
        [$tie findITerm [expr {$type eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
        dict lappend tie_nets $type $net
    }
    set next_tie {tielo 0 tiehi 0}
    foreach cell $layout {
        lassign $cell type index x row
        set inst [$block findInst ${name}_${type}_$index]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_$type] ${name}_${type}_$index]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getName] eq "CLK"} {
                    $term connect $clock_net
                    continue
                }
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
                set tie [expr {[$mterm getName] eq "RESET_B" ? "tiehi" : "tielo"}]
                set used [dict get $next_tie $tie]
                $term connect [lindex [dict get $tie_nets $tie] [expr {$used / $tie_fanout}]]
                dict incr next_tie $tie
            }
        }
        set cell_y [expr {$group_y + $row * $row_height}]
        foreach segment [dict get $row_segments $cell_y] {
            lassign $segment x0 x1 orient
            if {$x0 <= $group_x && $group_x < $x1} break
        }
        $inst setOrient $orient
        $inst setLocation [expr {$group_x + $x}] $cell_y
        $inst setPlacementStatus FIRM
        if {$type ne "dfrbpq_1"} { $inst setDoNotTouch 1 }
        incr cell_count
        set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    foreach net [concat {*}[dict values $tie_nets]] { $net setDoNotTouch 1 }
    puts [format "spare cells: %s at (%.1f, %.1f) for %s" $name [um $group_x] [um $group_y] $place]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"
        && [[$inst findITerm CLK] getNet] ne $clock_net} {
        utl::error FLW 980 "spare flop [$inst getName] is not on the core clock"
    }
}
puts [format "spare cells: %d groups of %d cells, %d cells, %.0f um2, group %.1f x %.1f um, lattice pitch %.0f um" \
    [llength $groups] [llength $layout] $cell_count $cell_area [um $group_box_width] [um $group_box_height] $pitch]
