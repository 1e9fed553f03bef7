# Global-route layer adjustments of the partition, set before global routing
# only, so that placement keeps the platform's 0.25 on every layer.
#
# The first detailed route of the global route made with 0.25 on M2 to M6
# (run partition_route_1) put 80% of the wire on M2 and M3 and only 5% on M5
# and M6, and ended its first pass with 17,065 markers, most of them
# end-of-line and spacing on M2, where the cells' pins are reached. Reserving
# more of M2 and M3 for pin access moves the longer wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.20
