# Equivalence reference of the RTL for eqcheck

# Words: the reference file, the findings file, the include folder, the
# output ports to leave out (a list, maybe empty), then the RTL files
lassign $argv reference findings include removed
set sources [lrange $argv 4 end]

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

read_rtl -top bicm -include $include $sources
foreach port $removed {
    remove_ports $port
}
write_reference -findings $findings $reference
