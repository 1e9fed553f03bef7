Top B0 sign-off of top_b0_7 (top_b0_signoff_3)
==============================================

``signoff run signoff/sme_b0.toml -j 8 --out build/signoff/sme_b0`` at commit
21efa34 on the B0 database of top_b0_7 (the top of top_route_15), without
``--record``: the build folder of this run is not the release's, whose run
records the figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed      (281 of the die's 1404 windows drawn)
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sme_b0: run once with --record, and commit it
   figures: setup_slack_ns=0.00902 hold_slack_ns=0.004509 eco_cells=1029 power_mw=122.89
            bench_segment_cycles=4081 bench_report_latency_cycles=598
   SIGNOFF FAIL sme_b0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but the record passes: setup +9.0 ps and hold +4.5 ps over the
modes and corners, 1,029 cells added or resized against the goal of 1,239,
and the clock buffer ``clkbuf_far21127`` is no longer over the transition
limit. The record needs a run with ``--record``; release_3 makes it.
