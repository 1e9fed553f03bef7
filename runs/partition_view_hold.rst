Why the top's B0 rounds missed the flat hold of the sample-ready registers (partition_view_hold)
================================================================================================

release_4's flat timing of the B0 netlists read -1.2 ps of hold at FF on
``u_smp1_ready.ready_q`` (and +0.3 ps on ``u_smp0_ready.ready_q``), where the
top's sign-off run with the partitions as blocks read its worst hold at
+6.0 ps. This record compares the two readings of the same path on
release_4's databases (build folder of release_4, commit 7b0ec2a), with
OpenSTA at FF in function mode, the top's constraints and the B0
constraints, and says what changed in the flow.

What was run
------------

- Flat: both final B0 netlists, the top's FF SPEF and the partition's FF SPEF
  once for each copy, as the flat timing check reads them;
  ``report_checks -path_delay min -to`` each of the four ready registers, and
  the earliest arrival at the driver of every partition output.
- Through the view: the top's final B0 netlist with the partition's fast B0
  view (``sme_partition_fast.lib``), the top's FF SPEF, the same constraints;
  the same reports, and the earliest arrival at every partition output pin.
- The partition alone: its final B0 database with the view's own
  constraints and extraction (as the view-writing session has them), with
  ``write_timing_model`` run again to compare its table.

The path
--------

.. code-block:: text

   flat     u_part1/clk about 147 ps -> leaf 250.7 -> smp_tready QN 280.9 -> INV -> output383 299.7
            -> _45393_ AND3x1 311.6 -> ready_q/D 311.7; required 312.9 (10.0 uncertainty, -4.1 CRPR,
            7.4 hold)                                                   slack -1.2 ps
   view     u_part1/clk 147.1 -> smp_tready 318.3 (view arc 171.1 ps = 180.1 x 0.95 early derate)
            -> _45393_ 329.6 -> ready_q/D; required 312.9              slack +16.7 ps

The capture side is the same in both (299.7 ps at the register's clock pin).
The launch side differs by 18.6 ps: the view's clock-to-output arc for
``smp_tready`` is 180 ps at its smallest load, where the partition alone, on
the same extraction and libraries, launches it in 158.9 ps at the earliest
and 166.9 ps at the latest.

Cause
-----

OpenSTA's ``write_timing_model`` (the view writer of the flow) keeps the
latest arrival at each output port and builds the clock-to-output table from
it, with no earliest value; the top then applies its early derate to that
late figure. The table came out 13 ps above even the partition's own latest
arrival at that output (180 against 166.9 ps); that part of the difference
was not traced further.
Over all 220 output pins of the four partitions, the top's earliest arrival
through the fast view was 17.4 to 24.3 ps later than flat timing's; the
factor that brings the view's arc down to the flat arrival (in place of the
constraints' early derate of 0.95) was 0.840 to 0.867. The views are written
one corner a session and without the driving cell, so neither of the kit's
known view traps applies.

The level runs of the top (the flow's B0 rounds, and the sign-off tool's
runs of ``sme`` and ``sme_b0``) read the same views, so each is optimistic
for hold on paths that a partition launches by that much. Most such paths
have tens of picoseconds to spare; the sample-ready registers, one gate
behind a partition output, do not. The A0 top's flat hold passed at
+2.1 ps (release_4) with the B0 limit's smaller hold uncertainty of A0.

Change
------

The top's B0 rounds (``eco/top_b0_common.tcl``) time the four partition
instances' delay arcs with an early derate of 0.83, under the smallest
factor found, so that no output is timed later than flat timing launches it.
It is a repair margin of the rounds alone: the constraints that sign-off,
flat timing and the hand-off read are unchanged, and the rounds' written
constraints leave the four instance lines out (a count other than four stops
the run; seen to stop on a derate that did not match).

On release_4's B0 top, timing through the view with the derate read:

.. code-block:: text

   plain:   worst hold +6.0 ps, 0 endpoints under 0, 0 under 6 ps
   derated: worst hold -4.9 ps, 2 endpoints under 0, 4 under 6 ps
     u_smp1_ready.ready_q/D                  -4.9
     u_smp0_ready.ready_q/D                  -3.8
     u_tap_path.u_retime1.out_tvalid/D       +1.5
     u_tap_path.u_retime1.out_tlast/D        +4.0

so the rounds' hold repair (margin 6 ps) now reaches the two registers that
flat timing failed or nearly failed, and two retiming registers besides.
Reading the constraints again leaves the instance derate in place.

Not changed: the A0 top's flow reads the same views without the derate, and
the views of the hand-off sets carry the same late clock-to-output figures.
Both stay listed (pending row partition_view_hold).
