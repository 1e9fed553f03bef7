Top own checks, second run
==========================

``make -f scripts/checks/checks.mk`` with the top targets and flat timing,
on the top's final database of top_final_1, the partition views of the final
partition database, and the parasitics that top_signoff_2 and
partition_signoff_1 extracted; commit 37d22de. The scan shift simulation ran
on both final netlists that sign-off exported.

.. code-block:: text

   slvt share 8.3%, limit 25%                                         CHECK slvt_share PASS
   4 partitions, widest channel 11.37 um, limit 12 um                 CHECK top_channels PASS
   6102 clock pins of this level, 7 of them on macros,
   largest 478.0 ps at u_smp3_ready.ready_q$_DFF_PN0_/CLK, limit 595 ps  CHECK insertion_delay PASS
   hold buffer share 2.77%, limit 10%                                 CHECK hold_buffer_share PASS
   hold endpoints under 5 ps at ff 889, worst -42.3 ps
   data nets over 100 ps at ss 365, worst 2562.4 ps on test_mode
   b0 work list 1254, limit 952 (3% of the instances)                 CHECK b0_worklist FAIL
   flat func slow setup wns 9.1 ps tns 0.0 ps
   flat func slow hold wns -30.6 ps tns -102.5 ps
   flat func fast hold wns -6.7 ps tns -89.5 ps
   flat shift slow setup wns 469.4 ps tns 0.0 ps
   flat shift slow hold wns -79.8 ps tns -221.8 ps
   flat shift fast hold wns -29.1 ps tns -98.4 ps                     CHECK flat_timing FAIL
   20 control outputs, 0 unknown samples                              CHECK xcheck_sim PASS
   scan shift simulation: 9 chains, 31559 flops shifted, 31559 scan flops
   in the netlist, 9 passed, 0 failed

Flat timing's worst hold paths end at scan inputs of the record formatter
(u_user_list.entry[15][8] SI, -30.6 ps at SS) in function mode, and at the
reset synchronizers' RESETN pins in shift mode (-79.8 ps, the removal that
the flow SDC cuts). The paths from the partitions' tap streams into the
retiming registers, which the view-based sign-off has at -43 ps, are at
+7.8 ps or more here.

The B0 work list here read the partition views that lacked wire parasitics;
with the corrected views it is 1,179 (top_timing_3), against 1,167 in
top_checks_1. The slew half of it is still led by test_mode. The other checks
here do not read the views, or read only their clock pins' figure from the
partition's own extracted run.
