Top whole sign-off, second run
==============================

``signoff run signoff/sme.toml -j 6 --out build/signoff/sme`` on the top's
final database of top_final_1 (route of top_route_1, tree of top_cts_7),
now with its GDS (``make top-gds``, which merges the partition's GDS of
partition_route_5) and with the partition views written from the partition's
final database, one corner a session. Configuration and bench of commit
37d22de. The top's own stages were not run again (``-o`` on top-netlist to
top-final), so its tree and hold repair still follow the earlier views,
written from the partition's global-route database.

Verdicts
--------

.. code-block:: text

   PASS  lock, size, design, structure, parasitics, crossings, corners, placement,
         grid, bench (13 of 13), exceptions, constrained, sdc, coverage, gatesim
         (18 of 18), macros, mutants (four survivors), goals
   FAIL  power        passes its items (18.03 mW, workload, func, SS); fails only
                      because the pending row sme:power is no longer needed
   FAIL  lvs          passes its items; fails only because the row sme:lvs is no
                      longer needed
   OPEN  electrical   test_mode unbuffered (2.562 ns at SS), four scan-out ports
                      without a buffer
   OPEN  slack        hold -43.0 ps (SS, 80 endpoints), -37.3 ps (FF, 101 endpoints),
                      u_partN/tap_tdata into u_tap_path.u_retimeN; removal -41.8 ps
                      (shift, rst_n into u_core_reset_sync); setup +1.8 ps
   OPEN  clocks       u_smp3_ready 46.5 ps from the mean at FF (bound 44.4 ps)
   OPEN  equiv        32 partition scan inputs rewired by stitching (tool: row)
   OPEN  rtl          register names lost in synthesis
   OPEN  routing      3 rectangle-only markers on clknet_trunk10689
   OPEN  drc          M4.W.3 10, M5.AUX.3 8, M5.W.3 2 at trunk width steps
                      (244 of 1,219 windows)
   OPEN  ir           VSS 3.70% (23.3 mV at 330.8, 102.6 um), VDD 1.11%
   OPEN  levels       the partition's own run does not pass
   OPEN  record       not recorded
   figures: synth_cells=28217 cell_area_um2=4672.7 power_mw=18.03
            setup_slack_ns=0.001773 hold_slack_ns=-0.043007 ir_drop_pct=3.70
            drc_violations=20 router_violations=3
   SIGNOFF FAIL sme (not signed off): 18 passed

Against top_signoff_1
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - top_signoff_1
     - top_signoff_2
   * - hold, SS / FF
     - -4.6 / -5.8 ps
     - -43.0 / -37.3 ps
   * - drc, lvs, power, ir
     - not run (no GDS)
     - drc 20 markers, lvs pass, power 18.03 mW, ir VSS 3.70%
   * - structure, crossings, grid
     - fail (configuration)
     - pass

Diagnosis and what follows
--------------------------

- slack: the new hold misses all end at the retiming registers behind the
  partitions' tap streams and are read through the views. Flat timing of both
  final netlists with their own parasitics (top_checks_2) has the same paths at
  +7.8 ps or more. The cause was in the views: they were written without wire
  parasitics, since the extracted ones never reached the timer. With the views
  corrected, the timing checks were run again (top_timing_3): hold -4.6 ps at
  SS and -5.8 ps at FF, as in top_signoff_1.
- ir: this run's power check ran before the partition's own run had written
  its power, so the partitions counted only as their views state. Run again
  with it (top_power_2): 117.27 mW, VSS 4.32% and VDD 3.33%.
- drc and routing: the top's trunk rule still doubles the width on M2 to M7;
  the partition's detailed-route hook (double width from M5 up) is the fix to
  carry over, and the partitions' clk pins are drawn at the default width.
- power and lvs now pass; their pending rows are removed.
- levels: at the top the partitions count only as their views state their
  power until the partition's own run passes.
