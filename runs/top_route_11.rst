Top routed repair with the driver-side slew buffer and the reset inputs' hold (top_route_11)
============================================================================================

``make top-gds FLOW_CORES=8`` at commit 9125a1f: only the routed-repair stage
and the final stages ran again on the detailed routing of top_route_9 (the
partition's stages and the top's stages up to detailed routing kept their
stamps). Against top_route_10 the stage has two changes:

- a net still over the slew limit after the second repair_design gets a
  ``BUFx4f_ASAP7_75t_R`` beside its driver (commit 642d027), for the net from
  the scan flop ``u_noise_floor.floor_valid_q`` to a hold buffer 21 um away,
  which top_signoff_6 read at 162.4 ps;
- the hold repair asks 15 ps more hold of ``rst_n`` and ``fabric_rst_n``
  (commit 9125a1f), for the 7.0 ps shift-mode miss at the core reset
  synchronizer that flat timing read in top_checks_4.

.. code-block:: text

   macro pin opens: 1 nets miss a pin, of 1546 macro pins checked
   routed repair: before
   worst slack max 1.55
   worst slack min -3.75
   routed repair: 1 missed macro pins buffered
   routed clock: reset inputs' hold asked 15 ps tighter
   u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  292.43  291.59   -0.84 (VIOLATED)
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO RSZ-0034] Found 2 slew violations.
   routed repair: _00416_ buffered beside its driver u_tap_path.u_noise_floor.floor_valid_q$_SDFFE_PP0P_
   routed repair: 38 cells added, 0 resized, 73 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   macro pin opens: 0 nets miss a pin, of 1546 macro pins checked
   routed repair: after
   worst slack max 6.25
   worst slack min 3.65

The stage added 38 cells (35 in top_route_10): the driver-side buffer, one
more hold buffer, and the delay on the reset inputs. The detailed router
ended with no violation and no macro pin open.

The figures above were read from the stage's log in the session that ran it.
That session's machine was then replaced, so the database, the log and the
layout picture of this run are gone; ``top_route_10.png`` stays the last
committed picture until the release run writes the next one.
