Release 1.2 build, fifth pass (release_10)
==========================================

The build folder of release_9 (``/var/cache/cavaillon-sme/rel9/build``) was
on the machine of this pass, so release_10 goes on in it: a fresh clone of
12fbcde at ``/work/rel9`` with ``build`` linked to that folder, brought
forward to f791398 and aeba724 before the stages that those commits change.
A stage runs again only when the content of its inputs changed
(``flow/scripts/run_stage.py``), so every kept stage's result is the one that
its inputs gave in release_9. Flow runs used 8 threads (``FLOW_CORES=8``),
sign-off runs 4 at the partition.

Partition A0 and B0
-------------------

``make -k partition-views partition-b0-views FLOW_CORES=8 THREADS=8`` at
12fbcde. The comment rewrite of ``flow/scripts/post_cts.tcl`` (d1d899e) made
the tree step run again; it wrote a ``4_cts.odb`` byte-equal to release_9's,
so the global and detailed routes, the final stage, the views and the B0
stages were kept. The routed repair ran again for the report line of
5f18c84 and kept its routing (hold at least 6 ps everywhere); at f791398 it
ran once more and wrote a ``5_route.odb`` with the same SHA-256
(263c7ed6...). The partition databases of release_10 are therefore those of
release_9 (a23a3ee's flow).

Partition sign-off and own checks
---------------------------------

``make -k -o partition-views signoff-partition THREADS=4
SIGNOFF_FLAGS=--record`` (release_10_partition_signoff, 40 min) and ``make -k
-o partition-b0-views -o partition-eco-cap signoff-partition-b0 THREADS=4
SIGNOFF_FLAGS=--record`` (release_10_partition_b0_signoff), signoff 1.6d:

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal release_9's (+87.9 / +10.5 ps, 25.80 mW; B0 728 of 1,267
ECO cells, +65.9 / +2.9 ps). The partition's own checks
(``make -f scripts/checks/checks.mk`` with the partition targets) all pass:

.. code-block:: text

   clock_slew sme_partition func SS pins 9171 worst 62.0 ps at u_idft.u_pair0_bf2.g_depth_64.u_line.u_read_gate.u_icg/GCLK limit 80.0 ps violations 0
   clock_slew sme_partition_b0 func SS pins 9171 worst 62.0 ps at u_idft.u_pair0_bf2.g_depth_64.u_line.u_read_gate.u_icg/GCLK limit 80.0 ps violations 0
   slvt share 13.7%, limit 25%
   utilization 54.7%, target 53%, limit 48 to 58%
   insertion delay largest 249.0 ps at u_correlator.u_pucch_buffer.g_entry[52].value[13]$_DFF_P_/CLK, limit 350 ps
   hold buffer share 4.88%, limit 10%      (B0: 4.82%)
   b0 work list 86, limit 1267 (3% of the instances)

The partition's scan shift simulation (``scripts/scan_shift_sim.py`` on
sign-off's netlist) exited 0. The leakage range check ran on the RTL and on
the partition's synthesized and final netlists: 26 of 26 runs as expected
each (leak_check_partition_10). ``make mutant-proofs`` on main: 32 runs, each
with its expected result (mutant_proofs_6).

The sign-off tool and clock-path transitions
--------------------------------------------

``signoff run signoff/sme.toml --only electrical`` (signoff 1.6d) on
release_9's top A0 passed 13 of 13 items; its slew items judge the 150 ps data
limit only (worst ``_49423_/B2`` 134.9 ps at SS), while the own check reads
13 clock-path pins over 80 ps on the same database (tool_retry_clock_path).
The Known issues of the README stand.

Timing inside the routed repair's session
-----------------------------------------

Scratch sessions timed release_9's routed-repair databases afresh
(top_session_test_1), each with its own extraction and the flow's
constraints:

=====================  =========================  =====================
database               routed repair's session    new session
=====================  =========================  =====================
``5_4_round_1.odb``    +13.04 / -10.30 ps         -4.63 / -10.30 ps
``5_4_round_2.odb``    +11.40 / +6.09 ps          +13.08 / -4.92 ps
``5_route.odb``        (after) +13.08 / -4.92 ps  +13.08 / -4.92 ps
=====================  =========================  =====================

Setup / hold, worst of SS and FF. The spef files of round 2 and of
``5_route.odb`` hold the same nets with equal totals. A new session that ran
``repair_timing -hold`` on round 1's database, wrote it, extracted it and read
the extraction read -3.71 ps, as a new session on the written database did:
a session that edits data nets alone times as a new one. The routed repair's
session also edits the clock tree; the cause of its error there was not
traced. f791398 therefore ends the top's routed repair with a step in a
session of its own (``flow/scripts/top_routed_fix.tcl``): the top's B0 rounds
(``eco/top_b0_extracted.tcl``) with the A0 constraints, clock tree held.

Run on release_9's ``5_route.odb`` in a scratch variant (top_fix_test_1), the
step first stopped with RSZ-0074 in a round's second ``repair_design``; with
the parasitics source set to placement before each ``repair_design`` it ran:

.. code-block:: text

   b0 extracted: setup 204.6 ps, hold -7.2 ps at fast, 3 hold endpoints under 0
   b0 round 1: 7 added, 0 resized, 0 moved, 14 nets to reroute
   b0 round 1 routed: setup 204.5 ps, hold 6.3 ps at fast, 0 hold endpoints under 0
   b0 extracted: 1 rounds, 0 pins over the slew limit

A new session on its database and extraction read +13.08 / +6.25 ps.

Flat timing preview of the B0 partition
---------------------------------------

``flat_timing.py`` on release_9's A0 top with the B0 partition (sign-off
netlists and parasitics) and the B0 constraints (top_flat_preview_b0) fails,
as the top had no B0 ECO: hold -9.9 ps at FF, 974 pins over 100 ps at SS. The
five worst hold endpoints of each clock are top registers; no partition
register is among them.

Top A0
------

``make -k -o partition-views -o partition-final top-gds top-eco-cap
FLOW_CORES=8 THREADS=8``: synthesis, floorplan and placement were kept; the
tree step ran with 24dcb6a:

.. code-block:: text

   clock: trunk 246.8 ps, partition registers 194.8 ps after it, top registers 461.8 ps after 0 delay buffers
   clock: partition registers at 451.9 ps, top registers at 456.0 ps after 1 trunk delay buffers

Global and detailed route ran as in release_9. The make was stopped at the
start of the routed repair and started again at f791398, so that the routed
repair ran with its last step (09:34 UTC). Its clock hook:

.. code-block:: text

   routed clock: clknet_5_1__leaf_clk_regs, 15 of 24 buffer inputs over 76.0 ps, 12 of them to a copy clkbuf_sibling_0 of clkbuf_5_1__f_clk_regs beside it
   routed clock: wire20911/A over 76.0 ps, 158.1 um from wire20912, repeater clkbuf_repeater_1 half-way
   routed clock: 6 of 12 input registers moved        (to clknet_port20894, 7.8 to 8.9 ps off the mean)
   routed repair round 1 on the extracted wires: setup 10.41 ps, hold -10.12 ps, ...
   routed repair round 2 on the extracted wires: setup 9.70 ps, hold -7.55 ps, ...
   routed repair round 3 on the extracted wires: setup 9.16 ps, hold 5.99 ps, ...
   routed repair round 4 on the extracted wires: setup 9.16 ps, hold 6.11 ps, 1 clock pins over 60 ps ...
   routed repair: after   worst slack max 3.64, worst slack min 4.68

The last step, in its own session (with the rounds' view derate and the reset
inputs' extra hold):

.. code-block:: text

   b0 extracted: setup 3.6 ps, hold -6.0 ps at slow, 1 hold endpoints under 0
   b0 extracted: setup 204.0 ps, hold -7.6 ps at fast, 3 hold endpoints under 0
   b0 round 1 routed: setup 14.4 ps, hold 10.5 ps at slow, 0 hold endpoints under 0
   b0 round 1 routed: setup 204.0 ps, hold 3.3 ps at fast, 0 hold endpoints under 0
   b0 round 1 routed: 10 added, 1 resized, 0 moved, 0 removed against a0, 11 of 1564

Final and GDS at 11:16 UTC; the B0 cap is 1,564 (52,164 instances).
Picture: runs/release_10_top_a0.png.

Top A0 sign-off (release_10_top_signoff)
----------------------------------------

``make -j1 -k -o signoff-partition -o signoff-partition-b0 -o
signoff-status-clear -o top-gds signoff-top THREADS=6 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   FAIL  slack        45 of 47 items passed
   FAIL  clocks       16 of 17 items passed
   SIGNOFF FAIL sme (not signed off): 27 passed; failed: slack, clocks

The three failed items are the pending rows ``sme:slack:hold/func/FF``,
``sme:slack:hold/shift/FF`` and ``sme:clocks:port_skew/*``: "nothing fails
under the pending row ... remove the row". Every item that judges the design
passed: setup +14.4 ps (SS), hold +6.1 ps (FF), 128.1 mW, IR drop 0.90%,
clock slew 48.3 ps, drc 0 (77 min of the run), lvs, gatesim, mutants. The rows
are removed in the commit after the run; the sign-off has not been run again
since.

Own checks on the top A0:

.. code-block:: text

   clock_slew sme func SS pins 17143 worst 75.1 ps at clkbuf_leaf_322_clk_regs/A limit 80.0 ps violations 0
   clock_slew sme func FF pins 17143 worst 66.6 ps at clkbuf_leaf_322_clk_regs/A limit 80.0 ps violations 0
   CHECK clock_slew PASS          (shift mode the same; TT 67.7 ps)
   slvt share 9.8%, limit 25%
   4 partitions, widest channel 10.44 um, limit 12 um
   hold buffer share 3.23%, limit 10%

Not run on the top A0: flat timing, the insertion delay check, the scan shift
simulation, the leakage range check on its netlists.

Top B0
------

``make -k -o partition-b0-views -o top-final top-b0 FLOW_CORES=8 THREADS=8``
at aeba724, beside the A0 sign-off:

.. code-block:: text

   b0 round 1 routed: setup 7.5 ps, hold 10.8 ps at slow, 0 hold endpoints under 0
   b0 round 1 routed: setup 202.1 ps, hold 6.1 ps at fast, 0 hold endpoints under 0
   b0 round 1 routed: 0 pins over the slew limit, worst slack 4.8 ps
   b0 round 1 routed: 665 added, 78 resized, 30 moved, 0 removed against a0, 743 of 1564

The final stage and the GDS merge finished at the end of the session. The B0
has not been judged: its sign-off, flat timing, clock-path check and
hold-buffer share were not run.

CI
--

``.ci/run`` on a fresh clone of aeba724 with an empty home folder and only
PATH, niced beside the routed repair: passed in 16 min 39 s (ci_full_27).
