# Synthesis at the slow corner, of bicm or of one unit alone

# Words: the output folder, then the top (bicm unless given)
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize [lindex $argv 0]]
set top [expr {[llength $argv] > 1 ? [lindex $argv 1] : "bicm"}]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? min($::env(NUM_CORES), 8) : 8}]

# Libraries
# The standard cells come first, since the first library sets the units.
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

# Cells left to layout
# Delay cells are kept for hold repair and antenna cells for the router.
# The library bars sg13g2_slgcp_1, which every clock gate of the RTL is, so
# it is freed again here.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
unset_dont_use sg13g2_slgcp_1

# Registers as written
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units are kept only to count their cells. Logic is optimised across them,
# and the netlist is written flat with each cell named by its unit.
set_keep_hierarchy -all -across -min_size 20

# Design
# BICM_RTL_DIR names a patched copy of rtl/ for an ECO
set rtl_dir [expr {[info exists ::env(BICM_RTL_DIR)] ? [file normalize $::env(BICM_RTL_DIR)] : "$root/rtl"}]
read_rtl -top $top -include $rtl_dir [glob $rtl_dir/*.v]
if {$top eq "bicm"} {
    read_sdc -read_dir /opt/signoff $root/constraints/func.sdc
} else {
    foreach port [get_ports *clk] {
        create_clock -name [get_full_name $port] -period 8.772 $port
    }
    set_clock_uncertainty -setup 0.26 [all_clocks]
    set_timing_derate -late -cell_delay 1.05
}

synthesize
report_results > $out_dir/$top.results.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_cell_usage > $out_dir/$top.usage.txt
write_netlist -flat -paths $out_dir/$top.v

# Cells by unit
# A unit is the first level of the instance path, and one level more inside
# an engine (g_eng[0].u_eng/u_read).
# Flops (flip-flops and latches) are also counted among the logic cells. The
# layout swaps each plain flop for the scan twin that flow/scan_replace.tcl
# names, so scan_um2 adds the twin's extra area to the unit's area.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_extra {}
dict for {plain twin} $scan_twins {
    set extra [expr {[get_property [get_lib_cells */$twin] area] - [get_property [get_lib_cells */$plain] area]}]
    dict set scan_extra $plain $extra
    puts "scan twin $twin adds [format %.4f $extra] um2 to $plain"
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

set units {}
set macros 0
set keys {logic buffer tie flop area scan}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set name [get_full_name $cell]
    set path [split $name /]
    if {[llength $path] == 1} {
        set unit "(top)"
    } elseif {[string match g_eng* [lindex $path 0]] && [llength $path] > 2} {
        set unit [join [lrange $path 0 1] /]
    } else {
        set unit [lindex $path 0]
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach key $keys { set count($unit,$key) 0 }
    }
    set ref [get_property $cell ref_name]
    set kind [expr {[get_property $cell is_buffer] ? "buffer" : [string match *tie* $ref] ? "tie" : "logic"}]
    incr count($unit,$kind)
    set area [get_property $cell area]
    if {[dict exists $registers $name]} {
        incr count($unit,flop)
        if {[dict exists $scan_extra $ref]} {
            set area [expr {$area + [dict get $scan_extra $ref]}]
        }
    }
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    set count($unit,scan) [expr {$count($unit,scan) + $area}]
}

set table [open $out_dir/cells_by_unit.txt w]
set line "%-28s %9s %9s %7s %9s %12s %12s"
puts $table [format $line unit logic buffers ties flops area_um2 scan_um2]
foreach key $keys { set sum($key) 0 }
foreach unit [lsort $units] {
    foreach key $keys {
        set sum($key) [expr {$sum($key) + $count($unit,$key)}]
    }
    puts $table [format $line $unit $count($unit,logic) $count($unit,buffer) $count($unit,tie) $count($unit,flop) \
        [format %.1f $count($unit,area)] [format %.1f $count($unit,scan)]]
}
puts $table [format $line total $sum(logic) $sum(buffer) $sum(tie) $sum(flop) [format %.1f $sum(area)] [format %.1f $sum(scan)]]
set total [expr {$sum(logic) + $sum(buffer) + $sum(tie)}]
puts $table "macros $macros"
puts $table "cells $total, of which $sum(logic) without buffers and ties, $sum(flop) flops"
close $table
puts "cells $total (logic $sum(logic), buffers $sum(buffer), ties $sum(tie)), flops $sum(flop), macros $macros, standard cell area [format %.0f $sum(area)] um2, [format %.0f $sum(scan)] um2 with scan flops"
