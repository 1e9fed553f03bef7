Partition routing, third run (stopped)
=====================================

``make partition-route FLOW_CORES=8`` at commit 02e6b5b: the clock tree again
(partition_cts_2), with the trunk rule of double width and spacing now only on
the 30 nets that the clk port reaches through buffers alone (117 before), then
global and detailed routing.

.. code-block:: text

   partition clock tree: double width and spacing on 30 trunk nets
   worst slack max 35.05     worst slack min 9.16     (after the tree, placement parasitics)
   [INFO RSZ-0032] Inserted 2313 hold buffers.
   global route: 0 overflow, M2 44.6%, M3 33.5%, M4 15.7%, M5 6.1%, M6 1.6%
   [INFO RSZ-0032] Inserted 111 hold buffers.     worst slack max 7.73   tns max 0.00

Markers after each detailed-route pass, against the second run:

.. code-block:: text

   pass                 0      1      2     3     4     5    6    7    8   9  10  11  12
   partition_route_2 15529   4490   3673  2153  1592  1434
   partition_route_3 11253   1794   1477   335   194   138  110   88   58  58  55  53  53

After the tenth pass the 55 markers left all lie on clock nets, 33 of them on
trunk nets with the double-width rule (``clknet_*_*_*_clk_regs``) and 15 on
leaf nets beside them: the same rectangle-only shapes on wide wires at vias
that the top keeps (top_route_1). The passes then took under two minutes
each, until the fourteenth grew to 30 GB and over ten minutes; the run was
stopped there, 60% through that pass with 43 markers, because the router's
passes go on to 64 and could not end in the session. This database therefore
has no final stage, GDS or views yet. A cap on the router's passes and a
repair of the last markers on the routed database are the next step.
