Top B0, first round stopped by the router (top_b0_1)
====================================================

``make top-b0 FLOW_CORES=8`` on the final database of top_route_11 and the
B0 views of partition_b0_4 (commit 9125a1f). The first round stopped with an
error, so no B0 database of the top was written. Read from its log in the
session that ran it:

.. code-block:: text

   b0 a0: 41325 instances, cap 1239 added or resized
   b0 a0: 521 pins over the slew limit (100 ps)
   repair_design: 798 buffers inserted in 503 nets, 42 cells resized
   repair_timing -hold: 20 hold buffers
   setup then -51.5 ps at SS, at u_tap_path.u_record_format.pop_signal[1]/D
   repair_timing -setup: [ERROR GRT-0703] while removing a buffer (no routing
   segment at the pin)

The error came from the setup repair's buffer removal on a net that had
global routing only in part. The setup repair of both top rounds now skips
buffer removal (commit a1fc697). The round had already used 860 of its 1,239
changes on slew and hold before the setup repair began, and its setup loss of
51.5 ps after the slew buffers was not analysed: the database was lost with
the machine.
