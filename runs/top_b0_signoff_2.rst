Top B0 sign-off with the mended configuration (top_b0_signoff_2)
================================================================

``signoff run signoff/sme_b0.toml -j 12 --out build/signoff/sme_b0`` at
commit fd20ac5 on the B0 database of top_b0_5 (without ``--record``, since the
run was not expected to pass):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst clkbuf_far21127/A 0.1074 ns (at most 0.1)
           (the same pin in every mode and corner: 107.4 ps SS, 103.1 ps TT, 101.5 ps FF)
   PASS  crossings    10 of 10 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs, ir, routing, mutants, drc (3 of 3), levels, goals (4 of 4)
   SIGNOFF FAIL sme_b0 (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (top_b0_5)
     - Limit
   * - cells added / resized / moved against A0
     - 911 / 74 / 19 (985 counted)
     - 1,239 added or resized
   * - nets rerouted (sign-off's count)
     - 29,869
     - touched nets alone (not met, row b0_data_reroute)
   * - setup / hold, every mode and corner
     - +9.7 ps / +3.3 ps
     - at least 0
   * - clock slew / port-register skew
     - 48.8 ps / 40.4 ps
     - 60 ps / 44.4 ps
   * - IR drop
     - 0.91%
     - 1.5%
   * - power on the workload (typical-only memory models)
     - 122.9 mW
     - see the specification
   * - gate-level workload on the B0 netlist
     - 4,081 cycles a segment, report latency 598 cycles
     - 4,096 / 700

The record check failed because no row of ``sme_b0`` is in runs/signoff.csv:
a failing run is not recorded. The one electrical miss is the clock-buffer
input described in top_b0_5, which the B0 rules do not let the ECO change.
