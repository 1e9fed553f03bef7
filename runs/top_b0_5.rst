Top B0 on the top of top_route_14 (top_b0_5)
============================================

``make top-b0 FLOW_CORES=8`` at commit ecf0285, on the A0 final database of
top_route_14 (SIGNOFF PASS, top_signoff_10) and the partition's B0 views of
partition_b0_5. Every detailed route of the rounds takes out the wires of all
data nets and routes them again from their guides; the 1,205 clock nets keep
theirs. The extracted rounds repair hold and setup to 3 ps.

.. code-block:: text

   b0 a0: 41324 instances, cap 1239 added or resized
   b0 a0: setup +8.8 ps at SS; hold -0.2 ps at SS, -1.5 ps at FF (1 endpoint each); 543 pins over 100 ps
   repair_design: 826 buffers in 518 nets, 41 resized; 28 hold buffers; setup repair 10 endpoints
   b0 changes: 860 added, 56 resized, 18 moved, 1500 nets to reroute
   b0 placed: setup -5.8 ps, hold +3.1 ps at FF, 1 pin over the slew limit (-18.7 ps)
   b0 route: the wires of 39909 data nets taken out; markers by pass 12539 1202 786 20 2 2 0
   b0 routed: setup -20.5 ps, hold +2.0 ps at FF, 32 pins over the slew limit (-26.5 ps)
   b0 round 1: 38 added, 24 resized, 109 nets; routed: setup -0.3 ps, hold +2.9 ps at FF, 3 pins over (-7.5 ps), 970 of 1239
   b0 round 2: 8 added, 3 resized, 24 nets; routed: setup +8.0 ps, hold +2.7 ps at FF, 1 pin over (-7.5 ps), 980 of 1239
   b0 round 3: 5 added, 0 resized, 10 nets; routed: setup +9.7 ps, hold +3.3 ps at FF, 1 pin over (-7.4 ps), 985 of 1239
   b0 extracted: 3 rounds, 1 pins over the slew limit

The pin left over the limit is ``clkbuf_far21127/A`` at 107.4 ps (SS): the
input of the buffer that the A0 routed repair put beside a register more than
60 um from its clock leaf (``part_rst_n[0]``), on a clock net, which the B0
rules forbid the ECO to change. Its slew is the A0 wire's. It is a fault of
the A0 routed clock step, which puts that buffer beside the register and
leaves the long wire in front of it; a buffer half-way would meet 100 ps, and
needs an A0 rebuild.

Counts against A0 (cap 1,239, 3% of 41,324): 911 added, 74 resized, 19 moved.
Hold-buffer share after the ECO: 7.56% against 10% (own check on the B0 final
database). Nets rerouted: every data net in each of the four routes (about
41,400), where the aim is the touched nets alone (row b0_data_reroute).
