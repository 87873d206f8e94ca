# Timing of a saved stage at the slow corner, and its DEF

set stage $::env(STAGE)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $platform/setRC.tcl
write_def $results/$stage.def
if {![string match 3_* $stage]} {
    exit
}

estimate_parasitics -placement
puts "wns [format %.3f [sta::worst_slack -max]] ns"
puts "tns [format %.3f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
