# routing layers and global-route derating of the partition, read by its global route and its repair stage
# the partition routes on M2 to M6, the clock from M4 up
# the lower layers are derated more, since their pins and the detailed router's end-of-line rules use up
# tracks that the global router does not see: with a flat 0.25 the detailed router's first iteration left
# 17,948 markers, nearly all on M2 to M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
