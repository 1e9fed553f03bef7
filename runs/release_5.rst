Release run at 9595be0, release 1.1 (release_5)
===============================================

``make -j2 -k release FLOW_CORES=8 THREADS=8`` ran on a fresh clone of
9595be0 with an empty build folder, without ``--record``, so each sign-off
run was judged against the committed ``runs/signoff.csv`` (the partition's
rows from rebuild_3, the top's from release_3). 9595be0 differs from
release_4's commit 7b0ec2a in the top's B0 round scripts (the partitions'
view derate, runs/partition_view_hold.rst) and in tests, records and
documents that no stage reads. Start 01:50 UTC; the four sign-off runs had
passed by 06:05.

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
sme B0              +1.9 / +6.0 ps  1,050 (942 added, 108        99.6 ps    0.91%  122.8 mW
                                    resized, 26 moved)
=================== =============== ============================ ========== ====== =========

The sign-off tool counts 1,260 nets rerouted in the partition's B0 and 1,840
in the top's. The top's routed repair rerouted 81 nets, clean at the first
step. The top's B0 rerouted 1,591 nets in its first round and 209 in its one
extracted round, each clean at its first step. Port-register skew of the
core clock is 33.0 ps (A0) and 32.9 ps (B0) at FF in function mode, against
44.4 ps.

Own checks
----------

.. code-block:: text

   8 chains, 6506 flops shifted, 6506 scan flops in the netlist        (partition)
   9 chains, 32425 flops shifted, 32425 scan flops in the netlist      (top)
   slvt share 13.7% / 7.9%, hold buffer share 5.03% / 6.82% (A0), 4.97% / 6.77% (B0)
   b0 work list 109 of 1271 (partition), 180 of 1212 (top)
   u_part0/clk 253.8 ps, u_part1/clk 253.4 ps, u_part2/clk 256.4 ps, u_part3/clk 256.5 ps
   insertion delay largest 519.5 ps at u_part3/clk and 263.0 ps inside, limit 595 ps
   flat (A0) func: setup +2.4, hold +11.9 (SS) / +2.1 ps (FF); shift hold +11.9 / +2.1 ps
   CHECK flat_timing PASS
   flat (B0) func: setup +1.9, hold +12.4 (SS) / +3.7 ps (FF); shift hold +9.0 / +3.7 ps;
                   slew 99.6 ps of 100
   CHECK flat_timing PASS
   four-state simulation from reset: CHECK xcheck_sim PASS
   every self-test: failed as it should (slvt_share, partition_outline aspect and
   utilization, top_channels, insertion_delay, hold_buffer_share, b0_worklist,
   flat_timing, flat_timing-b0, xcheck_sim)
   leakage range check, RTL and the synthesized and final netlists of both
   levels (A0): 26 of 26 runs as expected each, CHECK leak_check_sim PASS (5 of 5)
   signoff exit status 0 for all four configurations

Comparison with release_4 and top_b0_9
--------------------------------------

``scripts/compare_builds.py`` compared release_5's build folder with
release_4's, in which top_b0_9 had run the B0 stages of 9595be0 on
release_4's databases (and a start from another checkout had rewritten the
partition's first stages with the same results). Of 114 files, 106 are
byte-equal with writer dates blanked: every database, GDS, SPEF, netlist and
partition view of A0 and B0 at both levels, the B0 top among them. Eight
differ: the two global-route databases (as in top_repeat_3; the partition's
is byte-equal to top_repeat_3's second build) and six SDC files, which hold
the same lines as their counterparts, with the memory macros' derate lines
in another order or another date in the writer's comment.

So the B0 top that release_5 signed off is the database of top_b0_9, and its
flow figures equal top_b0_9's.

Hand-off and mutant proofs
--------------------------

With every part of ``signoff`` passing, make went on to ``make handoff``,
which wrote the four sets (A0 and B0 of both levels, each with GDS, LEF,
netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes), and
to ``make mutant-proofs``: 32 of 32 runs with their expected result
(zc_wrap_skipped for 14 primes, noise_floor_address and
noise_floor_read_inverted proved; zc_start_delta_minus for 14 primes,
noise_floor_sweep_bit and noise_floor_read_neighbour fail as they should).
make exited 0 at 07:15, 5 h 24 min 38 s after the start, with a peak
resident size of 16.5 GB.
