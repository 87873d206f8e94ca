# Scan flops in place of the plain ones, before the power grid

# The kit's scan flops have two pins more than the plain ones, so the master
# can't be swapped in place. Each flop is built again under its own name with
# the same nets, and its scan enable goes to scan_en. Scan data inputs stay
# open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 930 "the netlist has no scan_en net"
}

set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__plain"
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dll)} $master] && ![string match sg13g2_sdfrbpq_* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    utl::error FLW 931 "registers without a scan twin: [lrange $left 0 9]"
}
puts "Scan: $swapped flops replaced by their scan twins"

# Exceptions that named the plain flops went with them, so the constraints
# are read again for the new ones.
read_sdc $::env(BICM_SDC)
