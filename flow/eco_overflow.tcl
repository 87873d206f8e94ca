# Global-route overflow of the ECO database
# The ECO routes only its changed nets, which reports no overflow, so the
# whole design is routed globally again here, in a session that saves
# nothing, with the settings of the flow's global route.

read_db $::env(ECO_DB)
source [file join [file dirname [info script]] global_route.tcl]

# The global router leaves nets with wires alone, so the wires go first
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion -verbose
