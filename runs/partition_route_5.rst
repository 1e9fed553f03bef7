Partition routing, fifth run
============================

The global-route database of partition_grt_3, with a detailed-route hook
(``flow/scripts/partition_route.tcl``) that sets the trunk rule's width on M2
to M4 back to the default and keeps its double spacing, and the router capped
at ten passes. The run was made with the flow's command at six threads in a
separate work area beside partition_route_4, and its routed database was taken
into the flow (fill and copy stages rerun there) at commit 37d22de, which puts
the hook on the stage's command line.

.. code-block:: text

   pass                 0      1      2     3     4     5    6    7    8   9
   partition_route_4 11253   1794   1477   335   194   138  110   88   58  58   (55 after pass 10)
   partition_route_5 10426   1239    986    86    35    34   18   18   18  18

   Viol/Layer          M5
   Rect Only           18

   srcs: net:clk (3), net:clknet_1_1__leaf_clk (9), net:clknet_3_6_0_clk_regs (6)
   Total wire length = 149583 um     detailed route 6,859 s at 6 threads

The markers below M5 are gone. Eighteen remain on M5, six points in groups of
three: one at the clk port on the south edge, whose pin is drawn at the
default width, and five where a double-width M5 trunk wire meets a joint on
the same layer. They stay as a listed miss of the routing check.
