Top rebuilt for the four sign-off misses (top_route_8)
=====================================================

``make top-gds FLOW_CORES=8`` at commit aecb20a on the partition views of
partition_route_6, which make kept (the partition's routed-repair stage ran
again for its changed script and wrote the same database). Four changes
against top_route_7, one for each miss of top_signoff_3:

.. list-table::
   :header-rows: 1

   * - Miss in top_signoff_3
     - Cause
     - Change
   * - rtl: 14 noise-log registers
     - Yosys merged the leakage unit's pattern register into the read of
       its constant table
     - the top synthesizes with ``-nordff``
   * - slack: scan_out[3], -71.2 ps in func mode
     - chain 3 ended on a flop about 150 um from its pin
     - each chain ends on the free flop of its clock nearest its output
   * - clocks: u_smp0_ready 59.2 ps before the mean at SS
     - the port groups' delay chains are set on M5 wire estimates, and the
       long branch to the ready registers routes faster
     - the chains are set again on the extracted routing before the routed
       hold repair
   * - goals: die 136,655 um2
     - west and east margins of 10.368 um
     - margins of 8.64 um, die 518.327 x 261.9 um (135,750 um2)

Synthesis and placement
-----------------------

The netlist has 30,573 cells and keeps ``u_leakage.pattern[2:0]``; no
register named ``estimate_log_denominator`` is left. The stitch now ends
every chain within 40 um of its scan output:

.. code-block:: text

   [INFO FLW-0918] scan_stitch: chain 3 of 783 flops ends on u_tap_path.u_tracker.list_entry\[10\]$_DFF_P_, 35.8 um from its output
   [INFO FLW-0918] scan_stitch: chain 8 of 84 flops ends on u_ahb_slave.hrdata\[7\]$_SDFFE_PP0P_, 39.1 um from its output
   place repair: 9 output ports more than 30 um from their drivers buffered at the pin
   PLACE CHECK PASS: constraints, endpoints, placement, macros and supplies

Clock tree and global routing
-----------------------------

.. code-block:: text

   clock: trunk 267.3 ps, partition registers 172.4 ps after it, top registers 443.3 ps after 6 delay buffers
   clock: balanced registers        6251 pins  min  441.5  mean  477.1  max  555.0 ps
   clock: port registers              72 pins  min  449.8  mean  475.1  max  493.6 ps
   [INFO RSZ-0032] Inserted 2122 hold buffers.
   worst slack max 0.63   worst slack min 7.53
   Total          9784542        543093            5.55%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1351 hold buffers.
    final |       7 |      74 |       23 |      1 |    13 |    +0.0% |    0.569 |    -9377.7 |        0.0 |      0 | ...
    final |       0 |    1351 |            0 |    +0.2% |  16.001 |   0.000 | ...

The tree step needed 2,122 hold buffers where top_route_7 needed 4,049, and
global routing 1,351 against 1,762. Global routing has no overflow.

Detailed routing and routed repair
----------------------------------

The router ended with 0 violations. On the extracted routing, setup was
-15.1 ps before the repair. The port groups were then moved where they stood
more than 25 ps off the mean:

.. code-block:: text

   routed clock: mean register arrival 439.6 ps at slow, 269.6 ps at fast
   routed clock: 24 port registers on clkbuf_port13849 from 33.1 to 23.2 ps off the mean, -1 delay buffers
   routed clock: 1 port registers on clkbuf_port13855 from 28.1 to 11.8 ps off the mean, +1 delay buffers
   routed clock: 1 port registers on clkbuf_port13861 from 29.9 to 20.2 ps off the mean, -1 delay buffers
   routed repair: 5 cells added, 0 resized, 16 nets rerouted
   routed repair: after
   worst slack max 2.31
   worst slack min 7.55

A first trial of the routed repair moved every group to the mean itself and
left the report registers' input paths from ``rpt_tready`` at -6.08 ps. It
was stopped before the final stage, and the repair now leaves groups within
25 ps alone and repairs setup ahead of hold. The final database has a design
area of 66,390 um2 (50% utilization).
