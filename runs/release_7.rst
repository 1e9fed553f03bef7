Release 1.2 build, second pass (release_7)
==========================================

Build folder ``/var/cache/cavaillon-sme/rel6/build`` of the clone
``/work/rel6``, the folder of release_6, brought forward to commit e407fcc
(the tracker's queued-below mend). Every flow stage is kept or run again by
the content digests of its inputs. The partition's A0 and B0 stages were kept
(their inputs are unchanged since 1ca98a7). The top's RTL changed, so the top
was built again from synthesis. Flow runs used 8 threads (``FLOW_CORES=8``),
the partition's sign-off runs 4 (``THREADS=4``).

Partition sign-off at e407fcc
-----------------------------

``make -j1 -k signoff-partition signoff-partition-b0 FLOW_CORES=8 THREADS=4
SIGNOFF_FLAGS=--record``. The partition's sign-off bench simulates the top's
RTL and the case files of e407fcc around the partition:

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sme_partition``
     - ``sme_partition_b0``
   * - setup / hold, worst over modes and corners
     - +84.9 / +9.4 ps
     - +66.1 / +4.1 ps
   * - ECO cells
     -
     - 700 (cap 1,269)
   * - IR drop, power
     - 0.30%, 25.8 mW
     - 0.30%, 25.9 mW
   * - coverage, lines / branches
     - 99.89% / 99.66%
     - 99.89% / 99.66%
   * - mutants, all / control
     - 96.7% / 85%
     - 96.7% / 85%
   * - bench simulation
     - 58.8 s
     - 53.4 s

The recorded figures equal those of release_6, so ``runs/signoff.csv`` did
not change. The bench runs took longer than in release_6 (45.9 s) because the
tracker run grew by four segments and the machine also ran the top's flow.

Top at e407fcc
--------------

``make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8``, from an empty top
folder apart from the stages' digests:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 42,172 cells (42,159 at 8485c4c)
     -
   * - placement
     - PLACE CHECK PASS; setup -6.64 ps, hold -8.68 ps before the tree
     - 09:26 to 10:03
   * - tree
     - setup -0.54 ps, hold +9.17 ps after its repair; partition clock pins
       284.8 to 286.9 ps, balanced registers 422.2 to 605.3 ps
     - 72 min
   * - global route
     - no overflow, 707,157 um of wire; repair_design added 3,663 buffers
       in 1,628 nets; the setup repair took 314 violating endpoints to
       +0.25 ps, and the hold repair 3,494 endpoints under its 16 ps
       margin to +4.38 ps (RSZ-0064, 24 hold buffers)
     - 2 h 6 min

The saved global-route database, read again with the global route's
parasitics at SS and FF (a scratch OpenROAD session, report_checks), gives
lower figures than the repair's own last line, because the stage places
the repaired cells and routes them again after the repair:

.. code-block:: text

   _71201_/ENA (ICGx1_ASAP7_75t_R)      1175.66 1196.22  -20.56 (VIOLATED)
   u_tap_path.u_noise_floor.u_leakage.numerator[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1283.13 1286.49   -3.36 (VIOLATED)
   u_tap_path.u_record_format.result_table[60][16]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  353.12  335.37  -17.75 (VIOLATED)

The setup miss runs from the tracker's ``bound_prb`` through the region
compare, ``queue_push`` and the 144-way place decode (fanout 39) to the
clock gate of one queue place. The hold misses are scan inputs of the
result table at FF. The routed repair after the detailed route repairs both
kinds again.


Detailed route
--------------

The detailed route went from 27,464 violations after its first pass (21
minutes) to 5,931 after the first optimization pass (33 minutes), then 4,675,
243, 13 and none, in 1 h 17 min in all (``Took 4489 seconds: detailed_route``,
peak 14.7 GB). Its database and the fill stage's are kept by their digests.
The run was stopped at the end of the session in the routed repair's pin
access, so the next pass starts with the routed repair.

Routed repair, final and GDS (first A0)
---------------------------------------

The next session ran ``make -j1 -k top-b0 top-eco-cap FLOW_CORES=8
THREADS=8`` again in the same folder. It started at the routed repair and
took 50 minutes (log ``5_4_repair``):

.. code-block:: text

   routed clock: mean register arrival 456.5 ps at slow, 286.8 ps at fast
   setup repair: 73 endpoints, -31.0 ps to +10.2 ps (49 cells resized, 1 buffer)
   hold repair: 600 endpoints, 640 hold buffers, to +6.0 ps
   routed repair: 703 cells added, 39 resized, 1455 nets rerouted
   routed repair: touched-net route clean after step 0, 1455 nets routed (1455 touched)
   routed repair: after: worst slack max 2.86, min 5.27

The final database has 64,331 instances without fill and tap cells, and
the B0 cap written from it is 1,929. Among them are 17,856 BUFx2 cells.
The tree step's hold repair had inserted 6,225 hold buffers for 4,496
endpoints, against about 41,300 instances in all on the A0 top of
release_5.

Sign-off of that A0 (not signed off)
------------------------------------

``make -j1 -k -o signoff-partition -o signoff-partition-b0 -o
signoff-status-clear signoff-top signoff-top-b0 FLOW_CORES=8 THREADS=7
SIGNOFF_FLAGS=--record``. It was stopped in drc, after 25 checks had
reported. Twenty-four passed: lock, size, placement, structure, design,
equiv, crossings, bench, coverage, parasitics, electrical, slack, corners,
grid, constrained, exceptions, sdc, power, macros, lvs, gatesim, rtl, ir
and routing. One failed:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
     fail port_skew/func/SS/core_clk: 0.065607 ns (at most 0.044444), port0_subcarrier[3]$_DFF_P_/CLK at 0.5224, mean 0.4568; 6 of 92 port registers over
     fail slew/func/TT: 120.61 ps (at most 60), u_tap_path.u_record_format.result_table[68][18]$_DFFE_PP_/CLK; 111 of 10996 pins over
     (and port_skew at TT and FF, slew in shift mode at TT, with the same pins)

There are two causes:

* The list start's registers of port 0 (``port0_*``, new in this release)
  sample input ports. The tree builder clustered them with other registers
  on ``clknet_leaf_41_clk_regs``, 65.5 ps after the mean. The flow
  balanced only the registers that launch output ports.
* The result table's gated leaves detour when routed. One example is
  ``clknet_1_0__leaf__39988_``: ten registers within 60 um, 172 um of wire
  with 100 vias, and 42.6 ps at the buffer but 126.5 ps at the far pins at
  SS. That gives 168 clock pins over 60 ps at SS.

The routed clock hook of the top (``flow/scripts/top_routed_clock.tcl``)
now does two more things:

* Each register that samples a sample, strobe or report input and is more
  than 25 ps off the mean moves to the nearest clock net with the same
  ungated polarity whose buffer output is nearest the mean.
* Each leaf buffer with clock pins over 55 ps at SS gets a copy, driven from
  its own input and placed among those registers, in two passes.

Run top_clock_slew_1 read the hook on the final database in a scratch
session, with extracted wires and estimated new nets. It moved the six
registers to ``clknet_port20802`` (19.7 to 20.8 ps off the mean). It
copied 56 leaf buffers, which left one pin over 60 ps at SS (60.4 ps, a
clock gate) of 168.

B0 cap on this A0
-----------------

The first B0 round (``eco/top_b0.tcl``) on this A0 read 1,974 pins over the
B0 limit of 100 ps, in 509 nets. It repaired slew to a 10% margin. That
took 1,255 nets and 1,656 buffers, and the round placed 1,839 added and 187
resized cells, which is over the cap of 1,929, so it stopped before
routing. In run top_b0_margin_1, a scratch first round with both of its
slew repairs at 5% (the extracted rounds' own margin) placed 1,152 added
and 100 resized cells. The round now uses 5%.

Routed repair with the clock fixes (second A0)
----------------------------------------------

The flow command was run again at 806262b. The first B0 round and the
sign-off run still in progress were stopped. The routed repair started
again from the detailed-routed database, which its digest had kept:

.. code-block:: text

   routed clock: input register port0_subcarrier\[3\]$_DFF_P_ from clknet_leaf_41_clk_regs, 72.0 ps off the mean, to clknet_port20802 (21.9 ps)
   routed clock: 6 of 12 input registers moved
   routed clock: 58 leaf buffers copied for clock pins over 55.0 ps at slow
   setup repair: 79 endpoints to +10.2 ps; hold repair: 607 endpoints, 772 hold buffers, to +6.0 ps
   routed repair: 898 cells added, 73 resized, 1900 nets rerouted

The six moved registers are port0_last, port0_subcarrier[3:0] and
port0_valid. The route of the 1,900 touched nets started at 10,940
violations and ended its ten passes with 2. Both were on M3, a short and a
metal spacing between a rerouted net and a supply net. No added, resized or
moved cell lay near either. The fallback steps then ran on the top for the
first time:

.. code-block:: text

   routed repair step 0: 2 nets in the markers' way (named by the markers) taken out
   routed repair markers step 1: 1 Metal Spacing on M3, 1 Short on M3, 2 between rerouted+supply nets or objects
   routed repair step 1: 148 nets in the markers' way (cells within 1 um) taken out
   routed repair markers step 2: the same two markers
   routed repair step 2: 864 nets in the markers' way (cells within 3 um) taken out
   routed repair markers step 3: the same two markers
   routed repair: markers remain after the touched-net route; the wires of all 64648 signal and clock nets taken out, to be routed again from their guides

Each step took 10 to 25 minutes. The route of the whole top from its guides
began at 20:27. Its first pass ended with 21,539 violations after 31 minutes, and it was still in its optimization passes when this record was written. The end of the session stops it. The
sign-off run behind it was waiting on the stage's lock.

The marker report of step 3 stayed in the build folder, since the route of
the whole top had not yet written its own. It was read in the next session:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:net15813
           bbox = (421.1640, 55.8730) - (421.1670, 55.9070) on Layer M3
   violation type: Metal Spacing
           srcs: net:net12963 net:VDD
           bbox = (412.9740, 43.9930) - (412.9770, 44.0270) on Layer M3

Both lie on the M3 landing of a supply via stack, where a VDD row rail
meets an M5 strap (421.077 to 421.167 um and 412.977 to 413.067 um wide,
34 nm tall). Each data net ran an M3 wire on the track next to the landing,
3 nm into it or 3 nm from it. In the detailed route before the repair,
net15813 had no wire within 0.3 um of its marker, and net12963 had an M3
via landing on the landing's own track, 52 nm below it. Both are buffer-driven data nets
into OAI22 cells among the result table's registers near the south edge.
Whether the hook's leaf-buffer copies stand near them was not read. In every step the route reached 2
violations by its eighth pass and held them through its ninth and tenth.
7932d39 lets each touched-net route run up to 30 passes (the router stops
at its first clean pass) and keeps each step's marker report beside the
report; 589be27 gives the top's B0 rounds the same 30 passes.

Third routed repair (7932d39)
-----------------------------

The flow command ran again at 7932d39 (``make -j1 -k top-b0 top-eco-cap
FLOW_CORES=8 THREADS=8``, log of the stage ``5_4_repair.log``). The hook did
as in the second repair (6 registers moved, 58 leaf buffers copied, 898
cells added, 73 resized, 1,900 nets rerouted). The touched-net route reached
2 violations at its eighth pass, as before, and 0 at its eleventh:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.    (passes 8 to 10)
   [INFO DRT-0199]   Number of violations = 0.    (pass 11)
   routed repair: touched-net route clean after step 0, 1900 nets routed (1900 touched)
   routed repair: after
   worst slack max -2.63
   worst slack min -45.79
   tns max -15.77

The repair had ended its hold repair at +6.0 ps on its estimate. A scratch
session on the written database and its extraction (``5_4_repaired.spef``,
both corners) read 158 hold endpoints under 0 at the fast corner, scan
inputs and data inputs of the result table and the report skid buffer for
the most part, and 71 clock pins over 60 ps at slow on 17 nets. The worst
path captures at ``result_table[1][11]``, whose clock pin has 132.2 ps of
slew at the fast corner on ``clknet_1_1__leaf__40055_``. The repair had not
changed that net, but its route took the net up and routed it again: 180 um
of wire where the detailed route had 112 um, for 13 registers in a box of
47 x 21 um. The copies' own nets came out at 50 to 154 um for 3 to 9
registers, since each copy stood at the centroid of registers spread over
the far half of a leaf. In the detailed route before the repair,
``clknet_1_0__leaf__39988_`` already had 172 um for 10 registers in a box
of 42 x 20 um: the result table's gated leaves detour in the first route
too.

The run was stopped during its final report. c96daff changes the hook and
the repair:

* the registers that move off a leaf are split into groups of at most
  20 um of half-perimeter, each with its own copy at its centre;
* after a clean touched-net route the database is written and extracted,
  and while setup is under 0, hold under 2 ps or a clock pin over 60 ps at
  slow, up to two more rounds split those pins' leaves, repair design,
  setup and hold on the extracted wires and route what they touched.

A scratch session ran the new procedures on the third repair's database,
with the route and the database write left out, to see them run before
the flow reached them.

Fourth routed repair, with extracted rounds (c96daff)
-----------------------------------------------------

The flow command ran again at c96daff. The routed repair started from the
kept detailed route (``5_3_fillcell.odb``); each round's figures below are
from the stage log, the extracted checks from the rounds themselves:

.. code-block:: text

   routed clock: 131 leaf buffer copies for clock pins over 55.0 ps at slow
   routed repair: 989 cells added, 73 resized, 2004 nets rerouted
   routed repair: touched-net route clean after step 0, 2004 nets routed (2004 touched)
   routed repair round 1 on the extracted wires: setup -0.57 ps, hold -83.04 ps, 54 clock pins over 60 ps at slow
   routed repair round 1: 37 leaf buffer copies
   routed repair round 1: 1100 cells added, 27 resized or moved, 2079 nets rerouted
   routed repair: touched-net route clean after step 0, 2079 nets routed (2079 touched)
   routed repair round 2 on the extracted wires: setup -5.07 ps, hold -27.43 ps, 4 clock pins over 60 ps at slow
   routed repair round 2: 10 leaf buffer copies
   routed repair round 2: 109 cells added, 11 resized or moved, 252 nets rerouted
   routed repair: touched-net route clean after step 0, 252 nets routed (252 touched)
   routed repair: after
   worst slack max -5.47
   worst slack min -5.87

Of round 1's 1,100 added cells, 1,060 are hold buffers (names ``hold*``,
``BUFx2_ASAP7_75t_R``), counted by comparing the instance names of the
databases written before rounds 1 and 2. The three touched-net routes
ended clean at their first step.

A scratch session on the written database and its extraction
(``5_4_repaired.spef``, both corners) read:

* setup: one endpoint under 0, ``u_report.stored[6]/D`` at -5.47 ps;
* hold at the fast corner: two endpoints under 0, scan inputs of
  ``result_table[13][9]`` (-5.87 ps) and ``result_table[13][1]``
  (-3.31 ps);
* clock pins over 60 ps at slow: one, ``_71034_/CLK`` at 60.8 ps, on
  ``clknet_leaf_10_clk``.

The own check of the hold-buffer share (``scripts/checks/hold_buffer_share.py``)
on the same database reads 12,974 hold buffers, 951.7 um2 of 9,416.1 um2 of
cell area in 65,815 cells: **10.11% against the limit of 10%, FAIL**. On the
database written before round 1 it read 11,818 hold buffers and 9.31%. The
specification's limit holds after the ECO, and the B0 ECO repairs hold to a
tighter uncertainty, so this A0 cannot give a B0 within it.

A scratch comparison (``top_split_cmp``) ran the hook alone on the detailed
route with its extraction, in two sessions, once with the copies driven
from the leaf's input (as built) and once driven from the leaf's own output
net, so that the moved registers keep about their old arrival. With
estimated wires for the changed nets, hold endpoints under 0 at the fast
corner were 330 and 250 (302 before the hook); worst hold (-125.7 ps) and
setup (-84.4 ps) were the same in both, from the hook's port-register moves
before any repair. The cascade was not built.

Sign-off of the fourth repair's A0 (release_7_top_signoff_2)
-------------------------------------------------------------

``make top-gds`` built the GDS of this A0, and ``signoff run signoff/sme.toml
-j 14 --record --out build/signoff/sme`` signed it off in the release build
folder (its figures were not copied to the committed ``runs/signoff.csv``,
since the run does not pass). Each check's line from its log:

.. code-block:: text

   PASS  structure, placement, bench 16 of 16, crossings, design, equiv, coverage, grid, parasitics
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 31 pins over; worst clkbuf_1_0__f__40301_/A 0.2078 ns (at most 0.15), clkbuf_1_0__f__40045_/A 0.2037 ns
         (the same pins at TT, 25, and FF, 24, and in shift mode)
   FAIL  slack        42 of 45 items passed
         fail setup/func/SS: -0.005473 ns, u_report.read_pending/QN to u_report.stored[6]/D; 1 of 23128 endpoints
         fail hold/func/FF: -0.005869 ns, result_table[41][9]/QN to result_table[13][9]/SI; 2 of 23084 endpoints
         fail hold/shift/FF: the same two endpoints
   PASS  corners, gatesim 24 of 24, exceptions, constrained, sdc, macros, power, mutants, rtl, lvs, ir, routing
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3647 s   (the deck on 281 of the die's 1404 windows)
   figures: ... cell_area_um2=9416.1 wire_length_um=6.2776e+05 power_mw=128.44 setup_slack_ns=-0.005473 hold_slack_ns=-0.005869 ...
   SIGNOFF FAIL sme (not signed off): 27 passed; failed: slack, electrical

The clocks check, which failed on the first A0 on input-port register skew
and on clock-pin slew at TT, passes. Setup and hold are what the scratch
reads of the repair's extraction gave. The electrical misses are new. Of the
pins over 150 ps at SS in ``timing/func/SS/max_slew.rpt``, 27 are inputs of
leaf buffers and of their copies (``clkbuf_slew_*``): the copies are driven
from the leaf's input net, which the copies, placed among far registers,
lengthened, and the extracted rounds check only the registers' clock pins.
The others are two hold buffers and two logic cells.

The picture ``runs/release_7_top_a0_4.png`` is this repair's final
database (``make top-routed-picture``, drawn by
``flow/scripts/render_layout.py``): 31,968 buffers, 22,480 logic cells,
10,996 flops and 371 clock gates. The top's logic sits in a band below
and between the memories and along the report stage at the east edge, at
the placement density of 0.62; the west end of the south strip and much of
the strip beside the memories hold no logic. Whether a lower density, which would spread the result table's
rows and the wires between them, costs more in wire and clock latency than
it saves in detours has not been tried.

Spread of the gated groups at placement (top_gated_groups_1)
------------------------------------------------------------

A scratch script (run with ``openroad -python``) read, for every clock gate
of the top's global placement (``3_3_place_gp.odb``), the registers on its
gated clock net and the half-perimeter of their box: 371 gated groups,
median 75.0 um, 90th percentile 107.3 um, largest 130.6 um; the 128 rows of
the result table, median 101.1 um, 90th percentile 117.0 um. Each row gates
22 registers, one for each bit, and each bit's registers of all 128 rows
feed one read multiplexer, so placement gathers the table by bit and spreads
each row across its width. The tree builder then gives each row two leaves
of 11, about 36 um wide each, which the router detours. A tree step that
splits such a gate into copies, each with the registers within a short
reach, before the tree is built, would give compact gated nets that the
tree balances; it has not been written or run.

The same measure on a scratch global placement at a density of 0.45 in
place of 0.62 (the flow's ``do-3_3_place_gp`` in a flow variant, from the
same placed inputs and pins) read a median of 83.5 um for all groups and
121.9 um for the result table's rows: a lower density spreads the rows
further. Its congestion and timing were not read.

What the tree step's hold buffers feed (top_hold_kinds_1)
--------------------------------------------------------

A scratch script (``openroad -python``) followed each hold buffer of the
top's tree-step database (``4_cts.odb``) forward through further hold
buffers to the pins that the chain reaches, and counted each buffer once
for each such pin: of the 6,225 hold buffers, 4,834 counts end on scan
inputs (SI), 1,606 on inputs of logic cells, 368 on memory write-data
pins, 137 on register D pins, 17 on memory address pins and 12 on reset
pins. By unit, 4,509 lie in the tap path (tracker, formatter, result
table). The scan chains are stitched by location at global placement,
before the tree, so neighbours in a chain can hang on leaves clocked tens
of ps apart, and a Q-to-SI path has almost no delay of its own. Ordering
each chain by clock leaf after the tree is built has not been tried.

The picture ``runs/release_7_top_a0_first.png`` is the first A0's final
database (``flow/scripts/render_layout.py``), the one that sign-off found
with the clock misses. The drawing counts 30,473 buffers against 22,480
logic cells, 10,996 flops and 371 clock gates. The buffers, hold buffers
for the most part, fill the bands between the memories and along the
bottom of the die.

Not run
-------

A routed repair that ends clean, and from it the top's final A0, GDS and B0
ECO. Also the sign-off of ``sme`` and ``sme_b0`` on them, flat timing, the
scan shift simulations, the own checks other than those below, the leakage
range check on the netlists, the hand-off and the mutant proofs.

These own checks were run on the first A0's final database, by hand with
``make -f scripts/checks/checks.mk``:

* insertion delay: largest 564.5 ps against 595 ps, PASS;
* SLVT share: 9.4% against 25%, PASS;
* hold-buffer share: 9.23% against 10%, PASS. There were 11,668 hold
  buffers, against 6.82% in release_5, with the 6,225 of the tree step.

The detailed-routed top before its routed repair (``5_3_fillcell.odb``,
drawn by ``flow/scripts/render_layout.py``) is
``runs/release_7_top_route.png``: the four partitions along the north edge,
the seven memories and the top logic below them, the report output stage at
the east edge.
