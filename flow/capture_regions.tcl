# Capture flops at their SRAM's pins

# The placer pulls a capture flop towards its loads, which put the wire into
# the SRAM's 7.3 ns read path (1.6 mm at table SRAM 0, run r44). Each SRAM's
# capture flops therefore go into a region at its pin edge, with rows enough
# for them at BICM_CAPTURE_DENSITY. Detailed placement keeps every other cell
# out of a region, although its type is inclusive.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(BICM_MACRO_HALO) * $dbu)}]
set density $::env(BICM_CAPTURE_DENSITY)
set max_depth $::env(BICM_CAPTURE_DEPTH)

# Row edges
set row_edges {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_edges [$box yMin] [$box yMax]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_edges [lsort -integer -unique $row_edges]

# Flops whose D pin the net reaches within $depth cells
proc capture_flops {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {$depth > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend flops {*}[capture_flops [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $flops
}

set total 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set flops {}
    set outputs 0
    set pin_y 0
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        incr outputs
        set pin_y [expr {$pin_y + [[$iterm getBBox] yMin]}]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend flops {*}[capture_flops $net $max_depth]
        }
    }
    set flops [lsort -unique $flops]
    set name [$sram getName]
    if {$outputs == 0 || [llength $flops] != $outputs} {
        utl::error FLW 990 "$name: [llength $flops] capture flops found for $outputs read data pins"
    }

    # Strip on the pin edge
    set area 0
    foreach flop $flops {
        set master [$flop getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box [$sram getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set rows [expr {int(ceil($area / ($density * $width * $row_height)))}]
    if {$pin_y / $outputs < ([$box yMin] + [$box yMax]) / 2} {
        set top {}
        foreach edge [lsort -integer -decreasing $row_edges] {
            if {$edge <= [$box yMin] - $halo} {
                set top $edge
                break
            }
        }
        if {$top eq ""} {
            utl::error FLW 991 "$name: no row below its pins"
        }
        set y1 [expr {$top - $rows * $row_height}]
        set y2 $top
    } else {
        set bottom {}
        foreach edge $row_edges {
            if {$edge >= [$box yMax] + $halo} {
                set bottom $edge
                break
            }
        }
        if {$bottom eq ""} {
            utl::error FLW 991 "$name: no row above its pins"
        }
        set y1 $bottom
        set y2 [expr {$bottom + $rows * $row_height}]
    }

    set region_name "capture_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region $region_name]
    foreach flop $flops {
        $group addInst $flop
    }
    incr total [llength $flops]
    puts [format "capture region %s: %d flops for %d read data pins, %d rows, x %.1f to %.1f, y %.1f to %.1f um" \
        $region_name [llength $flops] $outputs $rows [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
puts "capture regions: $total flops"
