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
    lappend flops [list $x $y $inst [dict exists $ring_flops $inst]]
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

# Strips of equal flop count
# The flops are cut into 32 strips from west to east. Each chain starts at
# its scan_in pin on the north edge, runs south through the west half of its
# strip and comes back north through the east half to its scan_out pin.
# A second stage counts twice, for the first stage that joins it, so that
# the chains that hold synchronizers come out no longer than the rest.
set flops [lsort -integer -index 0 $flops]
set total [expr {[llength $flops] + [dict size $first_stages]}]
set bounds {0}
set count 0
set index 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set goal [expr {$chain * $total / $chain_count}]
    while {$count < $goal} {
        incr count [expr {[dict exists $second_stages [lindex $flops $index 2]] ? 2 : 1}]
        incr index
    }
    lappend bounds $index
}
lappend bounds [llength $flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [lindex $bounds $chain]
    set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]
    set order [concat $south $north]

    # Ring flops of a chain go together where the first of them falls, so
    # that the chain changes clock tree at most twice.
    set ring_at -1
    set core_order {}
    set ring_order {}
    foreach flop $order {
        if {[lindex $flop 3]} {
            if {$ring_at < 0} { set ring_at [llength $core_order] }
            lappend ring_order $flop
        } else {
            lappend core_order $flop
        }
    }
    if {$ring_at >= 0} {
        set order [linsert $core_order $ring_at {*}$ring_order]
    }

    set chain_flops {}
    foreach flop $order {
        set inst [lindex $flop 2]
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
puts "Scan: $total flops in $chain_count chains of $shortest to $longest, $latches lockup latches"

# The constraints are read again for the paths through the lockup latches.
read_sdc $::env(BICM_SDC)
