Release run at 7b0ec2a (release_4)
==================================

``make -j2 -k release FLOW_CORES=8 THREADS=8`` ran on a fresh clone of
7b0ec2a with an empty build folder, without ``--record``, so each sign-off
run was judged against the committed ``runs/signoff.csv`` (the partition's
rows from rebuild_3, the top's from release_3). A second build (top_repeat_3)
ran beside it from another empty build folder. The sign-off runs ended at
00:04, 4 h 25 min after the start.

.. code-block:: text

   SIGNOFF PASS sme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sme_partition_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sme_b0: 31 passed; not applicable: antenna, rebuilt, faults

All four configurations pass, the record check among them, so the figures
lie within 2% of the recorded rows (a slack within 2% of the period).

=================== =============== ============================ ========== ====== =========
level               setup / hold    ECO cells                    data slew  IR     power
=================== =============== ============================ ========== ====== =========
sme_partition A0    +64.8 / +7.2 ps                              138.5 ps   0.30%  25.9 mW
sme_partition B0    +54.4 / +2.4 ps 717 (673 added, 44 resized,  94.3 ps    0.30%  26.0 mW
                                    16 moved)
sme A0              +2.4 / +6.1 ps                               133.2 ps   0.90%  122.2 mW
sme B0              +2.4 / +6.0 ps  1,044 (937 added, 107        99.6 ps    0.91%  122.8 mW
                                    resized, 26 moved)
=================== =============== ============================ ========== ====== =========

The top's routed repair rerouted 81 nets, clean at the first step, and the
top's B0 rerouted 1,585 nets in its first round and 203 in its extracted
round, each clean at its first step. These and every flow figure of the top
equal rebuild_4's, whose build ran on another machine.

Own checks
----------

.. code-block:: text

   8 chains, 6506 flops shifted, 6506 scan flops in the netlist        (partition)
   9 chains, 32425 flops shifted, 32425 scan flops in the netlist      (top)
   slvt share 13.7% / 7.9%, hold buffer share 5.03% / 6.82% (A0), 4.97% / 6.76% (B0)
   b0 work list 109 of 1271 (partition), 180 of 1212 (top)
   u_part0/clk 253.8 ps, u_part1/clk 253.4 ps, u_part2/clk 256.4 ps, u_part3/clk 256.5 ps
   insertion delay largest 519.5 ps at u_part3/clk and 263.0 ps inside, limit 595 ps
   flat (A0) func: setup +2.4, hold +11.9 (SS) / +2.1 ps (FF); shift hold +11.9 / +2.1 ps
   CHECK flat_timing PASS
   flat (B0) func: setup +2.4, hold +12.4 (SS) / -1.2 ps (FF); shift hold +8.5 / -1.2 ps
   CHECK flat_timing FAIL
   every self-test: failed as it should
   leakage range check, RTL and the synthesized and final netlists of both
   levels: 26 of 26 runs as expected each, CHECK leak_check_sim PASS (5 of 5)

The partition clock pins' arrivals are the trunk's insertion delay on the
routed A0 top with the sign-off tool's extracted SS parasitics.

The B0 miss
-----------

Flat timing of the two B0 netlists with their parasitics misses hold at FF
by 1.2 ps on one endpoint, in both modes:

.. code-block:: text

   u_part1/u_input.smp_tready$_DFF_P_/CLK   250.7   (partition leaf)
   .../QN  SDFHx1                           280.9
   u_part1/_56984_ INVx1                    287.8
   u_part1/output383 BUFx2                  299.7
   _45393_ AND3x1                           311.6
   u_smp1_ready.ready_q$_DFF_PN0_/D         311.7   data arrival
   capture clock 299.7, uncertainty 10.0, pessimism -4.1, hold 7.4   312.9 required
   slack -1.2 ps

The partition's ready register launches from a partition leaf at 250.7 ps,
and the top's ready register beside the port captures at 299.7 ps, on the
register tree that is balanced to the mean arrival of the top's registers.
The 49 ps between them leaves the path 8.8 ps of hold at FF before the B0
uncertainty of 10 ps. The level run of ``sme_b0`` reads the partition
through its FF timing view and finds more than its worst of +6.0 ps there,
so the B0 rounds, which time the top the same way, did not repair it.
Partition 0 passes by 0.3 ps on the same path. Flat timing decides, so the
B0 top is not closed. The A0 top, with 5 ps of uncertainty, passes flat
hold at FF by 2.1 ps.

The next step is a B0 hold margin on the four ``u_smpN_ready.ready_q``
endpoints that covers the difference between the partition's FF view and
flat timing, so that the B0 rounds add a delay cell ahead of each. It was
not run.

Hand-off and mutant proofs
--------------------------

Because ``signoff`` failed on the flat timing check, make ran neither the
hand-off sets nor the mutant proofs that the ``release`` target runs after
it (make exit status 2 at 00:38, 4 h 59 min after the start). ``make
handoff`` was then run in the same build folder on the same databases
(release_4_handoff, 13 min, exit 0) and wrote the four sets, A0 and B0 of
both levels, each with GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
and the SDC of both modes. The mutant proofs were run on their own at
b2e0608, which holds the corrected macro cuts (mutant_proofs_5, every run
with its expected result).
