=================
Integration notes
=================

Cavaillon-SME is delivered as the hard block ``sme``, which contains four
placed copies of the hard partition ``sme_partition``. The SoC carries two
engines, one for each 64-antenna cell, and each engine is integrated on its
own. These notes list what the chip must provide and what the block hands
over. Port lists, budgets and register details are in *Cavaillon-SME
interface*.

Clocks
======

``clk`` is the core clock at 1.125 GHz, synchronous with the front-end FFT
that drives the sample ports and with the channel estimator. The block's
insertion delay from its ``clk`` pin is at most 595 ps. Port budgets count from
the mean clock arrival at the block's registers, so the chip balances the
neighbours' launching and capturing registers to that arrival, taken from the
block's timing model.

``fabric_clk`` is the AHB-Lite clock at 400 MHz. It has no phase relation to
``clk``, and each crossing inside the block is synchronized.

In scan shift the tester drives both clock ports at 100 MHz. The block creates
no clock apart from the gated branches of its clock gates.

Resets
======

``rst_n`` resets the core domain and ``fabric_rst_n`` the AHB-Lite slave. Both
are active low, may be asserted at any time without a clock and are released
through synchronizers inside the block, so the chip needs no further reset
synchronizer for them. Either may be asserted alone while the other
domain runs. A core reset loses the segment in flight and the records not yet
sent. A fabric reset leaves the measurement running. The effects at each port
are given in *Cavaillon-SME interface*, Resets at the ports.

A core reset of any length, even one that no clock edge sees, ends with ERROR
every core-domain access that the fabric side has not completed when it sees
the reset (*Cavaillon-SME interface*, Core reset alone), and software retries
it.

``test_mode`` makes the synchronizer outputs follow the reset ports, so that
the tester controls reset during capture. It is tied to 0 in functional
operation, as is ``scan_en``.

In shift mode ``rst_n`` and ``fabric_rst_n`` are timed as ordinary inputs into
the reset synchronizers, with a minimum input delay of 0 from the mean clock
arrival at the registers. The top's routed repair asks 15 ps more hold of the
two inputs than the constraints do (``flow/scripts/top_routed_clock.tcl``),
because flat timing of both final netlists read that path 7.0 ps short of hold
at SS where the top alone met it (top_checks_4); with the extra delay flat
timing read +11.0 ps (top_checks_5). The chip's reset drivers need no more than
the constraints' budget.

Sample and report streams
=========================

The four sample ports connect, in partition order from west to east, to the
FFT outputs for antennas 0 to 15, 16 to 31, 32 to 47 and 48 to 63. The source
must not stall and cannot be stalled. A sample offered while ``smpN_tready`` is
low is lost. ``slot_strobe`` comes from the slot timer of the same cell.

The report port drives the L1 post-processing. The 700-cycle report latency
holds while its ``rpt_tready`` stays high, for every SRS list and for PUCCH
lists of at most 16 users a PRB. While it is low, the block holds up
to 257 records and then refuses whole segments, counting them in
``RPT_DROPS``.

Throughput and report latency
-----------------------------

On the workload of the sign-off bench, the RTL and the final netlists of A0
and B0 at both levels, simulated at gate level, take 4,081 cycles from one
segment to the next (at most 4,096) and send each record 598 cycles after the
last subcarrier of its segment (at most 700), in run ``release_3``.

AHB-Lite
========

The slave decodes ``haddr[15:0]``, so the interconnect gives it a 64 KiB
window and drives ``hsel`` for it. Only ``ID`` (0x0000), the registers from
0x0100 to 0x0197 and the context table from 0x1000 to 0x13FF are mapped, and
the other addresses in the window answer ERROR. Accesses are single 32-bit
words. Bursts are taken as a series of single accesses, and ``hprot`` is not
used. Writes are not posted, and an access to anything but ``ID`` has wait
states while it crosses into the core clock.

Software writes descriptors and contexts only while no segment using them is
in flight, and retries a core-domain access that ends with ERROR after a core
reset.

Scan
====

``scan_in[7:0]`` and ``scan_out[7:0]`` are eight chains on ``clk``, each running
through the same chain of partitions 0 to 3 and then through part of the top's
core flops. ``scan_in[8]`` and ``scan_out[8]`` are one chain on
``fabric_clk``. The chain list of the top's clock tree step, which orders
the chains by clock leaf, gives each chain's elements in shift order. In shift, ``scan_en`` and ``test_mode`` are held at 1 and both
clocks run at 100 MHz. All chains pass their data upright.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the SS corner.
Its M8 and M9 mesh takes the supply from bump sites above it, and M8 and M9
are not used for signals. The block's static IR-drop limit is shared as 1.5% from the
bumps to the partitions' supply pins and 0.5% inside each partition from its
own pins. The chip's grid above the bumps is outside this budget.

The block's sign-off assumes these bump sites, which the chip's bump map must
provide or improve on. Each bump lands on a pad 16 um square. The VDD bumps are
at x = 8.88 um and the VSS bumps at x = 28.08 um from the west edge, then every
43.2 um along x, in rows at y = 30, 80, 130, 180 and 230 um, so 60 bumps a
rail. Each pad is centred on an M9 strap of its rail (1.6 um wide, 7.2 um
pitch a rail), and the straps of its rail at 7.2 um on either side lie under it
too, so the pad feeds three straps over its 16 um length (two in the westmost
VDD column). The top's sign-off configuration gives each pad as that
footprint, points 1.6 um apart along the straps, as its ``power.sources``,
which a script writes from the outline and these sites. The block's power at
the workload's activity is 122.3 mW in A0 and 122.9 mW in B0 at SS, with each
partition at its own run's 25.9 mW and 26.0 mW (run ``release_3``; estimates,
since the memories have typical-only models). The drop in the same run is 0.90%
(A0) and 0.91% (B0) from the bump sites to the partitions' pins and 0.30%
inside the partition, 1.21% in all against the 2% of the two shares.

Physical views
==============

The die is 518.327 x 261.9 um (run ``release_3``), with the sample
ports on the north edge, the report stream and ``slot_strobe`` on the east
edge, and AHB-Lite, clocks, resets and test ports on the south edge. The block
routes signals up to M7.

Routed repair of the top
------------------------

After detailed routing, the top's routed repair (``flow/scripts/routed_repair.tcl``
with the top's hook ``flow/scripts/top_routed_clock.tcl``) works on the
extracted routing. It sets each port group's delay chain again so that the
registers behind the report and ready ports stay within 25 ps of the mean
clock arrival at both corners, and gives a register more than 60 um from the
leaf buffer that clocks it a clock buffer half-way between the two. In
top_route_15 that was ``part_rst_n[0]``, 94.3 um from its leaf; with the
buffer half-way, the buffer's input reads 32.2 ps at SS, where a buffer beside
the register had left its input at 107.4 ps (top_b0_signoff_2). It then
repairs data transitions with a 10% margin, setup with a 10 ps margin and hold
with the routed hold margin, and buffers missed macro pins.

The repair's route takes the nets that the repair changed first and reads the
router's markers after each pass, in the same way as the B0 rounds below
(``flow/scripts/top_route_cleanup.tcl``). Nets named in a marker are routed
again, then the data nets of the cells within 1 um and 3 um of a marker on a
data net; markers that name only clock wires that the repair left alone are
accepted. On the routed top of rebuild_3 the repair's 101 nets routed clean at
the first step (routed_repair_touched_1). If markers remain after the last
step, the repair falls back to the method of release 1.0: every net but the
supplies loses its wires, the whole top is routed again from the guides, and
up to two clean-ups route the data nets around the markers again. That
fallback was needed in 1.0 because a detailed route run again on the routed
top stopped on a pin without an access point with no change made, and a route
of the changed nets alone ended with 55 markers that no pass reduced
(top_route_12).

The routed setup repair removes no buffer (``-skip_buffer_removal``): a
removed buffer left the incremental global route with a net whose route no
longer met its pin, and the repair stopped with GRT-0703 (rebuild_3).

Report output stage
-------------------

``rpt_tready`` arrives 445 ps into the cycle and reaches only the report
unit's output stage. After global placement, every cell of its fan-out cone
(243 cells, 66 of them registers) that lies more than 40 um from the median
place of the cone's registers is moved there, ahead of the scan stitch and of
legalization (``flow/scripts/top_report_stage.tcl``). Without it, placement
drew part of the stage toward the report buffer's state registers, 60 to
135 um west, and the tready path missed setup by 15.2 ps after routing
(rebuild_3).

Hand-off set
------------

``make handoff`` collects the views of both levels in both steppings under
``build/handoff``, one folder for each level and stepping (``sme/a0``,
``sme/b0``, ``sme_partition/a0``, ``sme_partition/b0``). A0 is the base
database that the flow builds, and B0 the database of the ECO described below.
Each folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Corner or mode
   * - ``sme.gds``
     - Layout of the final database. The top's layout contains the partition's
       layout of the same stepping. The memories are empty cells, because the
       kit has no layout for them.
     - all
   * - ``sme.lef``
     - Abstract with the outline, the pins and an obstruction over every
       layer that the block uses.
     - all
   * - ``sme.v``
     - Final netlist, without fill and tap cells.
     - all
   * - ``sme_slow.lib``, ``sme_typical.lib``, ``sme_fast.lib``
     - Timing model of the block.
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``sme_slow.spef``, ``sme_typical.spef``, ``sme_fast.spef``
     - Parasitics extracted from the routed final database.
     - SS, TT, FF
   * - ``sme_func.sdc``, ``sme_shift.sdc``
     - Constraints of the mode as sign-off applies them.
     - ``func``, ``shift``

The chip places the block from its abstract and times it at each corner with
that corner's model. A flat check across the block's boundary reads the
netlist, the corner's SPEF and the mode's SDC instead. The top is itself built
this way. It places ``sme_partition`` from the partition's abstract, times it
with the partition's models at SS and FF (and TT in sign-off) and merges the
partition's GDS at the end. The top's B0 ECO and its B0 sign-off take the
partition's B0 views in the same way.

Each timing model is written by ``write_timing_model`` in a session of its own
that loads only its corner's libraries, because with several corners loaded
every model took the slow corner's clock-to-output. The session reads the
level's implementation SDC with every ``set_driving_cell`` removed, since the
model would otherwise count the driver of the clock port into every arc. It
then reads the routed parasitics from a SPEF, propagates the clock through the
built tree and sets the source latency to zero, so every arc starts at the
block's own clock pin and includes its insertion delay. The implementation SDC
holds ``test_mode`` at 0 and leaves ``scan_en`` free, so the models have arcs
for the scan ports as well as the functional ones, and none for ``test_mode``.

The partition's models are those that ``make partition-views`` and
``make partition-b0-views`` wrote for the top. The hand-off runs the flow's
own view stage first, which keeps them while the final database is unchanged
and writes them again otherwise, and then copies them. The top's models are
written by the hand-off targets in the same way, from the parasitics of the
final report, with the partitions timed by their models of the same stepping.

Each model states a clocked output at its latest arrival only, because
``write_timing_model`` keeps no earliest one, and the timer then applies its
early derate to that late figure. On the partition's B0 models of
``release_4`` the top read every partition output 17.4 to 24.3 ps later at FF
than flat timing of both netlists read its earliest arrival (run
``partition_view_hold``). A hold check through a model is therefore optimistic
by about that much on a path that leaves the block. The top's B0 rounds time
the partitions' delay arcs with an early derate of 0.83 for that reason. The
top's A0 flow and the level sign-off runs read the models without it, and
flat timing decides. The chip should leave the same margin on paths from the
block's outputs, or check them flat.

ASAP7 has one extraction rule set, so the corners share one extraction and the
three SPEF files of a folder are copies of the final report's. The corner
differs only in the cell libraries.

The SDC of each level is one committed file for both modes, chosen by
``SIGNOFF_MODE``, and the implementation flow reads it in a third mode of its
own. The hand-off SDC of a mode is written by the timer (``write_sdc``) after
that file has been read the way sign-off reads it: ``SIGNOFF_MODE`` set to the
mode, the clock tree propagated and the routed parasitics loaded at all three
corners. For B0 the ECO constraints (``eco/constraints/b0.sdc``) follow the
level's SDC, as in the B0 sign-off configurations. The written file is plain
SDC. Each port delay names the register clock pin nearest the mean clock
arrival as its reference pin, so the budgets count from the same point as in
sign-off without the sign-off tool's scripts. The driving cell and port load
that sign-off assumes are kept in it.

B0 ECO
------

The B-stepping limits raise the hold uncertainty to 10 ps and lower the data
transition limit to 100 ps (``eco/constraints/b0.sdc``). The A0 databases stay
as they are and make rebuilds them. ``make top-b0`` runs the ECO on the top's
routed A0 final database in the flow variant ``b0``. ``make partition-b0`` runs
the same first round on the partition's in the variant ``b0_first``, and then
repairs the extracted routing of that round in the variant ``b0``. Both first
rounds read the parasitics of the A0 final report. The top's ECO times the
partitions by their B0 views and waits for the partition's ECO.

The ECO starts (``eco/b0_start.tcl``) by recording every A0 instance with its
cell and location, and every net with its pins. Fill and tap cells are left out
of the count, and 3% of the remaining instances is the cap on added and resized
cells. The clock tree is held as built. Every net with a clock pin and every
buffer or inverter that drives one is marked dont_touch. Registers, macros and
clock gates stay free, because the resizer refuses a hold or slew buffer in
front of a dont_touch pin, and a check after legalization stops the run if any
cell on a clock net was resized or moved. The fill cells are removed and an
incremental global route is opened. Unchanged nets keep their extracted
parasitics, and each net that a repair changes is estimated from its Steiner
tree.

The repair (``eco/partition_b0.tcl``, ``eco/top_b0.tcl``) mends data
transitions with a 10% margin, then hold at both corners with a 3 ps margin,
then setup without pin swapping or gate cloning, and transitions once more on
the nets that the hold buffers loaded. The top's setup repair also leaves out
buffer removal, in the first round and in the rounds on the extracted routing
(``eco/top_b0_extracted.tcl`` wraps the partition's script for this): removing
a buffer from a net with only part of its global routing stopped the top's
first round with GRT-0703 (top_b0_1). The margins cover the difference between
the Steiner estimate of a new net and its routed wire. The top first gives a
buffer beside its pin to every output that a partition drives directly, such as
the stitched scan outputs. It also buffers ``test_mode`` at its port and runs
the first transition repair with the case analysis on ``test_mode`` lifted,
because the flow holds ``test_mode`` at 0 and its net repair never sees that
net.

The top's rounds time the partitions' delay arcs with an early derate of 0.83
in place of the constraints' 0.95, set on the four partition instances after
every read of the constraints and left out of the constraints that the rounds
write. The partition's fast view states each output at its latest arrival, and
without the derate the rounds left ``u_smp1_ready.ready_q`` 1.2 ps short of
hold in flat timing (``release_4``). With it the rounds repair that path,
and flat timing of the B0 netlists passes (``top_b0_9``).

The finish (``eco/b0_finish.tcl``) locks every A0 cell that kept its cell type,
so the detailed placement legalizes only the new and resized cells. It counts
the added, resized and moved cells and stops with an error when the added and
resized cells exceed the cap, when a cell on a clock net changed or when a
clock net would be rerouted.

Every net whose pins changed, or that touches a changed cell, loses its old
wires and is routed again, first globally and then in detail. All other wires
stay as routed. Where the detailed router stops on a pin without an access
point, the data nets of that pin's cell are rerouted too, in up to six
attempts. The fill cells are then placed again and the database is written.
Only then is the routing extracted and timed, because the extraction rewrites
the wires that it reads and drops the router's patches. The flow's own final
report and GDS stages finish the ``b0`` database, and the top's GDS merges the
B0 partition. The log of the ECO (``6_0_eco.log`` of the variant) gives the
counts and the timing before the repair, after placement and after routing.

The top's ECO routes the touched nets alone too (``eco/top_b0_common.tcl``),
and reads the router's marker report after each pass. The data nets that a
marker names are rerouted once. Markers that name no clock net widen the set
to every data net of the cells within 1 um and then 3 um of them. Markers
left only on clock wires end the route, because a new session reads such
markers on the unchanged database too (route_noop_1) and sign-off does not
count them. If data markers remain after the last step, every data net is
routed again from its guide. Clock nets keep their wires throughout. In
top_b0_8 the three routes took 1,505, 128 and 16 nets and each was clean at
its first step. The databases of release 1.0 were made before this change,
with every data net rerouted in each round (29,980 in release_3). The top's
rounds on the extracted routing repair hold to 6 ps and setup to 8 ps, and a
last step puts a hold buffer in front of each endpoint that the repair left
under its margin.

The partition's routed wires can exceed the Steiner estimate that the first
round repaired to, so ``make partition-b0-extracted`` (``eco/b0_extracted.tcl``)
works on the extracted routing of the first round. Its session reads the
first round's database with the same constraints and the clock tree held in
the same way, and records the A0 cells from the A0 final database. The
routing is extracted in a session of its own on each written database, so
that the database keeps the router's patches. A round then runs while any pin
is over the transition limit or any setup or hold slack is negative, at most
three times. It repairs data transitions with a 5% margin, hold with a 1 ps
margin and setup, all on the extracted parasitics of the unchanged nets and
the Steiner estimate of the changed ones. It legalizes only the new and
resized cells of the round, reroutes the nets whose pins changed with the same
retry on DRT-1231, places the fill and writes ``6_1_fill`` of the variant
``b0``, which is then extracted and timed again. The cap and the clock-tree
checks of the first round apply to every round, and the cells are counted
against the A0 database over both stages. The log ``6_0_extracted.log`` gives
the timing, the transition misses and the counts after extraction and after
each round. ``PARTITION_B0_FIRST`` can be emptied on the command line to start
from a first-round database already in the build folder.

The B0 sign-off configurations (``signoff/sme_partition_b0.toml``,
``signoff/sme_b0.toml``) include the same limits, give each clock a hold
uncertainty of 10 ps and hold the logic, clock tree, ports, pins, pin order and
outline to the A0 final database in their ``[frozen]`` table. Each states its
cap on added and resized cells as a goal, 3% of the instances of the A0
database of its level. The hold-buffer share of cell area (at most 10%) is not
checked by the ECO. The project's own check ``check-hold_buffer_share``
measures it on the database that ``CHECK_PARTITION_ODB`` or ``CHECK_TOP_ODB``
names.

Make targets
============

The targets need only the checkout and the installed tools. A flow stage runs
again only when the content of one of its inputs or settings has changed.
``FLOW_CORES`` sets the flow's thread count and ``THREADS`` that of the
sign-off tool.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``generated``, ``check-generated``
     - Write the ROM tables, the test vectors and the bump sources, or check
       that the committed ones match their generators.
   * - ``model-test``
     - Unit tests of the reference model.
   * - ``func``
     - Sign-off function checks of ``sme``: lock, design, testbench,
       coverage and mutants.
   * - ``func-partition``
     - Lock and design checks of ``sme_partition``.
   * - ``early-partition``, ``early``
     - Early sign-off on the placed partition and on the top's synthesized
       netlist.
   * - ``floorplan-check``
     - Floorplan and scan check of the placed partition, after its self-test.
   * - ``ci``
     - ``ci-function`` (``check-generated``, ``model-test``, ``func``,
       ``func-partition``) and ``ci-flow`` (``early-partition``, ``early-ci``,
       ``floorplan-check``) side by side. ``early-ci`` synthesizes the top
       against views of the placed partition.
   * - ``macro-liberty``
     - Run-time copies of the macro Liberty files without power groups.
   * - ``partition-netlist``, ``partition-synth``, ``partition-floorplan``,
       ``partition-place``
     - Partition synthesis, floorplan with scan flops, and placement with
       chain stitching and the placement checks.
   * - ``partition-cts``, ``partition-grt``, ``partition-route-only``,
       ``partition-route``, ``partition-final``
     - Partition clock tree with setup and hold repair, global and detailed
       routing, hold repair on the routed database, and the final database
       with its GDS.
   * - ``partition-views``
     - Partition LEF and Liberty models (slow, fast and typical) from the
       final database, with the clock tree propagated and extracted
       parasitics.
   * - ``top-netlist``, ``top-synth``, ``top-floorplan``, ``top-place``,
       ``top-cts``
     - The same stages for the top, with the partitions as blocks, up to the
       clock tree. ``all`` is ``top-place``.
   * - ``top-grt``, ``top-route-only``, ``top-route``, ``top-final``,
       ``top-gds``
     - Top global and detailed routing, hold repair on the routed database,
       the final database, and the GDS with the partition's layout merged.
   * - ``partition-b0-first``, ``partition-b0-extracted``, ``partition-b0``,
       ``partition-b0-views``, ``top-b0``
     - The partition's first B0 round on the A0 database, its rounds on the
       extracted routing, and the whole partition ECO with its final database
       and GDS. The top's B0 ECO and the partition's B0 views.
   * - ``handoff-partition``, ``handoff-top``, ``handoff-partition-b0``,
       ``handoff-top-b0``, ``handoff``
     - The hand-off set of one level and stepping, or of all four. These
       targets build no database and stop when a final database is missing.
   * - ``signoff-partition``, ``signoff-top``, ``signoff``
     - Sign-off of the A0 partition and top. ``signoff`` adds the scan shift
       simulations of both levels and the project's own checks.
   * - ``partition-picture``, ``partition-cts-picture``,
       ``partition-routed-picture``, ``top-picture``, ``top-routed-picture``
     - Layout pictures of a stage.
   * - ``clean``
     - Removes the build area.

The top takes the partition views from the final partition database, so every
top target and ``early`` run the partition through routing first. The
project's own checks of the targets that sign-off does not measure are run
with ``make -f scripts/checks/checks.mk checks``, and ``check-selftest`` shows
each of them failing on a bad input. ``signoff`` also runs the B0 ECO of
both levels and their B0 sign-off configurations.

What is built
=============

Release 1.1 (``release_5``, commit 9595be0) is the last release whose items
were all built and signed off in one make run from an empty build folder. The
current RTL differs from it in the window tracker, record formatter, slot
strobe and core reset, and the partition's flow constraints time scan data in
one period. For it the partition is rebuilt and signed off, and the top is
being laid out.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - State
     - Run
   * - RTL function checks (lock, design, testbench, coverage, mutants)
     - pass, 16 of 16 bench items, mutants 93.3% / 90% at the top
     - ``function_checks_6``
   * - Partition A0 (GDS, netlist, views, SPEF)
     - SIGNOFF PASS, setup +87.9 ps, hold +10.5 ps; clock-path
       transitions 62.0 ps at most (own check)
     - ``release_9``
   * - Partition B0
     - 728 of 1,267 cells, SIGNOFF PASS, setup +65.9 ps, hold +2.9 ps;
       clock-path transitions 62.0 ps at most (own check)
     - ``release_9``
   * - Top A0 and B0 of the current RTL
     - A0 rebuilt on the partition with the clock port buffer; its
       sign-off failed on one hold miss of -4.92 ps at FF, on the port
       skew of six input registers (60.9 ps against 44.4 ps) and, by the
       own check, on 13 clock buffer inputs over 80 ps. Hold buffers take
       3.03% of its cell area. No B0 of the current RTL has been built
       on this machine
     - ``release_9``
   * - Top A0 and B0 of release 1.1
     - SIGNOFF PASS, A0 +2.4 / +6.1 ps, B0 1,050 of 1,212 cells,
       +1.9 / +6.0 ps
     - ``release_5``
   * - Hand-off sets of both levels, A0 and B0 (``make handoff``)
     - built for release 1.1
     - ``release_5``

Timing figures of paths through the macros rest on typical-only macro models
and are estimates.

Open items
==========

These misses are listed among the open items of sign-off and stay until they
are closed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Partition cell count
     - 37,047 synthesized cells at ``IDFT_WIDTH`` 10, 1.37 times the
       specification's estimate of 27,000 (run ``partition_signoff_2``).
   * - Planned cell limits
     - The locked limits plan 54,000 cells for ``sme_partition`` and 32,000
       for ``sme``, twice the specification's estimates, so the size check is
       looser than the estimate.
   * - Top of the current RTL
     - Not yet signed off (``top_release_1_2``). The B0 of a
       clean-checkout build of d38e608 on another machine failed sign-off
       on data slew (138.6 ps at SS against 100 ps), setup in function
       mode (-6.3 ps) and hold in shift mode (-10.7 ps); the mends of its
       setup and hold misses have not run at the top, and the slew miss
       has no fix yet. The hold-buffer share after the B0 ECO has not been
       measured (``top_hold_buffers``).
   * - Clock-path transitions
     - The constraints hold every clock-path pin to 80 ps, which this
       machine's sign-off tool does not judge; the own check
       ``check-clock_slew`` does. Both partition databases meet it
       (62.0 ps at most). The top's A0 of ``release_9`` has 13 pins over at
       SS, up to 101.5 ps; its routed repair ran without the repair of
       clock buffer inputs, which left none over 73.7 ps in a scratch
       variant on the same detailed route.
   * - Hold through the partition's views
     - The partition's timing views state each output at its latest
       arrival, so the top's A0 flow and the level sign-off runs read hold
       on paths from partition outputs 17.4 to 24.3 ps optimistically (run
       ``partition_view_hold``); the top's B0 rounds derate for it, and flat
       timing of A0 and B0 passes.

Release 1.0 signed off both levels in A0 and in B0 (``release_3``). Release
1.1 (``release_5``) signs them off again from an empty build folder, with
flat timing of the A0 and B0 netlists passing. The chip team should also
know these weaknesses of the flow: the B0 databases of release 1.0 were
routed with every data net rerouted in each round, which moved slack and data
slew at endpoints that a round did not touch; the touched-net route that
replaces it ran in ``release_4`` and ``release_5`` only on routes that came
out clean at their first step. Its widening steps first ran on the top in
``release_7`` and left two M3 markers against a supply net, which more
passes of the first step then cleared. Its fallback, a route of the whole
top, has not completed there. The touched-net route also takes up clock
leaves that the repair did not change, which is why the top's routed repair
checks its extracted result and repeats. Endpoints outside the changed nets still move by up to 10.5 ps of setup
in the first B0 round. Two builds from empty folders give byte-equal A0 and
B0 databases and GDS at both levels (``top_repeat_3``).
