# Extra hold margin behind the engines' input FIFO and held descriptor

# The input FIFO, the held descriptor and its beat count hang on the root
# by the mux and feed the write side and buffer behind each engine gate, so
# launch and capture share only the port buffer and the mux. On those paths
# the sign-off's fast corner, with 11% less RC than the routed repair's
# extraction, read 0.07 to 0.09 ns less hold than the repair, against
# about 0.03 ns elsewhere (run r43). Every register they reach gets a hold
# uncertainty of BICM_HOLD_UNCERTAINTY in the repair's session only, in
# place of the constraints' 0.05 ns, so the repair leaves that much more
# slack there.
set launch [get_cells -quiet [lmap name $::env(BICM_HOLD_LAUNCH) {format {g_eng*.u_eng.%s*} $name}]]
if {![llength $launch]} {
    utl::error FLW 985 "no register matches BICM_HOLD_LAUNCH ($::env(BICM_HOLD_LAUNCH))"
}
set outputs [get_pins -of_objects $launch -filter "direction == output"]
set captures {}
foreach end [get_fanout -from $outputs -endpoints_only] {
    set inst [$end instance]
    if {$inst ne "NULL"} { lappend captures [get_full_name $inst] }
}
set ::clock_pins [get_pins -of_objects [get_cells [lsort -unique $captures]] -filter "is_register_clock"]
set_clock_uncertainty -hold $::env(BICM_HOLD_UNCERTAINTY) $::clock_pins
puts [format "hold margins: %d registers behind %d held registers at %.3f ns of hold uncertainty" \
    [llength $::clock_pins] [llength $launch] $::env(BICM_HOLD_UNCERTAINTY)]

proc restore_hold_margins {} {
    unset_clock_uncertainty -hold $::clock_pins
}
