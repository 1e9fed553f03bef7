Own checks on top_route_11, cut off (top_checks_5)
==================================================

``make -k -f scripts/checks/checks.mk checks CHECK_THREADS=4`` on the final
databases of top_route_11 and partition_route_6 (commit 9125a1f). Two checks
had finished when the machine stopped; the others have no result from this
run.

.. code-block:: text

   PASS  flat_timing   func: setup +6.2 ps, hold +3.7 ps (FF)
                       shift: setup +463.9 ps, hold +11.0 ps at SS, +3.7 ps at FF
   PASS  xcheck_sim

Against top_checks_4, shift-mode hold at SS went from -7.0 ps to +11.0 ps at
the core reset synchronizer: the routed repair of top_route_11 asked 15 ps
more hold of ``rst_n`` and ``fabric_rst_n`` and delayed the reset inputs.
The whole set of own checks is repeated in the release run.
