# routing layers and global-route derating of the top, read by its global route and its repair stage
# the top routes on M2 to M7, and over the partitions only on M7, which their abstracts leave open
# M7 keeps its full capacity, since over the partitions it carries only the port wires, each straight down its
# own free track between the straps, and a derated gcell next to a strap could not hold them
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0
