Top rebuilt with single-cycle scan paths and the routed repairs (top_route_9)
============================================================================

``make top-gds FLOW_CORES=8`` at commit 7602c81 and, for the routed-repair
stage, commit 39ec38a with its 5 ps setup margin. The changes against
top_route_8 answer the three misses of top_signoff_4: the flow now times scan
data paths in one period, as function mode does, and the routed repair
buffers every macro pin that its net's routing misses and repairs data slew
on the extracted wires. The partition's routed-repair stage ran again for its
changed script, found no missed pin and kept its routing, so the partition's
final database and views are those of partition_route_6.

Placement and clock tree
------------------------

.. code-block:: text

   scan_stitch: chain 3 of 783 flops ends on u_tap_path.u_tracker.list_entry\[10\]$_DFF_P_, 37.7 um from its output
   scan_stitch: chain 8 of 84 flops ends on u_ahb_slave.bus_addr\[7\]$_DFFE_PP_, 42.8 um from its output
   PLACE CHECK PASS: constraints, endpoints, placement, macros and supplies
   clock: trunk 245.8 ps, partition registers 172.4 ps after it, top registers 420.9 ps after 4 delay buffers
   clock: balanced registers        6251 pins  min  421.2  mean  453.6  max  501.2 ps
   clock: port registers              72 pins  min  436.6  mean  456.4  max  472.7 ps
   [INFO RSZ-0032] Inserted 2490 hold buffers.
   worst slack max -3.99   worst slack min 6.56   tns max -21.80

With scan data paths in one period, setup after the tree was -53.7 ps before
repair and -4.0 ps after it. Global routing has no overflow and its repair
met setup (+1.35 ps); its hold repair stopped at -3.6 ps on one scan input
(``u_leakage.sum[24]/SI``) after 38 buffers, which the routed repair took up.

.. code-block:: text

   Total          9784506        536107            5.48%             0 /  0 /  0
    final |      14 |      46 |       14 |      2 |     3 |    +0.0% |    1.353 |    -9425.7 |        0.0 |      0 | _52701_/ENA
    final |       0 |      38 |            0 |    +0.3% |  -3.618 |  -3.618 | u_tap_path.u_noise_floor.u_leakage.sum[24]$_DFFE_PP_/SI

Routed repair
-------------

The router ended with 0 violations and again missed one macro pin, which the
repair buffered. Three single-register port groups were more than 25 ps off
the mean and took delay buffers.

.. code-block:: text

   macro pin opens: 1 nets miss a pin, of 1546 macro pins checked
   routed repair: before
   worst slack max 1.55
   worst slack min -3.75
   routed repair: 1 missed macro pins buffered
   routed clock: 1 port registers on clkbuf_port13258 from 50.2 to 20.6 ps off the mean, +2 delay buffers
   routed clock: 1 port registers on clkbuf_port13260 from 44.4 to 18.5 ps off the mean, +2 delay buffers
   routed clock: 1 port registers on clkbuf_port13262 from 34.2 to 18.0 ps off the mean, +1 delay buffers
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   routed repair: 34 cells added, 0 resized, 65 nets rerouted
   macro pin opens: 0 nets miss a pin, of 1546 macro pins checked
   routed repair: after
   worst slack max 6.25
   worst slack min 3.65

The final database has a design area of 66,390 um2 (50% utilization).
