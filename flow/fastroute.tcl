# Routing layers and the share of each kept free for the router
# Clock trunks, the nets that reach no register, keep to the two upper
# layers for their low resistance.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# Metal2 holds most of the cells' pin access, so it is kept freest. The
# cells' pins are on Metal1 and the SRAMs' on Metal2, so Metal3 needs room
# only for the router's vias and short jogs: a reserve of half its tracks
# made it carry most of the overflow at the channel mouths. At 0.35 the
# wires that pass from engine 0's channel and the south band into the gap
# still overflowed by one or two tracks on Metal3 at the gap's foot, and
# 0.30 took the same placement from 14 tracks to 5 (run r43).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
# No cell or SRAM has a signal pin on Metal4 or Metal5, so they keep only
# 0.1 for the router's jogs. At 0.15 the wires that turn past the SRAMs'
# corners overflowed by a track.
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
