# Global-route layer adjustments of the top, set before global routing only,
# so that placement keeps the platform's 0.25 on every layer. They follow the
# partition's (see partition_grt.tcl): more of M2 and M3 is kept for the cells'
# pins, and the long wires between the partitions, the memories and the ports
# go up to M4 to M7.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
