Partition routing, second run
=============================

``make partition-route FLOW_CORES=8`` at commit 51bb39e, on the clock-tree
database of partition_cts_1 (RTL of commit 2caaba3).

Global route
------------

The first run's detailed route put 80% of the wire on M2 and M3 and ended its
first pass with 17,065 markers, most of them end-of-line and spacing on M2.
Layer adjustments of 0.55 on M2, 0.40 on M3 and 0.20 on M4 to M6, set before
global routing only (``flow/scripts/partition_grt.tcl``), moved wire up:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              170788         76453           44.76%             0 /  0 /  0
   M3              319973        107929           33.73%             0 /  0 /  0
   M4              332737         52355           15.73%             0 /  0 /  0
   M5              315287         20483            6.50%             0 /  0 /  0
   M6              240203          5162            2.15%             0 /  0 /  0
   Total          1378988        262382           19.03%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 129 hold buffers.
   worst slack max 7.39
   tns max 0.00

Detailed route
--------------

The markers fell only slowly, each pass taking 23 to 40 minutes:

.. code-block:: text

   pass        0       1      2      3      4      5
   markers  15529   4490   3673   2153   1592   1434

The report written after the fifth pass located them. Of the 1,434 markers,
1,390 touch a clock net, 979 are rectangle-only shapes on M4 and M5, and 1,200
lie in one 20 um square (x 30 to 50 um, y 90 to 110 um). 1,102 name the root
nets of the 64 gated entry trees of the PUCCH buffer
(``clknet_*_u_correlator.u_pucch_buffer.entry_clk[*]``):

.. code-block:: text

   ('Rect Only', 'M5') 534   ('Rect Only', 'M4') 294   ('Rect Only', 'M2') 112
   ('Metal Spacing', 'M4') 110   ('Metal Spacing', 'M5') 49

``post_cts.tcl`` had given double width and spacing to every clock net that
drives only buffers, which took in the root of each small gated tree. Those
wide wires crowded the PUCCH buffer's corner on the rectangle-only layers.
The run was stopped in its seventh pass. The rule now goes only to the nets
that the clk port reaches through buffers alone (commit 02e6b5b, run
partition_route_3).
