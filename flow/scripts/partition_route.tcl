# Partition detailed-route hook (PRE_DETAIL_ROUTE_TCL): the trunk rule keeps
# its double spacing on every layer, and its double width only from M5 up,
# where the trunk runs.
#
# The router joins a pin with a wire of the default width. Where that joint
# lies on a layer on which the trunk rule doubles the width, the wire steps
# from 48 to 24 nm in one straight run, and the step breaks the layer's
# rectangle-only rule. In partition_route_3 every marker left after the ninth
# pass was such a step, in threes, on trunk nets: 37 on M4, 15 on M5 and 3 on
# M2. Below M5 the trunk nets are only short joints to the clock buffers' pins,
# where a double width buys no resistance worth having.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if { $trunk_rule eq "NULL" } {
  error "partition_route.tcl: the clock_trunk rule is missing"
}
set narrowed {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  if { [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 4 } {
    continue
  }
  set layer_rule [$trunk_rule getLayerRule $layer]
  if { $layer_rule eq "NULL" } {
    continue
  }
  $layer_rule setWidth [$layer getWidth]
  lappend narrowed [$layer getName]
}
if { [llength $narrowed] != 3 } {
  error "partition_route.tcl: expected the trunk rule on M2 to M4, found it on {$narrowed}"
}
puts "partition_route.tcl: trunk rule at the default width on $narrowed, double spacing kept"
