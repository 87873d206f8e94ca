# Power grid on Metal1, Metal5 and TopMetal1, with the block's supply pins on
# TopMetal1 and nothing on TopMetal2

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram$} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram$} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram$} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap phase
# A strap's via stacks down to the Metal1 rails take a third of the vertical
# tracks of their gcell column (12 of 18), and the wires from each channel
# turn north past the frame SRAMs' lower corners. The straps therefore
# stand as far as they can from the frame SRAMs' side edges: of the offsets
# on the site grid, the one whose nearest strap outside any such edge is
# farthest from it. VDD and VSS straps alternate at half the pitch.
proc strap_offset {pitch} {
    set block [ord::get_db_block]
    set core_x [[$block getCoreArea] xMin]
    set step [expr {$pitch / 2}]
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *u_ram_* [$inst getName]]} continue
        lappend edges [list west [ord::dbu_to_microns [[$inst getBBox] xMin]]]
        lappend edges [list east [ord::dbu_to_microns [[$inst getBBox] xMax]]]
    }
    set best {}
    for {set offset 0.0} {$offset < $step} {set offset [expr {$offset + 0.48}]} {
        set first [expr {[ord::dbu_to_microns $core_x] + $offset}]
        set nearest $step
        foreach edge $edges {
            lassign $edge side x
            set phase [expr {fmod($x - $first, $step)}]
            set distance [expr {$side eq "west" ? $phase : $step - $phase}]
            set nearest [expr {min($nearest, $distance)}]
        }
        if {$best eq {} || $nearest > [lindex $best 1]} { set best [list $offset $nearest] }
    }
    puts [format "Straps: offset %.2f um, %.1f um from the nearest frame SRAM edge" {*}$best]
    return [format %.2f [lindex $best 0]]
}

# Core grid
# The TopMetal1 straps stand 75.6 um apart, where the chip's TopMetal2
# straps will cross them. Metal5 runs along the rows like Metal1, so a Metal5
# stripe over the cells would sit on a rail and cut its vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset [strap_offset 75.6]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4 over their whole height, so
# Metal5 stripes across each SRAM reach every pin and join the straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 18.9
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
