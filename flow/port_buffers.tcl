# Input port buffers
# Timing repair can take a port's buffer into a tree of its own and hang
# registers straight on the port, as it did with core_rst_n after the tree
# in run r24. Each input port that reaches logic other than a buffer, a delay
# cell or an antenna diode gets a buffer of its own again, ahead of every
# load, and the port nets are then kept from the repairs of placement and
# the tree (flow/global_route.tcl frees them for the antenna repair). Clock
# inputs are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set block [ord::get_db_block]
set rebuffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        # One library cell a corner; any of them tells the function
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [string match *antenna* [$master getName]])} {
            continue
        }
        lappend bare [$iterm getName]
    }
    if {[llength $bare] == 0} {
        continue
    }
    puts "Port [$bterm getName] reaches [llength $bare] pins with no buffer, [lindex $bare 0] first"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name port_buffer -net_name port_net
    incr rebuffered
}
puts "Input ports buffered again: $rebuffered"

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports && $net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
