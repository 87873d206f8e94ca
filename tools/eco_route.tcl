# Layers of the ECO's new nets, with laypnr's own command

set_net_routing -layers Metal2-Metal4 $::eco_new_nets
