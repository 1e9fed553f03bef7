Partition B0 in the main build and its sign-off (partition_b0_4)
================================================================

``make partition-b0-views PARTITION_B0_START= PARTITION_B0_FIRST= FLOW_CORES=8``
at commit e7dcb57, then ``signoff run signoff/sme_partition_b0.toml -j 4
--record``. The first round's database is that of partition_b0_2 (commit
bf5ba50, ``FLOW_CORES=8``), copied into the variant ``b0_first``, since the
first-round scripts are unchanged since then. The round on the extracted
routing ran at eight threads, where partition_b0_3 ran it at four, and came
out the same: 6 buffers on 4 nets, 10 nets rerouted, one round.

.. code-block:: text

   b0 extracted: 17 pins over the slew limit, worst slack -1.9 ps
   b0 round 1: 6 added, 0 resized, 0 moved, 10 nets to reroute
   b0 round 1 routed: setup 54.7 ps, hold 11.9 ps at slow, 0 hold endpoints under 0
   b0 round 1 routed: setup 256.9 ps, hold 2.5 ps at fast, 0 hold endpoints under 0
   b0 round 1 routed: 0 pins over the slew limit, worst slack 5.5 ps
   b0 round 1 routed: 671 added, 44 resized, 16 moved, 0 removed against a0, 715 of 1271
   b0 extracted: 1 rounds, 0 pins over the slew limit

   PASS  electrical   13 of 13 items passed (worst wire11739/A 0.09454 ns, at most 0.1)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed (36 of 144 windows drawn)
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 sign-off
     - Limit
   * - cells added or resized against A0
     - 715
     - 1,271
   * - worst data slew
     - 94.5 ps (SS)
     - 100 ps
   * - setup / hold, both modes, SS TT FF
     - +54.7 ps / +2.5 ps
     - at least 0
   * - clock slew / port-register skew
     - 36.0 ps / 18.9 ps
     - 60 ps / 44.4 ps
   * - IR drop
     - 0.30%
     - 0.5% (the partition's share)
   * - power on the workload, SS
     - 26.0 mW
     - see the specification

The figures went to runs/signoff.csv. The deck drew 36 of the 144 windows.
