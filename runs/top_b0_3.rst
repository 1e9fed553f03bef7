Top B0 first round on the top of top_route_12 (top_b0_3)
========================================================

``top-b0-first`` of the make run release_2 (commit 83b83b5's ECO scripts), on
the top's A0 final database of top_route_12 (55 router markers, see that
record) and the partition's B0 views of partition_b0_5. The make run was
stopped after this stage had begun, and the stage ran to its end on its own.
Read from its log:

.. code-block:: text

   b0 a0: 41322 instances, cap 1239 added or resized
   b0 a0: setup -3.0 ps at slow, hold -1.0 ps at fast (1 endpoint), 537 pins over 100 ps
   repair_design: 836 buffers in 524 nets, 39 resized
   repair_timing -hold: 26 endpoints, 20 hold buffers; b0 hold leftovers: 0
   repair_timing -setup: 10 endpoints, 1 buffer, 46 resized
   b0 changes: 863 added, 54 resized, 16 moved, 1491 nets to reroute
   b0 placed: setup +0.1 ps at slow, hold +3.1 ps at fast, 0 pins over the slew limit
   b0 route: 1503 nets rerouted in 4 attempts (three stops on DRT-1231)
   markers by the last passes: 797 794 794 794 794 794 794 794
   b0 routed: setup -51.0 ps at slow, hold -0.9 ps at fast (1 endpoint), 5 pins over the slew limit (-23.7 ps)

Worst setup path after routing (new path reports of the round): from
``u_tap_path.u_record_format.read_slot[0]`` through its select tree of
20 buffers to ``pop_signal[1]``. Ten of the 20 are this round's slew buffers
(``load_slew*`` and ``wire*``, BUFx3 to BUFx16f, 28 to 48 ps each at SS),
placed in series on a tree that placement had built. The placed estimate of
the same tree read the path within the margin; the extracted routing adds
about 2.5 ps a stage. The detour report lists the tree's nets among the
longest over their pins' half perimeter (``net10109``, 49 loads: 37.7 um
routed against 13.9 um), which for nets of many loads is expected of a
Steiner tree and is not a fault of the router.

Worst hold path after routing: ``u_tap_path.u_tracker.ctx_rd_addr[6]`` to
the context memory's ``addr_in[6]`` at FF, -0.9 ps behind a hold buffer of
the A0 flow; placed, the same endpoint read above the 3 ps margin.

Not run: the rounds on the extracted routing, the final report, the GDS and
the B0 sign-off of the top. The 794 markers rule out a sign-off of this
database.

Causes to act on, not yet acted on:

- the slew repair is not timing-driven, and on the top's select trees it
  puts buffers in series on near-critical paths: the setup repair that
  follows it meets the placed estimate only;
- the router on this machine stops on pins without access points when run
  again on the routed top, and leaves markers that its passes do not
  reduce (top_route_12); the first round's four attempts ended that way.
