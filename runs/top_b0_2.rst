Top B0 on the release_1 database (top_b0_2)
===========================================

``make top-b0`` inside release_1 (commit 1e0316d), on the top's A0 final
database and the partition's B0 views. The log was lost with the machine; the
lines below were read from it in the session that ran it.

First round (variant ``b0_first``):

.. code-block:: text

   b0 a0: 41319 instances, cap 1239 added or resized
   b0 a0: setup -1.1 ps at slow, hold -1.1 ps at fast, 595 pins over 100 ps
   repair_design: 796 buffers in 499 nets, 42 resized
   repair_timing -hold: 21 hold buffers
   repair_timing -setup: 1 buffer, 42 resized
   b0 placed: setup +0.6 ps at slow, hold +3.0 ps at fast, 0 pins over the slew limit
   b0 changes: 824 added, 56 resized, 17 moved, 1443 nets to reroute (1 attempt)
   b0 routed: setup -42.7 ps at slow, hold -1.1 ps at fast (2 endpoints), 19 pins over the slew limit (-18.7 ps)

Rounds on the extracted routing (variant ``b0``): round 1 added 17 and resized
13 cells and rerouted 57 nets (906 of 1,239 in all), after which no pin was
over the slew limit and two hold endpoints stayed under 0 at the fast corner.
Round 2 stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8191/Y' net 'net8189'

The round report printed the setup slack of the first path group rather than
the worst one (103.4 ps), so the setup after round 1 is not known.

The loss between the placed and the routed figures was not analysed on this
database, which was lost with the machine. One explanation, that the repairs
replace the extracted parasitics of unchanged nets by estimates, was tested
and rejected (eco_estimate_1). The first round now prints its worst paths and
the detours of its rerouted nets, so that the next run shows the cause.
