Partition own checks, first run on the final database
====================================================

``make -f scripts/checks/checks.mk`` with the partition targets, on the final
database of partition_route_5 and the parasitics that partition_signoff_1
extracted (SS and FF), commit 37d22de. The scan shift simulation ran on the
final netlist that sign-off exported.

.. code-block:: text

   slvt share 10.4%, limit 25%                                      CHECK slvt_share PASS
   die 116.50 x 116.50 um, aspect 1.000, limit 0.9 to 1.1
   utilization 53.7%, target 53%, limit 48 to 58%                   CHECK partition_outline PASS
   6377 clock pins of this level, 8 of them on macros,
   largest 257.1 ps at u_correlator.u_pucch_buffer.g_entry[56].value[5]$_DFF_P_/CLK,
   limit 350 ps                                                     CHECK insertion_delay PASS
   hold buffer area 176.9 um2 in 2424 cells, share 2.92%, limit 10% CHECK hold_buffer_share PASS
   hold endpoints under 5 ps at ff 302, worst -7.2 ps
   data nets over 100 ps at ss 76, worst 135.4 ps on net7212
   b0 work list 378, limit 1192 (3% of the instances)               CHECK b0_worklist PASS

   scan shift simulation: 8 chains, 6369 flops shifted, 6369 scan flops in the
   netlist, 8 passed, 0 failed

The work list's hold figure uses the B0 hold limit (5 ps more uncertainty), so
its worst of -7.2 ps is the -2.2 ps miss of the sign-off run.
