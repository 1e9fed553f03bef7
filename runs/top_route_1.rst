Top routing, first run
======================

``make top-grt`` and ``make top-route`` with ``FLOW_CORES=6`` at commit
c6b2cd4, on the database of top_cts_7 (placement top_place_6,
partition views of the partition's global-route database with its tree and
placement parasitics). Signals route on M2 to M7 with the layer adjustments
of ``flow/scripts/top_grt.tcl`` (0.55 on M2, 0.40 on M3, 0.20 above).

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              894226        115427           12.91%             0 /  0 /  0
   M3             1492735         98815            6.62%             0 /  0 /  0
   M4             1560891        143589            9.20%             0 /  0 /  0
   M5             1478045         18252            1.23%             0 /  0 /  0
   M6             1151354         51856            4.50%             0 /  0 /  0
   M7             1204092            75            0.01%             0 /  0 /  0
   Total          7781343        428014            5.50%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:23:03
   [INFO RSZ-0032] Inserted 202 hold buffers.
   worst slack max -7.38
   tns max -7.38

The router ran all 30 of its extra iterations before the overflow was gone,
which took 23 of its 34 minutes; the local overflow that it resolved was not
reported at this verbosity. Over the partitions only M7 is free, and almost
nothing uses it.

Detailed route
--------------

.. code-block:: text

   pass       0      1     2    3   4 ... 44   45 ... 63
   markers 9801   1132   602   28   6 ...  6    3 ...  3
   Elapsed time: 1:08:48 on six threads
   Total wire length = 247583 um

Three markers remain after the 64 passes, all rectangle-only shapes on M5 on
one net of the trunk (``clknet_trunk10689``, below partition 2's clock pin),
where a double-width wire meets a via. The router cannot mend a wide wire on
a rectangle-only layer at a via; the trunk rule (double width and spacing)
is kept as the specification asks, and the markers are left for the sign-off
DRC to judge. A rule of double spacing alone would avoid them.
