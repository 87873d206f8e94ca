# Revision 2 as a functional ECO on the routed release 1.2 database

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner slow
source [file join [file dirname [info script]] read_corner.tcl]
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# Constraints and wire values, so that the router weighs the new nets' slack
set ::clock_tree_built 1
read_sdc $::env(BICM_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] fastroute.tcl]

# Cells of the start, and how each was placed
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc is_state {inst} {
    regexp {^(sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp)|RM_)} [[$inst getMaster] getName]
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

# A net of the patch: a new one, or the net on a pin of the start
proc patch_net {ref} {
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 970 "ECO: instance $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 971 "ECO: $name/$pin has no net"
            }
        }
        default {
            utl::error FLW 972 "ECO: the patch names a $kind, which this stage does not connect"
        }
    }
    touch $net
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 973 "ECO: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

global_route -start_incremental

# Registers that now hold their value instead of its complement
# Their readers in the layout keep the old sense through an inverter. The
# scan chain stays on the flop's own output, so that no chain changes.
set added {}
set index 0
foreach name $eco_inversions {
    set flop [$block findInst $name]
    set output [[$flop findITerm Q] getNet]
    touch $output
    set inverted [odb::dbNet_create $block eco_inv_net_$index]
    touch $inverted
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $flop || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        $iterm disconnect
        $iterm connect $inverted
    }
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco_inv_$index]
    connect_pin $inverter A $output
    connect_pin $inverter Y $inverted
    lappend added $inverter
    incr index
}

# Cells copied from the patched netlist
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 974 "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $pins {
        lassign $connection pin ref
        connect_pin $inst $pin [patch_net $ref]
    }
    lappend added $inst
}

# Register pins moved to their new cones
set released {}
foreach rewire $eco_rewires {
    lassign $rewire name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    touch $old_net
    lappend released $old_net
    $iterm disconnect
    $iterm connect [patch_net $ref]
}

# Dead gates of the old cones
# A net that drives nothing any more loses its driver, back to the
# registers, so that repair buffers on the old cones go too. Spare cells
# stop the sweep and stay, even one that a metal-only change put to use.
set removed {}
proc sweep {net} {
    if {[$net getBTerms] ne ""} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_state $inst] || [is_spare $inst]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        touch $input
        sweep $input
    }
}
foreach net $released {
    sweep $net
}

# Middle of the placed cells on a new cell's nets
# The inverters go first, then the copied cells in the order of the patch,
# so that each finds a placed neighbour.
proc neighbours_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 975 "ECO: [$inst getName] has no placed neighbour"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free row sites next to the fan-in, filler taken out there
# Each new cell takes the nearest run of abutting fillers, within ten rows,
# that is as wide as it is. What the run has over is filled again below.
set rows_by_y [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows_by_y $y $row
}
set fillers_by_y [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lassign [$inst getLocation] x y
        dict lappend fillers_by_y $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
dict for {y runs} $fillers_by_y {
    dict set fillers_by_y $y [lsort -integer -index 0 $runs]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set removed_fill {}
foreach inst $added {
    lassign [neighbours_centre $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    dict for {y fillers} $fillers_by_y {
        if {abs($y - $target_y) > 10 * $row_height} {
            continue
        }
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set run_start [lindex $fillers $first 0]
            set run_end [lindex $fillers $first 1]
            set last $first
            while {$run_end - $run_start < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $run_end} {
                incr last
                set run_end [lindex $fillers $last 1]
            }
            if {$run_end - $run_start < $width} {
                continue
            }
            set cost [expr {abs($run_start - $target_x) + abs($y - $target_y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last $run_start]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 976 "ECO: no filler run near [$inst getName] is wide enough"
    }
    lassign $best y first last x
    set fillers [dict get $fillers_by_y $y]
    foreach entry [lrange $fillers $first $last] {
        set filler [lindex $entry 2]
        lappend removed_fill [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set fillers_by_y $y [lreplace $fillers $first $last]
    $inst setOrient [[dict get $rows_by_y $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Unchanged cells stay where they are
set new_names [lmap inst $added {$inst getName}]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
# Every new cell already stands on a legal site, so the legalizer must move
# nothing here.
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

# Gaps left by the filler, with fill of the ECO's own names
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
filler_placement -prefix ECO_FILL_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set added_fill {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added_fill [$inst getName]
    }
}
global_connect

# Nets whose pins changed are routed again
# The router goes on from what is left of their wires. New nets keep below
# Metal5, where the start has most of its long wires.
set ::eco_new_nets [lsearch -all -inline [dict keys $touched_nets] eco_*]
source $::env(ECO_ROUTE_TCL)
global_route -end_incremental
# The router's reports take the names that the route check reads
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $reports/5_route_drc.rpt
check_antennas -report_file $reports/drt_antennas.log

# What changed, for the sign-off's frozen check and the run record
set changes [open $reports/eco_changes.txt w]
puts $changes "added [llength $new_names]: [lsort $new_names]"
puts $changes "removed [llength $removed]: [lsort $removed]"
puts $changes "fill removed [llength $removed_fill]: [lsort $removed_fill]"
puts $changes "fill added [llength $added_fill]: [lsort $added_fill]"
puts $changes "nets with changed pins [dict size $touched_nets]: [lsort [dict keys $touched_nets]]"
close $changes

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $results/6_final.v
