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

# Core grid
# The TopMetal1 straps stand 75.6 um apart, where the chip's TopMetal2
# straps will cross them. Metal5 runs along the rows like Metal1, so a Metal5
# stripe over the cells would sit on a rail and cut its vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4 over their whole height, so
# Metal5 stripes across each SRAM reach every pin and join the straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 18.9
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
