# Revision 3 as a metal-only ECO on the routed release 1.4 database
#
# The new logic is wired from the spare cells of the base. No cell is added,
# removed, moved or resized: a spare's ties are taken off its inputs, its
# pins are joined to the nets below, and only the nets whose pins changed
# are routed again.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner slow
source [file join [file dirname [info script]] read_corner.tcl]
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(BICM_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] fastroute.tcl]

proc um {value} { return [ord::dbu_to_microns $value] }

# The change
# Each gate is {name cell {pin signal ...}}. A signal is PIN:REGISTER, the
# net on that pin of a base register, or the name of another gate, whose
# output net is eco_NAME. The names follow the RTL of revision 3, and the
# new register's output net takes the RTL register's name, which the spare
# flop itself cannot.
#
#   engine_wait = !sending && rx_valid && rx_first && ENGINE_ENABLE == 0
#   status_clear = ERROR_STATUS write (state ISSUE, write, ring_reg,
#                  address 1) && ring_wdata_q[3]
#   error_status[3] <= engine_wait | (error_status[3] & !status_clear)
#   acc_rdata[3] also takes error_status[3] in state RESULT at address 1
#   acc_rdata[0] also takes 1 in state RESULT at address 3 (ID 0x42490003)
#
# The read terms are ORed into the base's next state of acc_rdata, which is
# 0 in both cases. They also hold ring_table low, as the RTL's read does:
# ring_reg and ring_table are never both set, but that rests on the address
# decode, and without the term an equivalence proof from any start state
# would have to find that invariant.
set logic {
    {head_pair_n     nand2_1   {A Q:u_enc_rx.rx_valid B Q:u_enc_rx.rx_first}}
    {head_waiting    nor2_1    {A head_pair_n B Q:u_dispatch.sending}}
    {head_waiting_n  inv_1     {A head_waiting}}
    {enables_low     nor2_1    {A Q:u_tables.engine_enable[0] B Q:u_tables.engine_enable[1]}}
    {enables_high    nor2_1    {A Q:u_tables.engine_enable[2] B Q:u_tables.engine_enable[3]}}
    {any_enabled     nand2_1   {A enables_low B enables_high}}
    {engine_wait     nor2_1    {A any_enabled B head_waiting_n}}

    {state3_n        inv_1     {A Q:u_tables.ring_state[3]}}
    {state_upper_n   nand2_1   {A state3_n B Q:u_tables.ring_state[2]}}
    {reg_odd_n       nand2_1   {A Q:u_tables.ring_reg B Q:u_tables.ring_addr_q[0]}}
    {reg_odd         nor2_1    {A state_upper_n B reg_odd_n}}
    {reg_odd_n2      inv_1     {A reg_odd}}
    {state_lower_low nor2_1    {A Q:u_tables.ring_state[1] B Q:u_tables.ring_state[0]}}
    {issue_write_n   nand2_1   {A state_lower_low B Q:u_tables.ring_write_q}}
    {status_write    nor2_1    {A reg_odd_n2 B issue_write_n}}
    {wdata3_n        inv_1     {A Q:u_tables.ring_wdata_q[3]}}
    {clear_data      nor2_1    {A Q:u_tables.ring_addr_q[1] B wdata3_n}}
    {status_clear_n  nand2_1   {A status_write B clear_data}}

    {wait_next_n     a21oi_1   {A1 wait_bit A2 status_clear_n B1 engine_wait}}
    {wait_next       inv_1     {A wait_next_n}}
    {wait_bit        dfrbpq_1  {D wait_next RESET_B RESET_B:u_tables.error_status[0]}}

    {table_n         inv_1     {A Q:u_tables.ring_table}}
    {read_select_n   nand2_1   {A reg_odd B table_n}}
    {state_lower_n   nand2_1   {A Q:u_tables.ring_state[1] B Q:u_tables.ring_state[0]}}
    {result_odd      nor2_1    {A state_lower_n B read_select_n}}
    {wait_bit_n      inv_1     {A wait_bit}}
    {status_read     nor2_1    {A wait_bit_n B Q:u_tables.ring_addr_q[1]}}
    {read3_n         a21oi_1   {A1 result_odd A2 status_read B1 D:u_tables.acc_rdata[3]}}
    {read3           inv_1     {A read3_n}}
    {read0_n         a21oi_1   {A1 result_odd A2 Q:u_tables.ring_addr_q[1] B1 D:u_tables.acc_rdata[0]}}
    {read0           inv_1     {A read0_n}}
}

# Base register pins that move to a gate's output
set rewires {
    {u_tables.acc_rdata[3] D read3}
    {u_tables.acc_rdata[0] D read0}
}

# Nets that only distribute, which do not pull a gate towards their driver
set tree_pins {CLK RESET_B}

# Registers of the base by their RTL names (synthesis adds a $ suffix)
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    dict set registers $name $inst
}

proc base_net {signal} {
    lassign [split $signal :] pin register
    if {![dict exists $::registers $register]} {
        utl::error FLW 940 "spare ECO: no register $register in the base"
    }
    set net [[[dict get $::registers $register] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "spare ECO: $register/$pin has no net"
    }
    return $net
}

proc output_pin {cell} {
    switch -glob $cell {
        dfrbpq_* { return Q }
        buf_* - dlygate* { return X }
        default { return Y }
    }
}

# Free spares
# A spare is free while every signal input but its clock sits on one of its
# group's tie nets and its output drives nothing.
proc tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_g\d+_tie(lo|hi)_\d+_net$} [$net getName]]}
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {[$mterm getName] ne "CLK" && ![tie_net $net]} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(.+)_\d+$} [$inst getName] -> group cell]} continue
    if {[string match tie* $cell]} continue
    incr spare_count
    if {![spare_free $inst]} {
        utl::error FLW 942 "spare ECO: spare [$inst getName] is already in use in the start database"
    }
    dict lappend spares $cell $inst
}
set clock_net [[[$block findInst u_core_clk_mux.u_mux] findITerm X] getNet]

# Net at the head of a clock net's buffers, taken back through the tree
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Where each gate wants to be
# The middle of the base pins it joins (the driver of an input net, the
# register pin an output moves to) and of the gates it joins, as placed so
# far. Distances are Manhattan, in database units.
set gate_cell [dict create]
set gate_pins [dict create]
foreach gate $logic {
    lassign $gate name cell pins
    dict set gate_cell $name $cell
    dict set gate_pins $name $pins
}
set net_names [dict create wait_bit {u_tables.error_status\[3\]}]
set gate_loads [dict create]
foreach gate $logic {
    lassign $gate name cell pins
    foreach {pin signal} $pins {
        if {[dict exists $gate_cell $signal]} {
            dict lappend gate_loads $signal $name
        }
    }
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    utl::error FLW 943 "spare ECO: net [$net getName] has no driver"
}

proc target {name} {
    set points {}
    foreach {pin signal} [dict get $::gate_pins $name] {
        if {[lsearch -exact $::tree_pins $pin] >= 0} continue
        if {[dict exists $::gate_cell $signal]} {
            if {[dict exists $::chosen $signal]} { lappend points [centre [dict get $::chosen $signal]] }
        } else {
            lappend points [driver_point [base_net $signal]]
        }
    }
    if {[dict exists $::gate_loads $name]} {
        foreach load [dict get $::gate_loads $name] {
            if {[dict exists $::chosen $load]} { lappend points [centre [dict get $::chosen $load]] }
        }
    }
    foreach rewire $::rewires {
        lassign $rewire register pin source
        if {$source eq $name} { lappend points [centre [dict get $::registers $register]] }
    }
    if {$points eq {}} {
        utl::error FLW 944 "spare ECO: gate $name joins nothing placed"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc nearest_spare {cell point taken} {
    lassign $point x y
    set best NULL
    set best_distance inf
    if {[dict exists $::spares $cell]} {
        foreach inst [dict get $::spares $cell] {
            if {[dict exists $taken [$inst getName]]} continue
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

# Which spare each gate takes
# The first pass places each gate by what is placed before it in the list,
# the second again with every neighbour placed. A spare farther than
# BICM_ECO_SPARE_REACH from where its gate wants to be is a shortfall, which
# stops the ECO with the figures rather than take a cell too far away.
set reach [ord::microns_to_dbu $::env(BICM_ECO_SPARE_REACH)]
set chosen [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
    set taken [dict create]
    set placed [dict create]
    foreach gate $logic {
        set name [lindex $gate 0]
        set point [target $name]
        lassign [nearest_spare [dict get $gate_cell $name] $point $taken] inst distance
        if {$inst eq "NULL" || $distance > $reach} {
            set nearest [expr {$inst eq "NULL" ? "none left" : [format "nearest free at %.0f um" [um $distance]]}]
            utl::error FLW 945 [format "spare ECO: no free %s within %.0f um of gate %s at (%.0f, %.0f), %s" \
                [dict get $gate_cell $name] [um $reach] $name [um [lindex $point 0]] [um [lindex $point 1]] $nearest]
        }
        dict set taken [$inst getName] 1
        dict set placed $name $inst
        dict set chosen $name $inst
        dict set distances $name $distance
    }
}

# Wiring
set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

set new_nets {}
proc gate_net {name} {
    set net_name eco_$name
    if {[dict exists $::net_names $name]} {
        set net_name [dict get $::net_names $name]
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net_name
    }
    touch $net
    return $net
}

# The spare groups mark their logic cells and tie nets dont_touch, which
# the database also holds against a change of connection, so the mark is
# lifted for the change and put back after it.
set held {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 946 "spare ECO: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held $object
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

global_route -start_incremental

foreach gate $logic {
    lassign $gate name cell pins
    set inst [dict get $chosen $name]
    join_pin $inst [output_pin $cell] [gate_net $name]
    foreach {pin signal} $pins {
        if {[dict exists $gate_cell $signal]} {
            join_pin $inst $pin [gate_net $signal]
        } else {
            join_pin $inst $pin [base_net $signal]
        }
    }
}

foreach rewire $rewires {
    lassign $rewire register pin source
    join_pin [dict get $registers $register] $pin [gate_net $source]
}

# Every input of a used spare must now be driven by logic, and a used flop
# must stay on the core clock at the mux, as the spare groups placed it.
foreach name [dict keys $chosen] {
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
            utl::error FLW 947 "spare ECO: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
    if {[dict get $gate_cell $name] eq "dfrbpq_1" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock_net} {
        utl::error FLW 948 "spare ECO: flop [$inst getName] is not on the core clock"
    }
}

# Fanout of the base nets that the change loads
# A base net over BICM_ECO_MAX_FANOUT loads (the constraints' limit) gets
# the nearest free spare buffer to the change's loads on it. Those loads
# move behind the buffer, then the base loads nearest to it, until the net
# is within the limit.
set max_fanout $::env(BICM_ECO_MAX_FANOUT)
set buffer_taken [dict create]
set fanout_buffers {}
set spare_insts [lmap name [dict keys $chosen] {dict get $chosen $name}]

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend result $iterm }
    }
    return $result
}

foreach net_name [lsort [dict keys $touched_nets]] {
    if {[lsearch -exact $new_nets $net_name] >= 0 || [string match spare_g*_tie* $net_name]} continue
    set net [$block findNet $net_name]
    if {[llength [loads $net]] <= $max_fanout} continue
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach iterm [loads $net] {
        if {[lsearch -exact $spare_insts [$iterm getInst]] < 0} continue
        lappend moved $iterm
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
    lassign [nearest_spare buf_2 $point [dict merge $taken $buffer_taken]] buffer distance
    if {$buffer eq "NULL" || $distance > $reach} {
        utl::error FLW 950 [format "spare ECO: no free buf_2 within %.0f um of (%.0f, %.0f) for the fanout of %s" \
            [um $reach] [um [lindex $point 0]] [um [lindex $point 1]] $net_name]
    }
    dict set buffer_taken [$buffer getName] 1
    set buffered [odb::dbNet_create $block eco_fanout[llength $fanout_buffers]]
    lappend new_nets [$buffered getName]
    join_pin $buffer A $net
    join_pin $buffer X $buffered
    lassign [centre $buffer] buffer_x buffer_y
    set base_loads {}
    foreach iterm [loads $net] {
        if {[$iterm getInst] eq $buffer || [lsearch -exact $moved $iterm] >= 0} continue
        lassign [centre [$iterm getInst]] x y
        lappend base_loads [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $iterm]
    }
    set excess [expr {[llength [loads $net]] - [llength $moved] - $max_fanout}]
    foreach entry [lrange [lsort -integer -index 0 $base_loads] 0 [expr {$excess - 1}]] {
        lappend moved [lindex $entry 1]
    }
    foreach iterm $moved {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        join_pin $inst $pin $buffered
    }
    lappend fanout_buffers [list $net_name [$buffer getName] [llength $moved]]
}

# Repeaters on long nets
# A spare logic gate has the drive of a size-1 cell, so a load farther than
# BICM_ECO_SPAN from its driver is taken over by the nearest free spare
# buffer to the point that far along the way, and so on to the load.
set span [ord::microns_to_dbu $::env(BICM_ECO_SPAN)]
set repeaters {}
foreach name [dict keys $chosen] {
    set driver [dict get $chosen $name]
    set net [gate_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver || ![$iterm isInputSignal]} continue
        set from [centre $driver]
        set to [centre [$iterm getInst]]
        set source_net $net
        while {[expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}] > $span} {
            set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            set fraction [expr {double($span) / $length}]
            set point [list [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                            [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
            lassign [nearest_spare buf_2 $point [dict merge $taken $buffer_taken]] buffer distance
            if {$buffer eq "NULL" || $distance > $reach} {
                utl::error FLW 949 [format "spare ECO: no free buf_2 within %.0f um of (%.0f, %.0f) on net eco_%s" \
                    [um $reach] [um [lindex $point 0]] [um [lindex $point 1]] $name]
            }
            dict set buffer_taken [$buffer getName] 1
            set repeated [odb::dbNet_create $block eco_${name}_repeat[llength $repeaters]]
            lappend new_nets [$repeated getName]
            join_pin $buffer A $source_net
            join_pin $buffer X $repeated
            lappend repeaters [list $name [$buffer getName]]
            set source_net $repeated
            set from [centre $buffer]
        }
        if {$source_net ne $net} {
            $iterm disconnect
            $iterm connect $source_net
        }
    }
}

foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# Nets whose pins changed are routed again, from what is left of their
# wires. New nets keep to Metal2 to Metal4.
set ::eco_new_nets $new_nets
source $::env(ECO_ROUTE_TCL)
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $reports/5_route_drc.rpt
check_antennas -report_file $reports/drt_antennas.log

# What changed, for the run record
set changes [open $reports/eco_changes.txt w]
puts $changes "spares used [expr {[dict size $chosen] + [llength $repeaters] + [llength $fanout_buffers]}] of $spare_count"
foreach gate $logic {
    set name [lindex $gate 0]
    set inst [dict get $chosen $name]
    lassign [centre $inst] x y
    puts $changes [format "gate %-16s %-9s %-26s at (%7.1f, %7.1f), %5.0f um from its target" \
        $name [dict get $gate_cell $name] [$inst getName] [um $x] [um $y] [um [dict get $distances $name]]]
}
foreach repeater $repeaters {
    lassign $repeater name buffer
    puts $changes "repeater on eco_$name: $buffer"
}
foreach fanout $fanout_buffers {
    lassign $fanout net_name buffer count
    puts $changes "fanout buffer on $net_name: $buffer, $count loads behind it"
}
set left [dict create]
dict for {cell insts} $spares {
    foreach inst $insts {
        if {[spare_free $inst]} { dict incr left $cell }
    }
}
puts $changes "spares left by type: $left"
puts $changes "nets with changed pins [dict size $touched_nets]: [lsort [dict keys $touched_nets]]"
close $changes

set used [open $reports/eco_spares.txt w]
foreach name [dict keys $chosen] {
    puts $used [[dict get $chosen $name] getName]
}
foreach entry [concat $repeaters $fanout_buffers] {
    puts $used [lindex $entry 1]
}
close $used

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $results/6_final.v
