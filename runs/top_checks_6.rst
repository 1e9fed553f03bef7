Own checks and scan shift on the top of top_route_14 (top_checks_6)
===================================================================

``make -k -f scripts/checks/checks.mk checks CHECK_THREADS=4`` and the two
``scripts/scan_shift_sim.py`` runs of ``make signoff``, on the final
databases of release_2's partition and top_route_14, with the parasitics and
netlists of partition_signoff_3 and top_signoff_10:

.. code-block:: text

   slvt share 13.7% (partition), 8.1% (top), limit 25%                    PASS
   partition outline                                                       PASS
   4 partitions, widest channel 10.44 um, limit 12 um                      PASS
   insertion delay 262.1 ps (partition, limit 350), 534.6 ps (top, limit 595) PASS
   hold buffer share 5.03% (partition A0), 7.64% (top A0), 4.97% (partition B0) PASS
   no database build/sme/results/asap7/sme/b0/6_final.odb                  FAIL (top B0 not built)
   b0 work list 101 of 1271 (partition), 214 of 1239 (top)                 PASS
   flat func slow setup +8.8 ps, hold +4.8 ps; fast hold +2.9 ps
   flat shift slow setup +463.2 ps, hold +9.0 ps; fast hold +2.9 ps        PASS
   20 control outputs, 0 unknown samples                                   PASS
   scan shift: partition 8 of 8 chains (6,506 flops), top 9 of 9 chains (32,425 flops) PASS

The one failure is the top B0's hold-buffer share, whose database did not
exist when the checks ran.
