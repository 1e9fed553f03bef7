Release run from an empty build folder (release_1)
==================================================

``make -j2 signoff FLOW_CORES=8 THREADS=8`` at commit 1e0316d, with the build
folder empty. It rebuilt every stage of both levels and stopped at the top's
B0 (top_b0_2). The log and the databases were lost with the machine; the
figures below were read from the log in the session that ran it.

- Partition A0, synthesis to GDS: about 1 h 20 min at eight threads (detailed
  route 39 min). The routed repair left hold at 6 ps or more and kept the
  routing. Setup +67.40 ps and hold +8.18 ps, equal to partition_route_6.
- Partition views, one session a corner: three runs of about 10 min.
- Partition B0: first round about 2 h (three DRT-1231 restarts, each detailed
  route about 40 min), then one round on the extracted routing: 715 of 1,271
  cells, no pin over the slew limit, equal to partition_b0_4.
- ``sme_partition`` and ``sme_partition_b0``: SIGNOFF PASS, every figure within
  the record's 2% of its row in runs/signoff.csv.
- Top A0: the tree's hold repair 2,490 buffers, global route 38 more (setup
  -3.99 ps and hold +6.56 ps after the tree, as top_route_9); detailed route
  47 min; routed repair: one macro pin that the router left open buffered, the
  driver side of net _00416_ buffered, 32 cells added, 1 resized, 63 nets
  rerouted, no DRT violation and no open macro pin; then setup +4.53 ps and hold
  +3.89 ps in the flow's report; final database and GDS.
- ``sme``: the run's own sign-off (without ``--record``) printed PASS for 27
  checks and was stopped by hand, to run again with ``--record`` on the same
  database (top_signoff_8).
- Top B0: stopped (top_b0_2).

Not run: the own checks and the scan shift simulations, which make runs after
the four sign-off runs.
