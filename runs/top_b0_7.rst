Top B0 on the top of top_route_15, rounds repaired to 6 ps of hold and 8 ps of setup (top_b0_7)
================================================================================================

``make top-b0 FLOW_CORES=8`` at commit 21efa34 in the build folder of
top_b0_6: the first round was kept (its inputs unchanged) and the rounds on the
extracted routing ran with the top's new margins. From the ECO's log:

.. code-block:: text

   b0 extracted: setup -7.4 ps at slow, hold -1.1 ps at fast, 13 pins over the slew limit, 916 of 1239
   b0 round 1 placed: setup 8.7 ps at slow, hold 6.0 ps at fast, 0 pins over the slew limit
   b0 round 1 routed: setup -0.9 ps at slow, hold 5.1 ps at fast, 1 pin over the slew limit (-0.6 ps)
   b0 round 1 routed: 935 added, 63 resized, 18 moved, 0 removed against a0, 998 of 1239
   b0 round 2 placed: setup 10.1 ps at slow, hold 6.0 ps at fast
   b0 round 2 routed: setup 9.0 ps, hold 4.6 ps at slow; setup 171.0 ps, hold 4.5 ps at fast
   b0 round 2 routed: 0 pins over the slew limit, worst slack 1.3 ps
   b0 round 2 routed: 965 added, 64 resized, 18 moved, 0 removed against a0, 1029 of 1239
   b0 extracted: 2 rounds, 0 pins over the slew limit

With the wider margins the routed hold stayed positive in both rounds (moves
of 0.9 and 1.5 ps at FF from the placed estimate) and the loop ended after two
rounds. The own hold-buffer check on the B0 final database:

.. code-block:: text

   hold buffer area 434.7 um2 in 5922 cells
   hold buffer share 7.62%, limit 10%
   CHECK hold_buffer_share PASS

The sign-off of this database is top_b0_signoff_3.
