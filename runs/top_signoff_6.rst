Top sign-off of top_route_10 (top_signoff_6)
============================================

``signoff run signoff/sme.toml -j 8 --record`` on the final database and GDS
of top_route_10 (commit 9aaae04), every check. The figures it wrote to
runs/signoff.csv were not committed, since the run fails.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst hold18984/A 0.1624 ns (at most 0.15),
                      u_tap_path.u_noise_floor.floor_valid_q$_SDFFE_PP0P_/QN 0.1613 ns (at most 0.15)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL sme (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_4
     - top_signoff_6
     - Limit
   * - worst setup / hold, both modes, SS TT FF
     - -34.1 / +7.5 ps
     - +4.8 / +3.7 ps
     - at least 0
   * - macro pins left open
     - 8
     - 0
     - 0
   * - data slew, pins over
     - 22 (159.2 ps)
     - 2 (162.4 ps)
     - 150 ps
   * - clock slew at TT
     - 55.7 ps
     - 48.8 ps
     - 60 ps
   * - port-register skew, worst corner
     - 38.9 ps
     - 40.3 ps (u_core_regs.slot_strobe_q at SS)
     - 44.4 ps
   * - IR drop VSS / VDD
     - 0.90% (worst rail)
     - 0.74% / 0.90%
     - 1.5%
   * - die area
     - 135,750 um2
     - 135,750 um2
     - 136,000 um2
   * - power on the workload, SS
     - 122.1 mW
     - 122.3 mW
     - see the specification

The one miss is the net from the scan flop ``u_noise_floor.floor_valid_q`` to
the hold buffer ``hold18984``, which global routing's hold repair set 21 um
away. The routed repair's slew repair reports the net and changes nothing,
because the scan flop is dont_use and cannot be resized. Commit 642d027 puts a
buffer beside the driver of each net still over the limit; tried on this
database with estimated parasitics, it leaves no pin over the limit, and it
has not been run through routing and sign-off.

The port-register skew is within its bound but close to it: the input
register of ``slot_strobe`` is not on the port branch, whose delay chains
cover only the registers that launch the report stream and the sample-ready
outputs, and it sits 40.3 ps before the mean at SS. The deck drew 281 of the
die's 1,404 windows. Power and IR drop rest on typical-only memory views and
are estimates.
