# Pins on the edge that faces each interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

# Ports of a bus in bit order, the buses in the order given
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lmap port [get_ports $pattern] {get_full_name $port}]
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# One row of pins along an edge, from a start point in steps along it
proc place_row {names layer edge start step die} {
    lassign $die die_width die_height
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set die_size [list $die_width $die_height]

# Pins on the east and west edges use Metal3, on the north and south Metal4.
# A step of ten tracks leaves room to reach each pin.
set side_step 4.2
set end_step 4.8

# Encoder stream at mid-height on the west edge
set encoder [ports_of {enc_tvalid enc_tready enc_tlast enc_tuser[*] enc_tdata[*]}]
set start [expr {$die_height / 2 - $side_step * ([llength $encoder] - 1) / 2}]
place_row $encoder Metal3 west $start $side_step $die_size

# Cell streams on the east edge, each at the middle of its engine stripe
set south_row $::env(BICM_SOUTH_ROW)
set stripe [expr {($core_height - $south_row) / 4}]
for {set engine 0} {$engine < 4} {incr engine} {
    set cells [ports_of [lmap field {tvalid tready tlast tuser[*] tdata[*]} {format cell%d_%s $engine $field}]]
    set middle [expr {$core_y + $south_row + ($engine + 0.5) * $stripe}]
    place_row $cells Metal3 east [expr {$middle - $side_step * ([llength $cells] - 1) / 2}] $side_step $die_size
}

# Clocks, test and ring at the west end of the south edge, with core_clk
# first so that it enters at the southwest corner
set south [ports_of {core_clk core_rst_n scan_clk test_mode scan_en ring_clk ring_rst_n
    ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
place_row $south Metal4 south 20.0 $end_step $die_size

# Scan chains on the north edge, the input and output of chain i together
# in the i-th of 32 equal strips
set strip [expr {$die_width / 32}]
for {set chain 0} {$chain < 32} {incr chain} {
    set middle [expr {($chain + 0.5) * $strip}]
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] Metal4 north [expr {$middle - $end_step / 2}] $end_step $die_size
}

# Every port must have a pin by now
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 920 "ports without a pin: [lrange $unplaced 0 9]"
}
