The top rebuilt with the routed-repair and report-stage fixes (rebuild_4)
==========================================================================

rebuild_4 took rebuild_3's build folder (fresh clone of 15ec9fe, empty build
folder, runs/routed_repair_touched_1.rst) and its checkout to ec89a72, which
changes the top's routed repair (``-skip_buffer_removal``, touched-net route)
and the top's global placement (report output stage). The partition's stage
inputs are unchanged by those commits, so make kept its A0 and B0 databases;
the top was built again from synthesis by
``make -j1 top-gds top-b0 FLOW_CORES=8``.

The run ended when its machine was shut down, with the top's A0 sign-off
still running and the top's B0 sign-off not started. Its build folder did
not survive. The figures below are those that the run printed before it
ended; the A0 sign-off's remaining checks (drc, levels, record), the B0
sign-off, the scan shift simulations and the own checks did not run on its
databases. Its top A0 renders byte-equal to release_4's, whose picture is runs/release_4_top.png.

Partition
---------

Both partition sign-offs were run again with ``--record`` on rebuild_3's
databases at 11932f0: ``sme_partition`` SIGNOFF PASS and ``sme_partition_b0``
SIGNOFF PASS, each with figures equal to the rows that rebuild_3 had
recorded (no change to the partition rows of the sign-off table).

Top
---

.. code-block:: text

   placement: report output stage, 13 of 215 cone cells moved to (495.1, 42.2) um
              (out_valid and skid_valid among them)
   placement timing (ideal clocks): worst +0.29 ps; rpt_tready paths +23.4 ps
   global-route repair: ends at -42.6 ps, five endpoints, all u_part0/scan_in[*]
   routed repair: before setup -6.71 ps, hold -3.00 ps
                  touched-net route: 81 nets, clean at its first step
                  after setup +2.37 ps, hold +1.89 ps
   B0 first round: 890 added, 72 resized, 25 moved; 1,585 nets rerouted,
                   clean at the first step
                   endpoints outside the changed nets' fan-out moved by up to
                   +10.5 ps of setup and +7.4 ps of hold
   B0 extracted round: 203 nets rerouted, clean; setup +2.4 ps, hold +6.0 ps
                   at FF, no slew violator
   B0 total: 1,044 of 1,212 cells (937 added, 107 resized, 26 moved)

The setup and hold figures are the flow's, with the flow's parasitics, not
the sign-off tool's. The routed repair on the touched nets alone (81 of
about 41,700 nets) routed clean at its first step, as it had in the trial on
rebuild_3 (t2, 101 nets).

The rpt_tready paths, which had missed by 15.2 ps after routing in
rebuild_3, had 23.4 ps to spare at placement. The scan inputs of partition
0 took their place as the global-route repair's worst endpoints: the
scan_in[7:0] ports lie at the south centre of the die and partition 0 at
its far north-west, and the routed repair left them met. Placing those
ports nearer partition 0 was not tried.

Sign-off of the top A0
----------------------

``signoff run signoff/sme.toml --record`` on the A0 top had passed every
check that had finished (slack, electrical, lvs, gatesim, ir, routing and
the function checks among them) when the machine stopped; drc, levels and
record were still running. No SIGNOFF verdict was reached, and no row of the
sign-off table comes from this run.

Repeat comparison (partial)
---------------------------

A second run (r1) on a fresh clone of ec89a72 with an empty build folder ran
``nice make -j1 top-gds top-b0 FLOW_CORES=8`` beside rebuild_4, and had
reached the top's detailed route when both stopped. ``scripts/compare_builds.py``
on the two build folders then read:

.. code-block:: text

   partition, A0 stages   SAME, except 1_synth.sdc
   top, 1_2_yosys.v to 4_cts.odb   SAME

The partition's ``1_synth.sdc`` files held the same lines, with two
``set_timing_derate`` lines of the fakeregfile_128x64 macro in another order
(the SDC writer's order); every later SDC was equal. The comparison was not
carried to the routed databases, the GDS or the B0 databases.
