# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32

# First placement
# A plain global placement gives every flop a place to order the chains by.
# The flow's own timing-driven placement then starts afresh with the chains.
global_placement -density [place_density_with_lb_addon]

# Flops and their clock trees
# Only the ring node and the ring half of the crossing run on ring_clk. Every
# other flop is on the core tree, behind a clock gate or not.
proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_flops [sta::sta_to_db_inst $cell] 1
}

# A flop's branch is its clock net before the tree is built, which is the
# output of one of the 400 clock gates or of a clock mux.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {stage1_q} $name]} {
        dict set first_stages $name $inst
        continue
    }
    lassign [place_of $inst] x y
    set branch [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $x $y $inst [dict exists $ring_flops $inst] $branch]
}

# A synchronizer's first stage may feed nothing but its second stage, and
# a chain must not end on it. Each first stage is put into its chain just
# ahead of its own second stage, whose output both flops then share.
set second_stages {}
dict for {name inst} $first_stages {
    set partner [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$partner eq "NULL"} {
        utl::error FLW 940 "no second stage for synchronizer flop $name"
    }
    dict set second_stages $partner $inst
}

# A second stage counts twice, for the first stage that joins it, so that
# the chains that hold synchronizers come out no longer than the rest.
proc weight_of {second_stages flop} {
    return [expr {[dict exists $second_stages [lindex $flop 2]] ? 2 : 1}]
}

set total [expr {[llength $flops] + [dict size $first_stages]}]
set by_branch {}
set branch_weight {}
foreach flop $flops {
    dict lappend by_branch [lindex $flop 4] $flop
    dict incr branch_weight [lindex $flop 4] [weight_of $second_stages $flop]
}

# Chains by clock branch
# The routed hold repair buffers a third to two thirds of the scan hops
# between two branches at fast, because their clock paths part above the
# gates, and hardly any hop within a branch. A branch of at most half a
# chain therefore goes whole into one chain. Branches larger than that (the
# core mux's own branch and the four engine gates) cover the die, so their
# flops are taken one by one and cut into bands of 600 um.
set spread_limit [expr {$total / $chain_count / 2}]
set band_height [expr {600 * [$block getDbUnitsPerMicron]}]
set items {}
dict for {branch members} $by_branch {
    if {[dict get $branch_weight $branch] > $spread_limit} {
        foreach flop $members {
            lappend items [list [lindex $flop 0] [list $flop]]
        }
    } else {
        set sum 0
        foreach flop $members { incr sum [lindex $flop 0] }
        lappend items [list [expr {$sum / [llength $members]}] $members]
    }
}

# The items run west to east, a small branch at its mean x, and are cut
# into 32 pieces of equal flop count.
set sequence {}
foreach item [lsort -integer -index 0 $items] {
    lappend sequence {*}[lindex $item 1]
}
set pieces {}
set count 0
set index 0
for {set chain 1} {$chain <= $chain_count} {incr chain} {
    set goal [expr {$chain * $total / $chain_count}]
    set piece {}
    while {$count < $goal} {
        set flop [lindex $sequence $index]
        lappend piece $flop
        incr count [weight_of $second_stages $flop]
        incr index
    }
    lappend pieces $piece
}

proc centre_of {members} {
    set x 0
    set y 0
    foreach flop $members {
        incr x [lindex $flop 0]
        incr y [lindex $flop 1]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# A group's flops in vertical columns, each taken in the other direction
# from the last. The column count keeps the path short for the group's shape.
proc snake {members direction} {
    set xs [lmap flop $members {lindex $flop 0}]
    set ys [lmap flop $members {lindex $flop 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    set columns [expr {max(1, round(sqrt(double([llength $members]) * $width / (3.0 * $height))))}]
    if {$columns % 2 == 0} { incr columns }
    set by_column {}
    foreach flop $members {
        set column [expr {min($columns - 1, ([lindex $flop 0] - $west) * $columns / $width)}]
        dict lappend by_column $column $flop
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $by_column $column]} continue
        set sense [expr {($column % 2 == 0) == ($direction < 0) ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $sense -index 1 [dict get $by_column $column]]
    }
    return $order
}

# Each chain starts at its scan_in pin on the north edge, runs south
# through the groups west of its middle and comes back north through the
# rest to its scan_out pin. A group is one branch, or one band of a large
# branch.
set chains {}
set branch_changes 0
foreach piece $pieces {
    set groups {}
    foreach flop $piece {
        set branch [lindex $flop 4]
        if {[dict get $branch_weight $branch] > $spread_limit} {
            set branch "$branch/[expr {[lindex $flop 1] / $band_height}]"
        }
        dict lappend groups $branch $flop
    }
    set xs [lsort -integer [lmap flop $piece {lindex $flop 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set south {}
    set north {}
    dict for {key members} $groups {
        lassign [centre_of $members] x y
        if {$x < $middle} {
            lappend south [list $y $members]
        } else {
            lappend north [list $y $members]
        }
    }
    if {![llength $south]} {
        set south [lrange $north 0 0]
        set north [lrange $north 1 end]
    }
    set order {}
    foreach group [lsort -integer -decreasing -index 0 $south] {
        lappend order {*}[snake [lindex $group 1] -1]
    }
    foreach group [lsort -integer -index 0 $north] {
        lappend order {*}[snake [lindex $group 1] 1]
    }

    set chain_flops {}
    set previous_branch {}
    foreach flop $order {
        set inst [lindex $flop 2]
        if {$previous_branch ne "" && [lindex $flop 4] ne $previous_branch} {
            incr branch_changes
        }
        set previous_branch [lindex $flop 4]
        if {[dict exists $second_stages $inst]} {
            lappend chain_flops [list [dict get $second_stages $inst] [lindex $flop 3]]
        }
        lappend chain_flops [list $inst [lindex $flop 3]]
    }
    lappend chains $chain_flops
}

# Lockup latches
# Where a chain passes from one clock tree to the other, a latch that is
# open while the launching clock is low holds the bit for half a scan cycle,
# which covers any skew between the trees. The latch's reset is tied off.
proc clock_root {block mux} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        utl::error FLW 941 "no clock mux $mux"
    }
    return [[$inst findITerm X] getNet]
}
set roots [list [clock_root $block u_core_clk_mux.u_mux] [clock_root $block u_ring_clk_mux.u_mux]]
proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc add_lockup {block name data_net clock_net near_a near_b} {
    set db [ord::get_db]
    set latch_master [$db findMaster sg13g2_dllrq_1]
    set tie_master [$db findMaster sg13g2_tiehi]
    lassign [place_of $near_a] xa ya
    lassign [place_of $near_b] xb yb
    set x [expr {($xa + $xb) / 2}]
    set y [expr {($ya + $yb) / 2}]
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
    set out_net [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $out_net
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out_net
}

# Stitching
# scan_out is tied low in the RTL. The tie is taken off and the port is
# joined to the last flop of its chain.
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous_net
    }
    set previous_inst {}
    set previous_ring -1
    foreach entry [lindex $chains $chain] {
        lassign $entry inst ring
        if {$previous_ring >= 0 && $ring != $previous_ring} {
            set name "scan_lockup_${chain}_$latches"
            set previous_net [add_lockup $block $name $previous_net [lindex $roots $previous_ring] $previous_inst $inst]
            incr latches
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $block $inst]
        set previous_inst $inst
        set previous_ring $ring
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
        # Synthesis gives scan_out and the table SRAMs' BIST pins one tie-low
        # net, which the floorplan's buffer removal named after scan_out[0].
        # The net stays for the SRAMs and is renamed, because sign-off reads
        # a net with a port's name as that port, which then has two drivers.
        $tie_net rename "scan_out_${chain}_tie"
    }
    lappend lengths [llength [lindex $chains $chain]]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $total} {
    utl::error FLW 942 "chains hold [tcl::mathop::+ {*}$lengths] flops of $total"
}
if {$longest - $shortest > 1} {
    utl::error FLW 943 "chains of $shortest to $longest flops differ by more than one"
}
puts "Scan: $total flops in $chain_count chains of $shortest to $longest, [dict size $by_branch] clock branches,\
    $branch_changes branch changes, $latches lockup latches"

# The constraints are read again for the paths through the lockup latches.
read_sdc $::env(BICM_SDC)
