Partition whole sign-off, first run
===================================

``signoff run signoff/sme_partition.toml -j 6 --out build/signoff/sme_partition``
on the partition's final database and GDS (route of partition_route_5, tree
of partition_cts_2, frozen RTL of commit fc55890), with the configuration and
bench of commit 37d22de. It is the partition's first whole run, in both modes
at every corner.

Verdicts
--------

.. code-block:: text

   PASS  lock, size, design, equiv, grid, crossings, electrical, parasitics,
         corners, lvs, exceptions, constrained, clocks, sdc, power, bench (12 of 12),
         coverage, ir, macros, gatesim (18 of 18), mutants, rtl, placement
   FAIL  structure    8 unread inputs not listed: cfg_wdata[1], cfg_wdata[25] to [31]
   FAIL  slack        hold/func/FF and hold/shift/FF -2.2 ps, u_correlator.u_pucch_buffer.
                      g_entry[45].value[11] QN to g_entry[25].value[11] SI; 4 of 13,086
                      endpoints, 4.6 ps in all; setup +24.4 ps (func, SS)
   FAIL  routing      18 rectangle-only markers on M5 (clk at 58.23, 0.22 um and five
                      trunk joints on clknet_1_1__leaf_clk and clknet_3_6_0_clk_regs)
   FAIL  drc          M5.AUX.3 (M5 may not bend) 4, at (41.18, 100.39), (81.94, 75.06)
                      and beside them; M5.W.3 1 at (41.20, 100.31)
   ERROR record       runs/signoff.csv has no row for sme_partition
   N/A   antenna, levels, goals, faults, frozen, rebuilt

   figures: synth_cells=36318 cell_area_um2=6062.2 utilisation_pct=53.7
            setup_slack_ns=0.024353 hold_slack_ns=-0.002216 power_mw=24.81
            ir_drop_pct=0.22 clock_latency_ns=0.210 (SS, mean) clock_skew_ns=0.040
            lines 99.9% branches 99.7% mutants 86.7% / control 80.0%

Diagnosis and what follows
--------------------------

- structure: bits 1 and 25 to 31 of descriptor A are reserved, and the
  partition stores only the fields that it reads. They are listed under
  ``[[allow]]`` with that reason since the run, and the structure check then
  passes (``--only structure``, same database).
- slack: the four hold misses are scan-shift paths between neighbouring
  PUCCH-buffer entries at the fast corner, 2.2 ps short on the extracted
  parasitics. A hold repair with a margin on the routed database is the fix;
  the partition's B0 work list counts 302 hold endpoints under 5 ps at FF.
- routing and drc: the same six points. The M5 trunk wire of double width
  meets a pin joint of the default width on M5, and the width step breaks the
  rectangle-only rule; the clk port's pin is drawn at the default width. The
  DRC deck sees the step as a bend and an even-multiple width.
- mutants: six survivors at this level (the draw differs from the top's), each
  listed with the top's four in the pending list; the bars are met.
