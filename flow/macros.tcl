# Frame SRAMs by engine stripe and table SRAMs along the south edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
set halo $::env(BICM_MACRO_HALO)
set side_halo $::env(BICM_MACRO_SIDE_HALO)

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Macros by instance path
set frames {}
set tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_eng\\?\[(\d+)\\?\][./]u_eng[./]u_buffer[./]u_ram_([ab])[./]u_sram$} $name -> engine side]} {
        dict set frames $engine $side $inst
    } elseif {[regexp {^u_tables[./](?:g_ram\\?\[(\d+)\\?\][./]u_ram|u_ram(\d+))[./]u_sram$} $name -> bank index]} {
        dict set tables "$bank$index" $inst
    } else {
        utl::error FLW 910 "macro $name is neither a frame SRAM nor a table SRAM"
    }
}
set engines [dict size $frames]
if {$engines != 4 || [dict size $tables] != 5} {
    utl::error FLW 911 "found $engines engines of frame SRAMs and [dict size $tables] table SRAMs, where 4 and 5 are planned"
}

# Macros on the gcell grid
set grid [list $core_x $core_y $site_width $row_height]
# Each SRAM's west edge and pin edge lie on the global router's gcell
# grid. A gcell that an SRAM covers in part keeps only part of its tracks,
# and the gcells at the pin edge's corners, where the channel wires turn,
# were where global routing overflowed (runs r22 and r38). The gcell pitch
# is a whole number of sites, so x stays on the site grid.
proc place_on_grid {inst x y orient grid} {
    lassign $grid core_x core_y site_width row_height
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# Engine stripes
# Engine 0 is lowest. Both SRAMs of an engine face their pins down to a
# channel that holds the capture registers, with pass 2 and the read side in
# the gap between them.
set south_row $::env(BICM_SOUTH_ROW)
set stripe [expr {($core_height - $south_row) / $engines}]
set channel $::env(BICM_SRAM_CHANNEL)
set gap $::env(BICM_SRAM_GAP)
set first [dict get $frames 0 a]
set frame_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
set frame_height [ord::dbu_to_microns [[$first getMaster] getHeight]]
set spare [expr {$core_width - 2 * $frame_width - $gap}]
if {$spare < 2 * $side_halo || $stripe < $channel + $frame_height + $side_halo} {
    utl::error FLW 912 "a stripe of [format %.1f $stripe] x [format %.1f $core_width] um can't hold two frame SRAMs with their channel and gap"
}
set west [expr {$core_x + $::env(BICM_SRAM_WEST_SHARE) * $spare}]
dict for {engine sides} $frames {
    set y [expr {$core_y + $south_row + $engine * $stripe + $channel}]
    lassign [place_on_grid [dict get $sides a] $west $y R0 $grid] x_a y_a
    place_on_grid [dict get $sides b] [expr {$x_a + $frame_width + $gap}] $y R0 $grid
}

# South row
# The table SRAMs sit on the core's south edge with their pins up, after room
# at the west end for the ring node and the clock and ring pins.
set first [dict get $tables 0]
set table_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$first getMaster] getHeight]]
set table_gap $::env(BICM_TABLE_GAP)
if {$table_height + $halo > $south_row} {
    utl::error FLW 913 "the south row of $south_row um is lower than a table SRAM with its halo"
}
set x [expr {$core_x + $::env(BICM_TABLE_WEST)}]
foreach index [lsort -integer [dict keys $tables]] {
    lassign [place_on_grid [dict get $tables $index] $x $core_y MX $grid] x_table y_table
    set x [expr {$x_table + $table_width + $table_gap}]
}

# Halos
# Rows are cut round every SRAM at the side halo, and the pin edge gets a
# blockage as deep as the full halo: the frame SRAMs face their pins down,
# the table SRAMs up.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
set frame_insts [concat {*}[lmap sides [dict values $frames] {dict values $sides}]]
foreach {insts pin_edge} [list $frame_insts south [dict values $tables] north] {
    foreach inst $insts {
        set box [$inst getBBox]
        set x_min [expr {[ord::dbu_to_microns [$box xMin]] - $side_halo}]
        set x_max [expr {[ord::dbu_to_microns [$box xMax]] + $side_halo}]
        if {$pin_edge eq "south"} {
            set y_max [ord::dbu_to_microns [$box yMin]]
            set y_min [expr {$y_max - $halo}]
        } else {
            set y_min [ord::dbu_to_microns [$box yMax]]
            set y_max [expr {$y_min + $halo}]
        }
        create_blockage -region [list $x_min $y_min $x_max $y_max]
    }
}

# Channels that carry nothing
# The gaps between table SRAMs and the slivers between an SRAM's halo and the
# core edge get no cells, since nothing there reaches a pin.
set sliver [expr {4 * $row_height}]
foreach index [lrange [lsort -integer [dict keys $tables]] 0 end-1] {
    set box [[dict get $tables $index] getBBox]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list $x_max $core_y [expr {$x_max + $table_gap}] $y_max]
}
dict for {engine sides} $frames {
    dict for {side inst} $sides {
        set box [$inst getBBox]
        set x_min [ord::dbu_to_microns [$box xMin]]
        set x_max [ord::dbu_to_microns [$box xMax]]
        set y_min [ord::dbu_to_microns [$box yMin]]
        set y_max [ord::dbu_to_microns [$box yMax]]
        if {$x_min - $core_x - $side_halo < $sliver} {
            create_blockage -region [list $core_x $y_min $x_min $y_max]
        }
        if {$core_x + $core_width - $x_max - $side_halo < $sliver} {
            create_blockage -region [list $x_max $y_min [expr {$core_x + $core_width}] $y_max]
        }
    }
}

# North strip
# The rows between the top SRAM row and the core's north edge have only
# the ends of the SRAMs to route out of, since the SRAMs block Metal2 and
# Metal4 below them. Cells placed there sent all their wires along the
# strip, which overflowed by up to 74 tracks at the SRAM corners (run r43).
# Over each top SRAM the strip gets no cells.
set top_engine [lindex [lsort -integer [dict keys $frames]] end]
dict for {side inst} [dict get $frames $top_engine] {
    set box [$inst getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]] \
        [ord::dbu_to_microns [$box xMax]] [expr {$core_y + $core_height}]]
}

# Channel mouths
# Every wire from a channel under a row of frame SRAMs leaves it through its
# ends, and in run r13 global route overflowed by 375 tracks within 50 um of
# the mouth of engine 2's SRAM a channel and by 156 more in the next 50 um.
# The cells of the last stretch of each channel before the gap are moved out
# by soft blockages, which hold off global placement only, so that the
# mouth's tracks serve the wires that pass through.
# The blockage reaches down to the SRAM row or table keep-out below, since
# the band under the channel carries the same wires out of the mouth.
set mouth $::env(BICM_CHANNEL_MOUTH)
set table_top 0
foreach inst [dict values $tables] {
    set table_top [expr {max($table_top, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $halo)}]
}
dict for {engine sides} $frames {
    dict for {side inst} $sides {
        set box [$inst getBBox]
        set y_max [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
        if {$engine == 0} {
            set y_min $table_top
        } else {
            set below [dict get $frames [expr {$engine - 1}] $side]
            set y_min [expr {[ord::dbu_to_microns [[$below getBBox] yMax]] + $side_halo}]
        }
        if {$side eq "a"} {
            set x_max [ord::dbu_to_microns [$box xMax]]
            set x_min [expr {$x_max - $mouth}]
        } else {
            set x_min [ord::dbu_to_microns [$box xMin]]
            set x_max [expr {$x_min + $mouth}]
        }
        create_blockage -region [list $x_min $y_min $x_max $y_max] -soft
    }
}

# SRAM corners
# Wires that leave a channel for the rows beside its SRAMs turn at the pin
# edge's corners, where the SRAM already takes part of the gcell. Soft
# blockages beside each corner keep global placement's cells out of the way.
set corner $::env(BICM_SRAM_CORNER)
dict for {engine sides} $frames {
    dict for {side inst} $sides {
        set box [$inst getBBox]
        set x_min [expr {[ord::dbu_to_microns [$box xMin]] - $side_halo}]
        set x_max [expr {[ord::dbu_to_microns [$box xMax]] + $side_halo}]
        set y_min [expr {[ord::dbu_to_microns [$box yMin]] - $halo - $corner / 2}]
        set y_max [expr {[ord::dbu_to_microns [$box yMin]] + $corner}]
        create_blockage -region [list [expr {$x_min - $corner}] $y_min $x_min $y_max] -soft
        create_blockage -region [list $x_max $y_min [expr {$x_max + $corner}] $y_max] -soft
    }
}

foreach inst [concat [dict values $tables] $frame_insts] {
    set box [$inst getBBox]
    puts [format "Macro %-45s %-3s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
