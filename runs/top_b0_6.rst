Top B0 on the top of top_route_15, rounds repaired to 3 ps (top_b0_6)
=====================================================================

``make top-b0 FLOW_CORES=8`` at commit ec3f500 in the build folder of
top_route_15 (the partition's B0 stages kept). The first round and the three
rounds on the extracted routing ran as in top_b0_5; the run was stopped in its
final report once the third round's figures were read. From the ECO's log:

.. code-block:: text

   b0 a0: 41324 instances, cap 1239 added or resized
   b0 a0: setup 8.6 ps at slow; hold -0.7 ps at fast, 2 endpoints under 0; 593 pins over the slew limit
   b0 changes: 857 added, 59 resized, 18 moved, 1500 nets to reroute
   b0 placed: setup -12.7 ps at slow, hold 3.0 ps at fast, 0 pins over the slew limit
   b0 routed: setup -7.4 ps at slow, hold -1.1 ps at fast, 13 pins over the slew limit
   b0 round 1 placed: setup 6.5 ps at slow, hold 3.1 ps at fast
   b0 round 1 routed: setup -5.7 ps at slow, hold -1.3 ps at fast, 4 pins over the slew limit
   b0 round 2 routed: setup -1.4 ps at slow, hold -1.4 ps at fast, 0 pins over the slew limit
   b0 round 3 placed: setup 9.1 ps at slow, hold 3.5 ps at fast
   b0 round 3 routed: setup 5.5 ps at slow, hold -0.4 ps at fast, 1 hold endpoint under 0
   b0 round 3 routed: 911 added, 63 resized, 18 moved, 0 removed against a0, 974 of 1239

The third round's miss is ``u_core_regs.u_context.u_macro/addr_in[6]``, from
``u_tap_path.u_tracker.ctx_rd_addr[6]`` through the A0 hold buffer
``hold14477``: arrival 321.5 ps against 321.9 ps required at FF. The
buffer of the far register's clock, ``clkbuf_far21127``, is no longer among
the slew misses.

Cause: every round routes all data nets again, and the routed slack of
endpoints that the round did not touch moved from the placed estimate by up
to 4.4 ps of hold and 3.6 to 12.2 ps of setup. A repair margin of 3 ps cannot
hold that. The top's rounds now mend hold to 6 ps and setup to 8 ps (commit
21efa34); the run with them is top_b0_7.
