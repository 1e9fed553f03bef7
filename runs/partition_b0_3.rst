Partition B0 ECO, a round on the extracted routing (partition_b0_3)
===================================================================

``make partition-b0 PARTITION_B0_START= PARTITION_B0_FIRST= FLOW_CORES=4`` at
commit e7bbe9b. With both start stages emptied, make ran only
``partition-b0-extracted`` and the finish. The first round was not run again.
Its database is that of partition_b0_2 (commit bf5ba50, 10% slew margin,
``FLOW_CORES=8``), copied into the variant ``b0_first`` of this run's build
folder. The first-round scripts are unchanged since that commit.

After the first round 17 pins were over the 100 ps limit, on wires that routed
longer than the Steiner estimate the repair had used. The new stage extracts
the routed database in a session of its own and repairs on those parasitics,
so that only the nets it changes are estimated. At a 5% margin the resizer
found 4 nets, which held all 17 pins, and buffered them with 6 cells. Hold
(1 ps margin) and setup had nothing to repair. Legalization moved only the new
buffers (at most 10.9 um), and 10 nets were rerouted. After routing and a
second extraction no pin was over the limit, so the stage stopped after one
round.

.. code-block:: text

   b0 a0: 42378 instances, cap 1271 added or resized
   b0 clock tree: 874 nets, 774 buffers held, 8719 cells checked
   b0 extracted: setup 54.7 ps, hold 11.8 ps at slow, 0 hold endpoints under 0
   b0 extracted: setup 257.0 ps, hold 2.5 ps at fast, 0 hold endpoints under 0
   b0 extracted: 17 pins over the slew limit, worst slack -1.9 ps
   b0 extracted: 665 added, 44 resized, 16 moved, 0 removed against a0, 709 of 1271
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0098] No setup violations found
   b0 round 1: 6 added, 0 resized, 0 moved, 10 nets to reroute
   b0 round 1 placed: 0 pins over the slew limit, worst slack 7.0 ps
   [INFO DRT-0199]   Number of violations = 172.
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 0.
   b0 round 1: 10 nets rerouted in 1 attempts
   b0 round 1 routed: setup 54.7 ps, hold 11.9 ps at slow, 0 hold endpoints under 0
   b0 round 1 routed: setup 256.9 ps, hold 2.5 ps at fast, 0 hold endpoints under 0
   b0 round 1 routed: 0 pins over the slew limit, worst slack 5.5 ps
   b0 round 1 routed: 671 added, 44 resized, 16 moved, 0 removed against a0, 715 of 1271
   b0 extracted: 1 rounds, 0 pins over the slew limit

The stage took 36 minutes at 4 threads. Most of it was the detailed route
(27 minutes, of which 6 were pin access, with a peak of 15 GB), which covers
the whole die however few nets change. The router ended without markers and
stopped on no pin (DRT-1231), unlike the first round. The finish
(``do-6_report do-gds``) took 3 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition_b0_2 (first round)
     - partition_b0_3 (one extracted round)
   * - cells added / resized / moved against A0
     - 665 / 44 / 16
     - 671 / 44 / 16
   * - added and resized against the cap of 1,271
     - 709
     - 715
   * - pins over 100 ps after routing, worst slew at SS
     - 17, 101.9 ps
     - 0, 94.5 ps
   * - setup at SS / hold at SS / hold at FF
     - +54.7 / +11.8 / +2.5 ps
     - +54.7 / +11.9 / +2.5 ps
   * - router markers at the end
     - not recorded
     - 0

Sign-off
--------

``signoff run signoff/sme_partition_b0.toml -j 4`` on the B0 final database,
run from the checkout of this run without ``--record`` (27 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sme_partition_b0: run once with --record, and commit it
   figures: ... cell_area_um2=6392.7 wire_length_um=1.5557e+05 power_mw=26.001 period_ns=0.88889
            setup_slack_ns=0.054701 hold_slack_ns=0.002547 ... eco_cells=715
   SIGNOFF FAIL sme_partition_b0 (not signed off): 28 passed; failed: record;
     not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed as well (placement, size, structure, design,
crossings, grid, parasitics, corners, exceptions, constrained, clocks, sdc,
bench, coverage, power, macros, rtl, gatesim, mutants). The worst slew is
94.5 ps at SS (``wire11739/A``). The frozen check counts 671 added, 44
resized, 16 moved and 0 removed cells, and 1,278 nets rerouted against A0. IR
drop is 0.30% on VSS and 0.28% on VDD. The project's own checks on the B0 final
database give a hold-buffer share of 4.97% (limit 10%) and an SLVT share of
13.5% (limit 25%).

What failed or went unchecked
-----------------------------

- ``record`` fails, because this run was made without ``--record`` and
  ``runs/signoff.csv`` has no row for ``sme_partition_b0``. It is the only
  failing check.
- ``lock`` was not applicable, because the checkout that ran it has no
  locked copy of the limits beside it. The included limits file is the
  committed one.
- The deck ran on 36 of the die's 144 windows.
- ``make partition-b0`` has not run through both stages from the A0 database
  in one go. This run took the first round's database from partition_b0_2 and
  ran at 4 threads, while the flow's default is 8, so a rebuild can route
  differently.
- Only one round was needed, so the second and third rounds of the stage,
  which repair on the parasitics read back after a round, have not run.
- The top's B0 has not run.
