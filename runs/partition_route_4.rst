Partition routing, fourth run
=============================

``make partition-route FLOW_CORES=8`` at commit e2749f5: the global-route
database of partition_grt_3, with the detailed router capped at ten passes.
The run is the same as partition_route_3 up to that pass, marker for marker,
and ended in 88 minutes.

.. code-block:: text

   pass                 0      1      2     3     4     5    6    7    8   9  10
   partition_route_4 11253   1794   1477   335   194   138  110   88   58  58  55

   Viol/Layer          M2     M4     M5
   Metal Spacing        0      1      0
   Rect Only            3     36     15

Every rectangle-only marker comes in a group of three around one point on a
clock net, eighteen points on thirteen nets. The marker geometry on the top's
trunk net (top_route_1) shows the cause: a double-width wire runs straight
into a pin joint, which the router draws at the default width, and the step
from 48 to 24 nm in one straight run breaks the layer's rectangle-only rule.
Below M5 the trunk nets are only such joints to the clock buffers' pins.

The next run (partition_route_5) keeps the double width from M5 up, where the
trunk runs, and the double spacing on every layer. This database was finished
(final stage and GDS) to try the stages after routing, and then replaced by
that run's.
