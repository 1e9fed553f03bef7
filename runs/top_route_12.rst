Top routed repair with markers left (top_route_12)
==================================================

The top of the make run release_2 (commit 83b83b5, empty build folder, the
flow files of release_1) came out of CTS and global route as release_1 did
(2,490 hold buffers after the tree, 38 after global route, setup -3.99 ps and
hold +6.56 ps) and out of the main detailed route with no marker. Its routed
repair did not repeat release_1's:

.. code-block:: text

   routed repair: before: setup +3.78 ps, hold -2.56 ps (against the 6 ps margin)
   routed repair: 1 missed macro pins buffered
   routed clock: 5 delay buffers on three port groups; part_rst_n[0] buffered beside its leaf
   repair_design: 3 buffers in 4 nets (load_slew21129, load_slew21130 BUFx16f, wire21128 BUFx16f)
   routed repair: 35 cells added, 1 resized, 69 nets rerouted
   [ERROR DRT-1231] Pin u_core_regs.seg_desc_b\[82\]$_SDFFE_PN0P_/SE does not have access point
   markers by pass (second attempt): 170 73 70 55 55 55 55
   routed repair: after: setup +7.47 ps, hold +4.03 ps

release_1 had added 32 cells, routed 63 nets in one attempt and ended with no
marker. The machine was replaced between the two runs; which stage first
differs was not found, since release_1's databases and logs were lost.

The 55 markers (5_4_repair_drc.rpt): 20 shorts, 13 metal spacing, 18
end-of-line keep-outs and 4 end-of-line spacings, at about a dozen places.
Fourteen lie along ``net8419`` on M6 at y = 51.712 um, the 56 um net from ``place8421`` to
the new ``wire21128`` on the ``rpt_tready`` path, where it crosses other nets
every 4 um; 21 around the pins of ``_34585_`` and its neighbours at (368 to
370, 40 to 44 um), on ``net21127`` of the new ``load_slew21130`` (22 loads);
seven between a clock trunk net and a supply rail or a data net on M2 at the
partitions' lower edge (y = 135.3 to 135.5 um), under the partitions' clock
pins.

Two trials on the same database:

- A clean-up that took out the wires of the 481 data nets named in the
  markers or on a cell within 0.5 um of one, and routed them again twice,
  ended both times with the same 55 markers.
- ``detailed_route`` run again on the main route's database with no change at
  all (reroute_test, six threads) stopped after 30% of its first pass on
  DRT-1231 at the same scan-enable pin.

Cause as far as read: the router of this machine, run again on the routed
top, loses the access points of pins whose wires it keeps, and the repair's
incremental route then cannot reach a clean result near them. The fix
(commit 878eab3): after its repairs the routed repair takes out the wires of
every net but the supplies and routes the whole top again from the guides, as
the main route did (top_route_13).
