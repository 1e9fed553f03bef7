The top's routed repair after rebuild_3 (routed_repair_touched_1)
=================================================================

rebuild_3 (``make -j2 -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
15ec9fe, empty build folder) did not finish: it stopped in the top's routed
repair, and nothing after it ran.

.. code-block:: text

   routed repair: before
   worst slack max -15.21
   worst slack min -3.41
   ...
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.912 | ... | u_part0/scan_in[4]
      10* |       4 |       5 |        0 |      0 |     0 |    -0.0% |  -45.353 | ... | u_part0/scan_in[4]
      12* |       2 |       2 |        0 |      0 |     0 |    -0.0% |  -35.104 | ... | u_part0/scan_in[4]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: routed_repair.tcl, 118 GRT-0703

Two faults show here.

Buffer removal
--------------

The setup repair removed six buffers in its first twelve iterations, and the
incremental global route then stopped on a net whose global route no longer
reached a pin. A removed buffer joins its input and output nets, and the
joined net keeps two routes that meet at a pin position that is gone. The
top's routed setup repair now runs with ``-skip_buffer_removal``. In a trial
on the same routed database (t1, eight threads) the repair then ran to its
end: 39 cells resized, one buffer added, and the -73.3 ps that the slew repair
had left on the scan_in[4] wire (four buffers on its estimated wire) was
repaired.

The report output stage
-----------------------

The routed top already missed setup by 15.2 ps, on the paths from rpt_tready
to the 64 output registers of the report unit, and the global-route repair
had left the same paths at -27.0 ps (rebuild_2, placed in another order, had
+1.4 ps there). The path crossed the top twice:

.. code-block:: text

   rpt_tready (in)              port at (518.1, 60.2) um, east edge
   input350   BUFx12f           (516.1, 64.3)
   rebuffer13241 BUFx12f        (432.8, 61.6)
   _41458_    NAND2x2           (373.6, 59.4)
   _41459_    AO32x2            (373.2, 58.9)
   place8426  BUFx16f           (374.2, 58.3)    41.1 fF, 146.0 ps at the far load
   _41464_    INVx11            (492.9, 50.2)
   ...        OA211, AOI211     (494 to 497, 28 to 55)
   u_report.rpt_tdata[18]       D, -15.2 ps at SS

rpt_tready reaches only the output stage: out_valid, skid_valid and the
enables of the output registers, 243 cells in its fan-out cone, of which 66
are registers. Global placement left most of them beside the report buffer's
pins and drew 11 gates 60 to 135 um west, toward the buffer's state registers
(stored, read_pending, admitted) that also feed them. Moving those gates back
alone (11932f0) left the path running on to skid_valid, which placement had
also put west of the stage, through six wire buffers:

.. code-block:: text

   rpt_tready (in)          479.1
   _42004_/Y AND3x1         564.6
   _42005_/Y AOI211x1       623.2   133.3 ps slew into the first wire buffer
   wire11093 ... wire11080  825.8   six buffers
   u_report.skid_valid/D    slack +7.3 ps at placement, ideal clocks

The top's placement now moves every cell of the cone, registers included,
that lies more than 40 um from the median place of the cone's registers to
that place, before the scan stitch orders the chains by place and before
legalization (``top_report_stage.tcl``, ec89a72). The state registers' paths
to the stage start and end on registers and have the whole cycle.

Touched-net route
-----------------

The routed repair's route now takes the nets that the repair changed first
and reads the router's markers, as the B0 rounds do, with the route of the
whole top as its fallback. On rebuild_3's routed database, with both changes
above (t2, six threads):

.. code-block:: text

   routed repair: 50 cells added, 11 resized, 101 nets rerouted
   routed repair markers step 0: 0, 0 over a cell that was added, resized or moved
   routed repair: touched-net route clean after step 0, 101 nets routed (101 touched)
   routed repair: after
   worst slack max -29.28
   worst slack min 4.25

=============================== ==================== =====================
                                release 1.0 method   touched nets (t2)
=============================== ==================== =====================
nets rerouted                   41,676 (release_3)   101
markers after the route         0                    0 at step 0
whole repair stage              about 40 min, eight  22 min 18 s, six
                                threads              threads (detailed
                                                     route 15.6 min)
=============================== ==================== =====================

The setup figure of t2 is that of the old placement, with the report stage
still spread; the trial shows the route, not the timing. Neither trial's
database was taken further. The placement change is judged by the next build
of the top (rebuild_4).
