Top ECO on the routed database, trials
======================================

A repair of the routed top was tried in three ways with one script: the
case on ``test_mode`` lifted for net repair with a slew margin of 35%, a
buffer beside each output port that a partition drives, the reset ports'
hold exceptions removed, hold repaired at both corners with a 10 ps margin,
only new and resized cells legalized (the others locked), and the nets whose
pins changed or moved rerouted. The script is not part of the flow, because
no trial gave a routed database.

.. code-block:: text

   trial  session                         router input              after pass 0
   1      new session on 5_route.odb      guides of every net       742,235 markers, then
                                                                    checkConnectivity break and a crash
   2      new session on 5_route.odb      guides only on the        774,400 markers, then
                                          3,242 rerouted nets       checkConnectivity break and a crash
   3      routing session of top_route_1  all nets, after the       10,761 markers (the first
          (a post-route hook)             first route (3 markers)   route's pass 0: 9,801)

Trials 1 and 2 ran at two and six threads on the database of top_route_1,
with 1,556 and 1,849 new or resized cells. In both the router started afresh
and routed over the existing wires, so nets broke (``_00016_`` and
``hwdata[5]`` among them) and it stopped. Trial 3 repeated the top's
detailed route (3 markers after 64 passes) and then ran the same repair in
that session: 808 slew buffers, 48 resized cells, 1,176 hold buffers, 3,473
nets to reroute. The router again took every net and ended its first pass
with 10,761 markers, as many as a first route, so the repair cost a whole
detailed route; the trial was stopped after that pass. It also used the
partition views that lacked wire parasitics, so its hold repair mended
tap-stream paths that were not short.

In this router a repair after detailed routing costs a whole detailed route.
The next pass therefore makes these repairs before detailed routing, after
global routing on the corrected views, and keeps a repair on the routed
database for the few cells that sign-off still finds.
