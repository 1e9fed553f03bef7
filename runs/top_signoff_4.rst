Top sign-off of top_route_8 (top_signoff_4)
===========================================

``signoff run signoff/sme.toml -j 6 --record`` on the final database and GDS
of top_route_8 (commit 939e3c6), every check including bench, coverage,
mutants, drc and gatesim. The figures it wrote to runs/signoff.csv were not
committed, since the run fails.

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   FAIL  parasitics   8 of 41773 loaded nets have no or partial parasitics (unrouted or open?): net9220, ...
   FAIL  electrical   slew/func/SS: 22 pins over; worst _43106_/C 0.1592 ns (at most 0.15)
   FAIL  slack        setup/func/SS: -0.034112 ns, scan_in[1] to u_part0/scan_in[1]; 7 of 13736 endpoints miss
   FAIL  lvs          opens: 8 of 41894 nets open: net9220 (u_tap_path.u_pdp_history.g_ram[0].u_pdp_ram.u_macro/wd_in[55]
                      on M4 at 244.102 121.116 um does not reach place9222/Y), ...
   FAIL  routing      opens: 8 of 41892 signal nets open
   PASS  drc          3 of 3 items passed (281 of 1,404 windows drawn)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL sme (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, electrical

The four misses of top_signoff_3 are gone: the rtl check pairs every
register, the port-register skew is 38.9 ps against 44.4 ps, the die is
135,750 um2 and no output misses its budget. Three new causes remain.

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - setup, scan_in[1] to partition 0, -34.1 ps in func mode
     - the flow gave paths into scan inputs the shift period, while func
       mode times them in one cycle (scan_en = 0 disables neither the SI arcs
       nor the partition views' scan_in arcs); the flow never repaired them,
       and the path runs through five BUFx3 over about 340 um
     - the flow keeps one period on scan data paths (commit ce6bfc9 of the
       constraints, run top_route_9)
   * - opens, eight write-data pins of g_ram[0] (lvs, routing, parasitics)
     - the detailed router ended the eight nets at the east column and never
       reached the west macro's pins, reporting no violation; routed again
       on this database, it still missed seven of them
     - the routed repair finds every macro pin that its net's routing does
       not reach and puts a buffer beside it
   * - slew, 22 pins of one net with 36 loads, up to 159.2 ps
     - placement repaired the net on the Steiner estimate only
     - the routed repair repairs slew on the extracted wires, at a 5% margin

Other figures: hold +7.5 ps (FF), setup +121.2 ps at TT and +178.2 ps at FF,
IR drop 0.90%, clock slew 55.7 ps, 122.1 mW, drc 0 judged markers.
