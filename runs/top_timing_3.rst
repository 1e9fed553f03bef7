Partition views with extracted parasitics; top timing and power again
=====================================================================

The views that top_signoff_2 read had no wire parasitics. ``write_views.tcl``
extracted them from the final partition database but never read them into
the timer, which takes extracted parasitics only through a SPEF. In that
session the clock reached ``u_accumulator.tap_tdata[0]`` at 120.8 ps and the
output left at 225.9 ps (SS, min); with the SPEF written and read back, the
same session gives 154.9 ps and 297.1 ps, as flat timing does. Earlier views,
written from the global-route database with placement estimates, were not
affected. The script now writes and reads the SPEF (commit a970b50),
and ``make partition-views`` wrote all three views again.

``signoff run signoff/sme.toml -j 6 --only slack,clocks,electrical,corners
--out build/signoff/sme.timing3`` on the same top database as top_signoff_2,
with the corrected views:

.. code-block:: text

   OPEN  slack        hold/func/SS -4.6 ps (2 of 13,054 endpoints), u_tap_path.u_tracker.
                      delay_line[11][6] to result_sum[6] SI; hold/func/FF -5.8 ps
                      (19 endpoints, 57.9 ps in all), u_core_regs.wdata_q[2] to the
                      context memory's wd_in[2]; removal/shift/SS -41.8 ps, rst_n into
                      u_core_reset_sync.stage2_n; setup +1.8 ps
   OPEN  clocks       u_smp3_ready 46.5 ps from the mean at FF (bound 44.4 ps)
   OPEN  electrical   test_mode 2.757 ns at SS, four scan-out ports without a buffer
   PASS  corners

The tap-stream paths that failed by 43 ps through the earlier final views now
pass, as in flat timing. The B0 work list with the corrected views
(``make -f scripts/checks/checks.mk check-b0_worklist-top``) is 1,179 against
952: 804 hold endpoints under 5 ps at FF (worst -10.8 ps) and 375 data nets
over 100 ps at SS, test_mode worst.

Power and IR drop again (top_power_2)
-------------------------------------

``signoff run signoff/sme.toml -j 4 --only power,ir --out
build/signoff/sme.power2``, once the partition's own run had written its
power. top_signoff_2 had run its power check before that figure existed.

.. code-block:: text

   PASS  power        117.27 mW; each sme_partition counts with the 24.81 mW of its own run
   OPEN  ir           drop/VSS 4.3168 % (at most 1.5), 27.2 mV at wire10724 (330.804, 102.6)
                      drop/VDD 3.3276 % (at most 1.5), 21 mV at u_part2 (324.351, 162.384)

With the partitions' current the top's grid misses the drop limit on both
rails, as design review S5 expected. The grid and its feed points are the
next floorplan item.
