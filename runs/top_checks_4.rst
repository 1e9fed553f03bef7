Own checks on the top of top_route_10 (top_checks_4)
====================================================

``make -f scripts/checks/checks.mk`` targets on the final database of
top_route_10 (commit 9aaae04) and the parasitics that top_signoff_6 extracted
from it, with ``CHECK_THREADS=4``, and the scan shift simulation of
``make signoff`` on both final netlists.

.. code-block:: text

   slvt share 8.1%, limit 25%
   4 partitions, widest channel 10.44 um, limit 12 um
   hold buffer share 7.64%, limit 10%
   insertion delay largest 533.0 ps at u_tap_path.u_noise_floor.write_addr[5]$_DFFE_PP_/CLK, limit 595 ps
   b0 work list 196, limit 1239 (3% of the instances)
   flat func slow setup wns 6.2 ps tns 0.0 ps
   flat func slow hold wns 6.8 ps tns 0.0 ps
   flat func fast hold wns 3.7 ps tns 0.0 ps
   flat shift slow setup wns 463.9 ps tns 0.0 ps
   flat shift slow hold wns -7.0 ps tns -9.2 ps
   flat shift fast hold wns 3.7 ps tns 0.0 ps
   CHECK flat_timing FAIL
   20 control outputs, 0 unknown samples
   9 chains, 32425 flops shifted, 32425 scan flops in the netlist
   9 passed, 0 failed

Every check passes but flat timing. Flat timing now meets setup in func mode
(+6.2 ps, where top_checks_3 read -83.9 ps on scan_out[3]) and misses hold in
shift mode at SS on two endpoints of the core reset synchronizer, fed from
``rst_n``: ``core_reset_stage_n`` D at -7.0 ps and the removal of
``u_core_reset_sync.stage2_n`` at -2.2 ps. Sign-off, which times the
partitions by their views, meets both. In shift mode ``rst_n`` is an ordinary
input whose budget counts from the mean clock arrival, and flat timing counts
the partitions' registers into that mean, which moves the reference by a few
picoseconds. The miss is listed among the open items. The make target stops
at the failing check, so the four-state simulation was run on its own after
it.
