Top sign-off of top_route_14 (top_signoff_10)
=============================================

``signoff run signoff/sme.toml -j 8 --record --out build/signoff/sme`` on the
top of top_route_14 (commit d54ba3a's flow; the partition of release_2):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 281 of the die's 1404 windows)
   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_10
     - top_signoff_8 (release_1)
   * - setup / hold, every mode and corner
     - +8.76 ps / +3.54 ps
     - +2.62 ps / +3.89 ps
   * - power on the workload (typical-only memory models)
     - 122.30 mW
     - 122.29 mW
   * - IR drop
     - 0.90%
     -
   * - clock slew / port-register skew
     - 48.9 ps / 40.9 ps
     -
   * - routed wire length
     - 314,192 um
     - 314,198 um
   * - die area
     - 135,750 um2
     - 135,750 um2

The figures went to runs/signoff.csv with ``--record``. The same
configuration on top_route_13 (top_signoff_9, stopped before drc) failed two
checks: setup -3.6 ps on the rpt_tready port path (7 endpoints) and 163 ps of
slew at one hold buffer's input 21 um from its scan-flop driver; top_route_14
keeps larger margins in the routed repair for them.
