Release 1.2 build, first pass (release_6)
=========================================

Build folder ``/var/cache/cavaillon-sme/rel6/build`` of the clone
``/work/rel6`` (the folder of rebuild_5), brought forward to commit 8485c4c
and then to 359a7c3. Every flow stage is kept or run again by the content
digests of its inputs, so the partition's A0 and B0 stages of rebuild_5 were
kept (their inputs are unchanged since 1ca98a7) and the top's synthesis,
floorplan and placement of rebuild_5_top_place_2 (2d4a5a6) were kept at
8485c4c. The pass did not reach a routed top: it found a setup miss at
global route that needs a floorplan change, and the top was started again
from its floorplan at 359a7c3. Flow runs used 8 threads (``FLOW_CORES=8``),
sign-off runs 8 (``THREADS=8``).

Partition sign-off at 8485c4c
-----------------------------

``make -j1 -k signoff-partition signoff-partition-b0 FLOW_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record`` (the partition's sign-off bench simulates the top's
RTL, which is that of 2d4a5a6, and the case files of 8485c4c):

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
     - 45.9 s
     - 46.6 s

The recorded figures equal those of rebuild_5, so ``runs/signoff.csv`` did
not change.

Top at 8485c4c: tree and global route
-------------------------------------

``make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8``. The tree step
took 70 minutes, most of it in the port groups' delay chains (11 groups, 6 to
21 delay buffers each, every trial buffer followed by a timing update at both
corners). After it, on placement parasitics: setup -5.12 ps with -5.59 ps in
total, hold +6.13 ps; mean register arrival 449.4 ps at SS and 276.4 ps at FF,
partition clock pins 269.4 to 271.5 ps.

Global route (1 h 49 min) ended with no overflow (10.8% of the resources
used, 724,158 um of wire). Its repair_design (slew margin 35%) found 1,741
slew violations and took 32 minutes to insert 3,557 buffers in 1,581 nets and
resize 350 cells. Its setup repair went from -90.2 ps over 345 endpoints to
-76.2 ps over 6 (45 buffers removed, 44 inserted, 149 cells resized), and its
hold repair (margin 16 ps, 56 minutes) found 3,595 endpoints under the margin
and ended at -5.2 ps against it with 34 hold buffers. The setup misses, timed
on the global-route parasitics of the saved database (``report_checks
-format end``, the worst nine of core_clk):

.. code-block:: text

   u_part0/scan_in[1] (sme_partition)   1126.1 1203.4  -77.2 (VIOLATED)
   u_part0/scan_in[4] (sme_partition)   1137.5 1181.4  -43.9 (VIOLATED)
   u_part0/scan_in[3] (sme_partition)   1146.1 1176.2  -30.1 (VIOLATED)
   u_part0/scan_in[0] (sme_partition)   1166.2 1194.2  -28.0 (VIOLATED)
   u_part0/scan_in[5] (sme_partition)   1160.4 1183.3  -22.9 (VIOLATED)
   u_part0/scan_in[7] (sme_partition)   1165.9 1180.5  -14.6 (VIOLATED)
   _71170_/ENA (ICGx1_ASAP7_75t_R)      1173.0 1181.8   -8.7 (VIOLATED)
   u_core_regs.slot_strobe_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1286.3 1292.3   -6.0 (VIOLATED)
   u_tap_path.u_tracker.fetch_left[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1321.0 1325.2   -4.2 (VIOLATED)

The worst path runs from the port ``scan_in[1]``, at x = 262.6 um on the
south edge beside ``clk``, to partition 0's pin at (39.1, 138.2) um, about
360 um, through two BUFx12f: 117 ps and 90 ps of wire, 272 ps of slew at the
pin. The port's input delay of 400 ps counts from the mean register arrival
(536 ps on these parasitics), while partition 0's clock pin sees the clock at
247 ps and its view asks for the data 17.6 ps after that, which leaves about
158 ps from the port to the pin. Since the partition's flow constraints time
scan data in one period (release 1.2, item 5a), its views state the real
arcs of its scan inputs, and this path binds. The remaining misses of a few
ps are of the kind that the routed repair has closed before (top_route_15).

The detailed route had started when the pass was stopped.

Second top pass at 359a7c3
--------------------------

359a7c3 puts ``scan_in[7:0]`` on the south edge under partition 0's scan
inputs (x = 35.7 to 39.7 um), so the path crosses the 138 um of the strip;
``scan_in[8]`` stays beside ``clk``. The same make command started again
from the top's floorplan, which then ran again with every later top stage.

The floorplan and placement of the second pass finished: 46,283 cells after
placement, setup -0.05 ps with -0.05 ps in total and hold -9.44 ps before the
tree, PLACE CHECK PASS. On placement parasitics with ideal clocks the paths
from ``scan_in[0]``, ``[1]`` and ``[4]`` to partition 0 take 105 to 109 ps
from the port to the pin, through two buffers, where the first pass's path
from ``scan_in[1]`` took 232 ps. The placement is drawn in
``runs/release_6_top_place.png`` (``flow/scripts/render_layout.py`` on the
placed database): the four partitions along the north edge, the memories and
the top's logic in the strip below, with the strip under partition 0 left
to the scan input wires.

The second pass's tree step took 51 minutes (port groups of 1 to 24
registers, 5 to 20 delay buffers, every group within 17.5 ps of the mean).
Before its repair it read -204.6 ps of setup and -163.0 ps of hold with the
tree's latencies; after the repair, on placement parasitics: setup +0.35 ps,
no negative slack in total, hold +9.44 ps (margin 10 ps). Mean register
arrival 449.0 ps at SS and 276.3 ps at FF, partition clock pins 268.3 to
270.4 ps, balanced registers 437.1 to 596.7 ps.

Its global route (started 07:17 UTC) has no overflow (10.6% of the
resources used, 712,828 um of wire). repair_design found 1,714 slew
violations and inserted 3,445 buffers in 1,549 nets (29 minutes). The setup
repair then went from -73.5 ps over 417 endpoints (worst
``u_tap_path.u_tracker.fetch_left[4]``) to +0.15 ps with no violating
endpoint (18 buffers removed, 26 inserted, 223 cells resized); the scan
inputs of partition 0 are no longer among the misses. Its hold repair had
found 3,281 endpoints under the 16 ps margin and was running when the run was
stopped; the next pass starts again from the saved tree database.
