A detailed route of the unchanged routed partition (route_noop_1)
================================================================

The routed A0 partition of rebuild_2 (``6_final.odb``) was read in a new
OpenROAD session, its fillers taken out, and ``global_route
-start_incremental`` and ``-end_incremental`` run with no change between them.
``detailed_route -droute_end_iter 1`` at four threads then routed nothing new
and reported:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 198.

Every one of the 198 markers names a clock net:

.. code-block:: text

   Metal Spacing on M2   122        clock and supply wires   187
   Metal Spacing on M1    76        clock and data wires       9
                                    clock wires alone          2

The same database has no router marker in the session that routed it, and
its sign-off run passes the routing and DRC checks. A new session therefore
reads markers on the clock wires, mostly against the supply rails, which no
change has caused. The first-round B0 route of the same partition ended with
685 markers that the passes 5 to 10 did not reduce (374 of them on clock and
supply wires), and the next round's route, in another new session, cleared
all of them (172, 111, 109, 0).

This is one of the two marker classes that stopped a route of the touched
nets alone at the top (top_b0_3: 794 markers that no pass reduced). The
top's B0 route now reroutes the data nets that a marker names once, widens
to the cells around a marker only for markers that name no clock net, and
stops when only markers on clock wires are left.

Not run: the same test on the routed top, which would also show whether
DRT-1231 (a pin without an access point, top_route_12) appears without any
change.
