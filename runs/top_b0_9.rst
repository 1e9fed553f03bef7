The top's B0 with the partitions' view derate (top_b0_9)
========================================================

top_b0_9 ran the top's B0 stages of commit 9595be0 (the rounds time the
partitions' delay arcs with an early derate of 0.83, runs/partition_view_hold.rst)
on release_4's A0 top and B0 partition, in release_4's build folder. The four
B0 stage commands that ``make -n top-b0-first top-b0-extracted top-b0`` prints
were run as they stand, at ``FLOW_CORES=8`` as in the release, under ``nice``
beside another build. They were run without ``make``, because the stage stamps
of the partition in that folder no longer matched (a run started from another
checkout had replaced them), and ``make`` would have rebuilt the partition
first. Every input of the four stages is the same file as in release_4 except
the three changed round scripts. 32 minutes.

Then ``signoff run signoff/sme_b0.toml --only parasitics,slack,electrical,frozen,goals``
into its own folder (the other checks were left out; goals fails there only
because the run measured no bench or area figures), and flat timing of both
B0 netlists (``check-flat_timing-b0`` on that folder's netlist and parasitics
with the partition B0 sign-off of release_4).

Rounds
------

.. code-block:: text

   first round:  893 added, 72 resized, 25 moved; 1,591 nets rerouted, clean after step 0
                 (release_4: 890 added, 72 resized, 25 moved; 1,585 nets)
                 hold repair found 15 endpoints
   round 1:      49 added, 40 resized; 209 nets rerouted, clean after step 0
                 hold repair found 41 endpoints, 42 hold buffers
   end:          942 added, 108 resized, 26 moved: 1,050 of the cap of 1,212
                 (release_4: 1,044, two rounds)
   round 1 routed (the rounds' own timing, views with the derate):
                 setup +1.9 ps at SS, hold +12.4 ps at SS and +6.0 ps at FF, no pin over the slew limit

Sign-off (partial) and flat timing
----------------------------------

.. code-block:: text

   PASS frozen, electrical, parasitics, slack (45 of 45 items)
   figures: setup_slack_ns=0.001863 hold_slack_ns=0.006018 eco_cells=1050

   flat func  SS  setup +1.9 ps   hold +12.4 ps   slew 99.6 ps of 100
   flat func  FF                  hold  +3.7 ps   slew 84.5 ps
   flat shift SS  setup +511.8    hold  +9.0 ps
   flat shift FF                  hold  +3.7 ps
   CHECK flat_timing PASS in all four sessions

release_4 read -1.2 ps of flat hold at FF on ``u_smp1_ready.ready_q``. In
a flat session of this database (the flat check's setup, with
``report_checks -to`` each register) the four sample-ready registers read
+10.7 ps (``u_smp1``), +12.3 ps (``u_smp0``), +15.5 ps (``u_smp2``) and
+29.7 ps (``u_smp3``), ``u_smp1`` behind a new hold buffer (``hold20641``)
ahead of its AND gate. The worst flat hold at FF, +3.7 ps, equals release_4's
figure for the partitions' scan inputs (+3.71 ps); the check names no
endpoint when it passes. Setup moved from +2.4 ps to +1.9 ps.

Not run on this database: drc, lvs, routing, antenna, power, ir, gate
simulation, levels, record and the other checks of the full sign-off; those
are left to the release run from an empty build folder.
