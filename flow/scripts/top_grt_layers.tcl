# M5 to M7 carry the buses through the north channel's mouth and over the partitions, where no cell
# pins are reached, so global route keeps less of them in reserve than of M2 to M4. At 0.25 on every
# layer the mouth overflowed by 30 to 133 tracks on the vertical layers in each trial of release 1.2,
# while the router still found free tracks on every edge.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 $::env(TOP_UPPER_ADJUSTMENT)
