Top routed repair with the far-register clock buffer (top_route_10)
===================================================================

``make top-gds FLOW_CORES=8`` at commit 9aaae04: only the routed-repair stage
and the final stages ran again on the detailed routing of top_route_9. Against
top_route_9, the stage buffers a register more than 60 um from its clock leaf
and repairs slew a second time after the hold buffers are legalized.

.. code-block:: text

   macro pin opens: 1 nets miss a pin, of 1546 macro pins checked
   routed repair: 1 missed macro pins buffered
   routed clock: part_rst_n\[0\]$_DFF_P_/CLK more than 60 um from its leaf, buffered beside it
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO RSZ-0034] Found 2 slew violations.
   routed repair: 35 cells added, 0 resized, 67 nets rerouted
   macro pin opens: 0 nets miss a pin, of 1546 macro pins checked
   routed repair: after
   worst slack max 6.25
   worst slack min 3.65

The second slew repair found the two pins of the net from
``u_noise_floor.floor_valid_q`` to the hold buffer ``hold18984``, 21 um away,
and changed nothing: the scan flop that drives it is dont_use, so it cannot be
resized. Both pins stay at up to 162.4 ps (top_signoff_6). Commit 642d027 then
buffers such a net beside its driver; on this database with estimated
parasitics that leaves no pin over the limit, but it has not been run through
routing.
