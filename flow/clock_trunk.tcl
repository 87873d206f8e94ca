# Clock trunk of core_clk, laid from the floorplan ahead of the tree builder

set block [ord::get_db_block]

proc box_um {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Where wires can go
# The frame SRAMs block Metal1 to Metal4, so the trunk climbs only in the
# middle gap between the a and b SRAMs. It meets each engine in the channel
# below that engine's SRAM row, and the south band above the table SRAMs
# carries it east from the clock pins.
set frame_rows {}
set table_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^g_eng\\?\[(\d+)\\?\][./]u_eng[./]u_buffer[./]u_ram_([ab])[./]u_sram$} [$inst getName] -> engine side]} {
        dict set frame_rows $engine $side [box_um $inst]
    } else {
        lappend table_boxes [box_um $inst]
    }
}
set gap_x [expr {([lindex [dict get $frame_rows 0 a] 2] + [lindex [dict get $frame_rows 0 b] 0]) / 2}]
set floor [tcl::mathfunc::max {*}[lmap box $table_boxes {lindex $box 3}]]
set channels {}
foreach engine [lsort -integer [dict keys $frame_rows]] {
    dict set channels $engine [expr {($floor + [lindex [dict get $frame_rows $engine a] 1]) / 2}]
    set floor [lindex [dict get $frame_rows $engine a] 3]
}

# Loads of the clock mux
set mux_out [[$block findInst u_core_clk_mux.u_mux] findITerm X]
set root_net [$mux_out getNet]
set engine_gates {}
set ungated {}
foreach term [$root_net getITerms] {
    if {![$term isInputSignal]} continue
    if {[regexp {^g_eng\\?\[(\d+)\\?\][./]u_eng[./]u_clock_gate[./]u_icg$} [[$term getInst] getName] -> engine]} {
        dict set engine_gates $engine $term
    } else {
        lappend ungated $term
    }
}
if {[dict size $engine_gates] != [dict size $channels]} {
    utl::error FLW 970 "found [dict size $engine_gates] engine clock gates on [$root_net getName], where [dict size $channels] are planned"
}

source [file join [file dirname [info script]] clock_procs.tcl]

proc trunk_buffer {name x y input {loads {}}} {
    set net [clock_buffer $name $input [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $loads]
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
    return $net
}

# Trunk path
# From the mux the trunk rises to the south band, runs east in it on Metal5
# and climbs the middle gap on Metal4, with buf_16 stages evenly spaced at
# most BICM_TRUNK_SPACING um apart along the path.
lassign [$mux_out getAvgXY] found mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
set south [dict get $channels 0]
set north [dict get $channels [lindex [lsort -integer [dict keys $channels]] end]]
set path [list [list $mux_x $mux_y] [list $mux_x $south] [list $gap_x $south] [list $gap_x $north]]

proc path_point {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}

set gap_foot [expr {abs($south - $mux_y) + abs($gap_x - $mux_x)}]
set length [expr {$gap_foot + abs($north - $south)}]
set stages [expr {int(ceil($length / $::env(BICM_TRUNK_SPACING)))}]
set net $root_net
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set at [expr {$stage * $length / $stages}]
    lassign [path_point $path $at] x y
    set net [trunk_buffer clock_trunk_$stage $x $y $net]
    lappend trunk [list $net $at]
}

# Engine gates at their taps
# Each gate moves to the gap at its channel and hangs on the last trunk net
# that starts before that point.
dict for {engine term} $engine_gates {
    set tap [expr {$gap_foot + [dict get $channels $engine] - $south}]
    foreach entry $trunk {
        lassign $entry net at
        if {$at <= $tap} { set tap_net $net }
    }
    set gate [$term getInst]
    set keep [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $term disconnect
    $term connect $tap_net
    $gate setDoNotTouch $keep
    $gate setLocation [ord::microns_to_dbu [expr {$gap_x + 10}]] [ord::microns_to_dbu [dict get $channels $engine]]
    $gate setPlacementStatus PLACED
    puts [format "clock trunk: engine %d gate at %.0f um of path on %s" $engine $tap [$tap_net getName]]
}

# Registers without a gate
# They hang on a root of their own beside the mux, spare flops included.
# The builder keeps the trunk and this root, since both are marked
# dont_touch, and builds and balances everything below them. Roots of
# their own at each engine's tap for the registers that feed the engine's
# gated logic put the engines' trees 0.2 ns apart and moved the hold miss
# to the input FIFO (run r43), so the hold of those paths is repaired
# instead (flow/hold_margins.tcl).
trunk_buffer clock_ungated_root [expr {$mux_x + 5}] [expr {$mux_y + 5}] $root_net $ungated
puts [format "clock trunk: %.0f um of path in %d stages, %d registers without a gate" $length $stages [llength $ungated]]

# Inner gates split by region, then moved to the middle of their registers
# A gate behind an engine gate stays where placement put it, often by its
# enable logic, and the builder starts the gate's own tree at the middle of
# its registers, up to 270 um away. The weak sg13g2_slgcp_1 drives that wire
# 0.15 ns slower routed than estimated, so each such gate moves to the middle
# of its loads before the tree is built.
# A few small gates of the read side (take and init, 53 to 74 registers)
# have their registers spread along the whole engine, up to 2,240 um, and
# their trees held the latest register at 3.13 ns (run r43). Such a gate is
# copied, with the same clock and enables, until each copy drives registers
# within BICM_GATE_SPAN um along x, taken in order of x.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set span [ord::microns_to_dbu $::env(BICM_GATE_SPAN)]
set moved 0
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_clock_gate* [$inst getName]]} continue
    set loads {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
    if {![llength $loads]} continue
    set loads [lsort -integer -index 0 $loads]
    set parts [expr {int(ceil(double([lindex $loads end 0] - [lindex $loads 0 0]) / $span))}]
    set parts [expr {max(1, min($parts, [llength $loads] / 8))}]
    set size [expr {int(ceil(double([llength $loads]) / $parts))}]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set part 0} {$part < $parts} {incr part} {
        set members [lmap load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $load 1}]
        set gate $inst
        if {$part > 0} {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_part$part"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$inst getName]_part${part}_gclk"]
            [$gate findITerm GCLK] connect $net
            foreach term $members {
                $term disconnect
                $term connect $net
            }
            incr copies
        }
        set xs {}
        set ys {}
        foreach term $members {
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $gate setPlacementStatus PLACED
        $gate setDoNotTouch $keep
    }
    incr moved
}
puts "clock trunk: $moved inner gates moved to the middle of their registers, $copies copies for spread registers"
