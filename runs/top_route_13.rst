Top routed repair with the whole top routed again (top_route_13)
================================================================

``make top-gds FLOW_CORES=8`` at commit 878eab3 on the global route of
top_route_12 (unchanged stages kept). The routed repair made the same repairs
as in top_route_12 and then took out the wires of every net but the supplies
before its detailed route:

.. code-block:: text

   routed repair: 35 cells added, 1 resized, 69 nets rerouted
   routed repair: the wires of all 41683 signal and clock nets taken out, to be routed again from their guides
   markers by pass: 11979 1392 965 43 6 6 0   (detailed route 11 min 48 s at eight threads)
   routed repair: 0 markers after the route
   macro pin opens: 0 nets miss a pin, of 1546 macro pins checked
   routed repair: after: setup +1.86 ps, hold +4.71 ps (the flow's extraction, both corners)

Setup came out 5.6 ps below the 7.47 ps of top_route_12, whose incremental
route kept the main route's wires. The final report and the GDS followed.
The sign-off of this database is top_signoff_9.
