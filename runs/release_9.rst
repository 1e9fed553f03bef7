Release 1.2 build, fourth pass (release_9)
==========================================

The build folder of release_8 was not on the machine of this pass, so
release_9 starts from an empty build folder: a fresh clone of d38e608 at
``/work/rel9`` with ``build`` a link to ``/var/cache/cavaillon-sme/rel9/build``,
brought forward to a23a3ee (the partition's clock port buffer and the own
check of clock-path transitions) before the partition's tree step ran. The
top's stages ran with the working-tree copies of the top's tree-step script
(``flow/scripts/top_clock_finish.tcl``: the fabric_clk port buffer and the
strong buffer after the register tree's delay chain) and of the top's B0
scripts, as later committed. Flow runs used 8 threads (``FLOW_CORES=8``),
the partition's sign-off runs 4.

Partition A0 and B0
-------------------

``make -k partition-place FLOW_CORES=8 THREADS=8`` from 01:10 UTC, then
``make -j2 -k partition-views partition-b0-views FLOW_CORES=8 THREADS=8`` from
01:27 UTC. The tree step puts the port buffer beside the clk pin:

.. code-block:: text

   partition clock tree: port buffer clkbuf_port_clk7222 at (58.70, 1.08)
   partition clock tree: median register latency 233.4 ps

The views were written at 02:15 UTC and the B0 views at about 03:15 UTC. The
B0 ECO's first round placed 676 added and 50 resized cells, routed with two
pins over the B0's 100 ps, and its one extracted round ended at 728 of the
cap of 1,267 with no pin over:

.. code-block:: text

   b0 round 1 routed: setup 65.9 ps, hold 20.0 ps at slow, 0 hold endpoints under 0
   b0 round 1 routed: setup 265.2 ps, hold 2.9 ps at fast, 0 hold endpoints under 0
   b0 round 1 routed: 0 pins over the slew limit, worst slack 5.2 ps
   b0 round 1 routed: 678 added, 50 resized, 14 moved, 0 removed against a0, 728 of 1267

Partition sign-off
------------------

``make -k -o partition-views signoff-partition FLOW_CORES=4 THREADS=4
SIGNOFF_FLAGS=--record`` (release_9_partition_signoff) and ``make -k
signoff-partition-b0 FLOW_CORES=4 THREADS=4 SIGNOFF_FLAGS=--record``
(release_9_partition_b0_signoff):

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==============  ==============
Figure                              sme_partition   sme_partition_b0
==================================  ==============  ==============
setup, worst of both modes, SS-FF   +87.9 ps        +65.9 ps
hold, worst of both modes, SS-FF    +10.5 ps        +2.9 ps
ECO cells (cap)                                     728 (1,267)
cell area                           6,303.4 um2     6,382.9 um2
power at SS                         25.80 mW        25.93 mW
IR drop, worst rail                 0.30%           0.30%
clock slew at the sinks             37.3 ps         37.6 ps
==================================  ==============  ==============

B0 hold counts the B0's hold uncertainty of 10 ps. ``--record`` wrote these
figures to ``runs/signoff.csv``.

Clock-path transitions, own check
---------------------------------

``make -f scripts/checks/checks.mk check-clock_slew-partition
check-clock_slew-partition-b0`` on sign-off's netlists and parasitics:

.. code-block:: text

   clock_slew sme_partition func SS pins 9171 worst 62.0 ps at u_idft.u_pair0_bf2.g_depth_64.u_line.u_read_gate.u_icg/GCLK limit 80.0 ps violations 0
   clock_slew sme_partition func TT pins 9171 worst 53.9 ps at clkbuf_leaf_9_clk/A limit 80.0 ps violations 0
   clock_slew sme_partition func FF pins 9171 worst 54.9 ps at clkbuf_leaf_9_clk/A limit 80.0 ps violations 0
   CHECK clock_slew PASS
   clock_slew sme_partition_b0 func SS pins 9171 worst 62.0 ps at u_idft.u_pair0_bf2.g_depth_64.u_line.u_read_gate.u_icg/GCLK limit 80.0 ps violations 0
   CHECK clock_slew PASS

Shift mode gives the same figures. The self-test (a clock-path limit of
20 ps) fails with 2,438 pins over at SS. A sign-off that applies the
constraints' clock-path limit had read the partition's root inputs,
clkbuf_0_clk/A and clkbuf_regs_0_core_clk/A, at 87.7 and 86.8 ps at SS in a
clean-checkout build of d38e608 on another machine; with the port buffer no
clock-path pin of either partition database is over 62.0 ps.

Top to the detailed route
-------------------------

``make -k top-gds top-eco-cap FLOW_CORES=8 THREADS=8`` from 02:17 UTC on the
partition's new views. Synthesis and placement took 18 minutes:

.. code-block:: text

   worst slack max 2.12
   worst slack min -9.19
   PLACE CHECK PASS: constraints, endpoints, placement, macros and supplies

The tree step (37 minutes) put the buffer beside the fabric_clk port and the
BUFx12 after the register tree's delay chain, which stayed at no delay
buffer, since the top's registers already came after the partitions' mean:

.. code-block:: text

   clock: fabric_clk port buffer clkbuf_fabric_port20872 beside the port
   clock: trunk 246.8 ps, partition registers 194.8 ps after it, top registers 461.8 ps after 0 delay buffers
   clock: mean register arrival 461.8 ps at slow, 283.8 ps at fast
   [INFO RSZ-0046] Found 1264 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2186 hold buffers.
   worst slack max -1.58
   worst slack min 9.87

The scan order took the steps rising more than 8 ps at FF over the nine
chains from 1,415 to 21. The global route (33 minutes) had no overflow (582,781 um); its
repair inserted 2,235 buffers in 992 nets and 1,068 hold buffers. The
detailed route took 27 minutes to no violation (21,153, 3,646, 2,737, 131,
1, 1 and 0 after its passes; 487,981 um).

Clock-path transitions on the detailed route
--------------------------------------------

A scratch session extracted ``5_2_route.odb`` (the project's
``extract_spef.tcl``) and read every clock-path pin at SS in function mode
with the constraints. 13 pins were over the constraints' 80 ps, none of them
on fabric_clk:

.. code-block:: text

   wire20911/A 101.5 net net20909 loads 2 driver {wire20912 BUFx12f_ASAP7_75t_SL 308 114} bbox 308.0-383.0 x 114.0-197.0
   clkbuf_leaf_310_clk_regs/A 88.2 net clknet_5_1__leaf_clk_regs loads 24 driver {clkbuf_5_1__f_clk_regs BUFx12_ASAP7_75t_SL 188 41} bbox 167.0-192.0 x 23.0-54.0
   ... 11 more inputs of clknet_5_1__leaf_clk_regs, down to 80.4 ps

The first is the end of 158 um of the port branch between two of the tree
step's long-wire buffers; the others are inputs of leaf buffers that one
BUFx12 of the tree builder drives 24 of, in 25 x 31 um. In the same session,
upsizing that BUFx12 to a BUFx24 left 78.1 ps; moving the farther 12 inputs
to a copy of it driven from its input, and a repeater half-way in front of
wire20911, left no clock-path input over 74 ps with the changed nets
estimated (the routed repair's code of a69205d, run on its own).

Routed repair, final and GDS
----------------------------

The routed repair ran with the scripts of d38e608 (without the clock-path
repair of a69205d), from 04:11 to 05:02 UTC:

.. code-block:: text

   routed repair: before
   worst slack max -20.14
   worst slack min -11.37
   routed clock: 6 of 12 input registers moved
   routed clock: 8 leaf buffer copies for clock pins over 55.0 ps at slow
   routed repair: 94 cells added, 16 resized, 200 nets rerouted
   routed repair: touched-net route clean after step 0, 200 nets routed (200 touched)
   routed repair round 1 on the extracted wires: setup 13.04 ps, hold -10.30 ps, 0 clock pins over 60 ps at slow
   routed repair round 1: 65 cells added, 3 resized or moved, 136 nets rerouted
   routed repair round 2 on the extracted wires: setup 11.40 ps, hold 6.09 ps, 0 clock pins over 60 ps at slow

Seven input registers more than 60 um from their leaf got a buffer half-way.
The final stage took 11 minutes and the GDS merge 21 s. The B0 cap written
from this A0 is 1,559 (51,972 instances). Picture: runs/release_9_top_a0.png
(and runs/release_9_partition.png for the partition's A0).

Own checks on the final A0, by hand (``make -f scripts/checks/checks.mk``):

.. code-block:: text

   slvt share 9.9%, limit 25%
   4 partitions, widest channel 10.44 um, limit 12 um
   hold buffer share 3.03%, limit 10%   (3,379 hold buffers, 252.8 um2 of 8,341.4 um2)

Clock-path transitions of the final A0, on the final report's extraction
(``6_final.v``, ``6_final.spef`` for every corner):

.. code-block:: text

   clock_slew sme func SS pins 17163 worst 101.5 ps at wire20911/A limit 80.0 ps violations 13
   clock_slew sme func TT pins 17163 worst 99.3 ps at wire20911/A limit 80.0 ps violations 8
   clock_slew sme func FF pins 17163 worst 99.7 ps at wire20911/A limit 80.0 ps violations 9

The same 13 pins as on the detailed route: this routed repair did not take
clock buffer inputs. No fabric_clk pin is over.

Routed repair with the clock-path repair, scratch variant
---------------------------------------------------------

The routed repair of a69205d ran in the scratch flow variant ``clkfix`` of
the release_9 build folder, on copies of the same ``5_3_fillcell.odb`` and
``5_route.sdc``, with ``NUM_CORES=6`` (release_9_top_clkfix). It is a test of
the scripts, not a build product:

.. code-block:: text

   routed clock: clknet_5_1__leaf_clk_regs, 13 of 24 buffer inputs over 76.0 ps, 12 of them to a copy clkbuf_sibling_0 of clkbuf_5_1__f_clk_regs beside it
   routed clock: wire20911/A over 76.0 ps, 158.1 um from wire20912, repeater clkbuf_repeater_1 half-way
   routed repair round 1 on the extracted wires: setup 12.99 ps, hold -10.30 ps, 0 clock pins over 60 ps and clock-path inputs over 76.0 ps on 2 nets at slow
   routed clock: clkbuf_slew_2/A over 76.0 ps, 79.9 um from clkbuf_leaf_43_clk, repeater clkbuf_repeater_2 half-way
   routed clock: net20903, 8 of 8 buffer inputs over 76.0 ps, 4 of them to a copy clkbuf_sibling_3 of wire20906 beside it
   routed repair round 2 on the extracted wires: setup 12.67 ps, hold -14.24 ps, 0 clock pins over 60 ps and clock-path inputs over 76.0 ps on 0 nets at slow
   routed repair round 3 on the extracted wires: setup 12.70 ps, hold 5.39 ps, 0 clock pins over 60 ps and clock-path inputs over 76.0 ps on 0 nets at slow
   routed repair: after
   worst slack max 12.83
   worst slack min -4.90

Every touched-net route was clean at its first step. On the stage's own
extraction of its ``5_route.odb``, read in a scratch session at SS in function
mode, the worst clock-path pin is clkbuf_leaf_36_clk_regs/A at 73.7 ps, none
over 80 ps. The hold miss after the rounds is the same as release_9's (next
section).

Rounds and the stage's own report
---------------------------------

release_9's routed repair stopped after round 2, which read hold at +6.09 ps
on its extracted wires; the stage's report after it read -4.92 ps. A fresh
session (slow and fast corners, the round's extraction read for each) reads
-4.92 ps on ``5_4_round_2.odb``, on ``5_route.odb`` and on ``6_final.odb``
alike, at result_table[25][17]/SI, whose capture clock passes the leaf copy
clkbuf_slew_6. The extractions of ``6_final.odb`` with and without the cut
layers' resistances set, as sign-off sets them, are equal byte for byte but
for the date. 5f18c84 brings timing up to date before each round reads its
extraction; that this mends the difference has not been shown.

Top A0 sign-off
---------------

``make -j1 -k -o signoff-partition -o signoff-partition-b0 -o
signoff-status-clear signoff-top FLOW_CORES=8 THREADS=10
SIGNOFF_FLAGS=--record`` from 05:19 UTC (release_9_top_signoff), 45 minutes,
drc the longest at 42 minutes:

.. code-block:: text

   FAIL  slack        43 of 45 items passed, 288 s
           fail hold/func/FF: -0.004923 ns (at least 0), u_tap_path.u_record_format.result_table[89][17]$_DFFE_PP_/QN to u_tap_path.u_record_format.result_table[25][17]$_DFFE_PP_/SI; 1 of 23084 endpoints miss, by 0.004923 ns in all
           fail hold/shift/FF: -0.004923 ns (at least 0), the same path
   FAIL  clocks       13 of 16 items passed, 666 s
           fail port_skew/func/SS/core_clk: 0.060896 ns (at most 0.044444), port0_subcarrier[2]$_DFF_P_/CLK at 0.5186, mean 0.4577; 6 of 92 port registers over
           fail port_skew/func/TT/core_clk: 0.05424 ns (at most 0.044444), 6 of 92 port registers over
           fail port_skew/func/FF/core_clk: 0.050154 ns (at most 0.044444), 6 of 92 port registers over
   PASS  drc          3 of 3 items passed, 2523 s
   SIGNOFF FAIL sme (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Among the 27 that passed are electrical (data slew 134.9 ps at SS against
150 ps), lvs, ir (0.90%), power (128.1 mW at SS), gatesim (24 of 24), routing,
mutants (93.3% / 90%), coverage (98.77% / 98.45%) and drc (281 of 1,404
windows). Setup is +13.1 ps. ``--record`` wrote the top's figures to
``runs/signoff.csv`` (cell area 8,341.4 um2, 42,161 synthesized cells).

The six input registers of port 0 are those that the routed clock hook moved
to the port-branch net net20903 and then buffered half-way as registers 74 to
79 um from their leaf.

Own checks on sign-off's A0 outputs (by hand)
---------------------------------------------

.. code-block:: text

   clock_slew sme func SS pins 17163 worst 101.5 ps at wire20911/A limit 80.0 ps violations 13
   clock_slew sme func TT pins 17163 worst 99.3 ps at wire20911/A limit 80.0 ps violations 8
   clock_slew sme func FF pins 17163 worst 99.7 ps at wire20911/A limit 80.0 ps violations 9
   CHECK clock_slew FAIL
   insertion delay largest 555.8 ps at u_tap_path.u_tracker.queue_window[8][9]$_DFFE_PP_/CLK, limit 595 ps
   CHECK insertion_delay PASS
   flat func slow setup wns 13.1 ps tns 0.0 ps
   flat func slow hold wns 8.2 ps tns 0.0 ps
   flat func fast hold wns -4.9 ps tns -5.5 ps
   flat shift slow hold wns -19.9 ps tns -19.9 ps
   flat shift fast hold wns -3.6 ps tns -4.1 ps
   CHECK flat_timing FAIL

Flat timing's worst shift-mode hold is core_reset_stage_n/D from rst_n at SS.
The tree step had left the top's registers at 461.8 ps against the
partitions' mean of 441.6 ps with no delay buffer in their chain, and flat
timing counts the partitions' registers into the mean from which the input
budgets count. 24dcb6a delays the trunk in that case; in a scratch session on
this build's ``4_cts.odb`` one trunk delay buffer took the partitions' mean
from 439.8 to 452.0 ps and the top's registers from 463.3 to 457.5 ps
(estimated wires). It has not run in a build.

Not run in this pass: the top's B0, the scan shift simulations, the leakage
range check on the netlists, the hand-off sets and the mutant proofs.

Routed repair of main's scripts, second scratch variant (unfinished)
--------------------------------------------------------------------

The routed repair of 2226c74 (a69205d, 73a84ad and 5f18c84 together) started
at 06:09 UTC in the scratch variant ``clkfix2`` on copies of the same
``5_3_fillcell.odb`` and ``5_route.sdc`` with ``NUM_CORES=8``
(release_9_top_clkfix2). With candidates bounded to 60 um, the six port-0
input registers moved to the port-branch leaf clknet_port20894, 22.5 to
23.7 ps off the mean on its estimate, and none of them was then buffered
half-way:

.. code-block:: text

   routed clock: input register port0_subcarrier\[2\]$_DFF_P_ from clknet_leaf_39_clk_regs, 56.4 ps off the mean, to clknet_port20894 (23.0 ps)
   routed repair: 121 cells added, 38 resized, 272 nets rerouted
   routed repair round 1 on the extracted wires: setup 13.04 ps, hold -10.30 ps, 0 clock pins over 60 ps and clock-path inputs over 76.0 ps on 1 nets at slow
   routed repair round 2 on the extracted wires: setup 11.33 ps, hold -14.24 ps, 0 clock pins over 60 ps and clock-path inputs over 76.0 ps on 0 nets at slow

Its third round was routing when this pass ended, so whether the rounds'
timing update mends the difference between the rounds and the stage's own
report is not known, and neither port skew nor hold of its result was read.
