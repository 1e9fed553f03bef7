Release 1.0 make run from an empty build folder (release_3)
===========================================================

Command, in a fresh clone with ``build`` linked to an empty folder, on this
machine (15 cores, 47 GB), started 2026-12-22 22:21 UTC:

.. code-block:: text

   make -j2 -k signoff handoff FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record

The clone was at commit 6dd9126. At 00:15, while the top's global route and the
partition's B0 rounds ran, its checkout was fast-forwarded to 21efa34. The two
commits between changed the margins of the top's B0 rounds on the extracted
routing (``eco/top_b0_extracted.tcl``; the stage started at 02:15), added the
``release`` target, and changed documents and records. Every stage reran or
was kept by the content of its inputs at the time it ran, so the databases
are those of 21efa34.

``handoff`` on the same command line started at once and stopped on the
missing final databases (``make: *** [flow/handoff.mk:53: handoff-partition]
Error 1`` and the same for the other three), since the hand-off targets build
no database. ``make handoff FLOW_CORES=8 THREADS=8`` then ran in the same
build folder from 03:30 to 03:39, beside the top B0 sign-off, and built the
four sets (release_3_handoff). ``make release`` now runs the hand-off after
the sign-off.

Sign-off, each ``signoff run <level>.toml -j 8 --record``:

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sme_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sme_partition
     - sme_partition_b0
     - sme
     - sme_b0
   * - setup / hold slack, worst of both modes and SS TT FF
     - +67.4 / +8.2 ps
     - +54.7 / +2.5 ps
     - +7.0 / +3.1 ps
     - +8.9 / +5.7 ps
   * - worst data slew at SS (limit)
     - 135.1 ps (150)
     - 94.5 ps (100)
     - 135.6 ps (150)
     - 96.2 ps (100)
   * - clock slew / port-register skew
     - 36.6 / 19.0 ps
     - 36.0 / 18.9 ps
     - 49.6 / 40.1 ps
     - 49.6 / 39.6 ps
   * - cells added, resized, moved (cap); nets rerouted
     -
     - 671, 44, 16 (1,271); 1,278
     -
     - 1,000, 61, 19 (1,239); 29,980
   * - IR drop, worst rail
     - 0.30%
     - 0.30%
     - 0.90%
     - 0.91%
   * - power on the workload at SS (estimate)
     - 25.9 mW
     - 26.0 mW
     - 122.3 mW
     - 122.9 mW
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - workload: cycles a segment / report latency
     - 4,081 / 598
     - 4,081 / 598
     - 4,081 / 598
     - 4,081 / 598

The partition's databases are byte-equal to those of release_2 at every
stage, and its figures equal its rows. The top's differ from release_2's
from the detailed route on (top_repeat_1).

The top's A0: the routed repair added 40 cells and resized 1, buffered the far
register's clock half-way (``part_rst_n[0]``, 94.3 um from its leaf) and routed
the whole top again from the guides: markers 11829, 1523, 1016, 37, 4, 4, 0
over seven passes; the flow read setup +7.01 ps and hold +3.15 ps after it.

The top's B0, from its log:

.. code-block:: text

   b0 a0: 41327 instances, cap 1239 added or resized
   b0 a0: setup 7.0 ps at slow; hold -1.9 ps at fast, 1 endpoint under 0
   b0 changes: 864 added, 56 resized, 19 moved, 1498 nets to reroute
   b0 routed: setup -16.0 ps at slow, hold -1.8 ps at fast, 18 pins over the slew limit (-15.9 ps)
   b0 round 1 routed: setup 3.2 ps at slow, hold 4.6 ps at fast, 5 pins over the slew limit (-2.0 ps), 1021 of 1239
   b0 round 2 routed: setup 6.4 ps at slow, hold 6.2 ps at fast, 16 pins over the slew limit (-4.3 ps), 1050 of 1239
   b0 round 3 routed: setup 8.9 ps at slow, hold 5.9 ps at fast, 0 pins over the slew limit (3.8 ps), 1061 of 1239
   b0 extracted: 3 rounds, 0 pins over the slew limit

Round 2 was placed with every pin under the limit (worst slack 5.1 ps) and
routed with 16 over: the full reroute of every data net moves slew at pins
that the round did not touch by up to 9.4 ps, more than the rounds' 5% slew
margin. The third and last round closed it; that this needed the last round
is listed among the open items.

Scan shift and own checks, in the same make run after the four sign-offs:

.. code-block:: text

   sme_partition: 8 chains, 6506 flops shifted, 6506 scan flops in the netlist; 8 passed, 0 failed
   sme: 9 chains, 32425 flops shifted, 32425 scan flops in the netlist; 9 passed, 0 failed
   slvt share 13.7% (partition), 8.1% (top), limit 25%          CHECK slvt_share PASS
   CHECK partition_outline PASS
   4 partitions, widest channel 10.44 um, limit 12 um          CHECK top_channels PASS
   hold buffer share 5.03% (partition A0), 7.65% (top A0),
                     4.97% (partition B0), 7.64% (top B0), limit 10%   CHECK hold_buffer_share PASS
   insertion delay largest 262.1 ps (partition, limit 350 ps), 533.4 ps (top, limit 595 ps)
   b0 work list 101, limit 1271; 198, limit 1239              CHECK b0_worklist PASS
   20 control outputs, 0 unknown samples                       CHECK xcheck_sim PASS
   flat func slow setup wns 7.0 ps; hold 6.6 ps (slow), 3.1 ps (fast)
   flat shift slow setup wns 462.8 ps; hold 10.0 ps (slow), 3.1 ps (fast)
                                                               CHECK flat_timing PASS

The make run ended at 03:58 with exit status 2, from the four hand-off
targets alone (5 h 36 min). Flat timing reads the A0 final netlists of both
levels; it was not run on the B0 netlists.

Hand-off (release_3_handoff): ``make handoff`` built ``build/handoff/sme/a0``,
``sme/b0``, ``sme_partition/a0`` and ``sme_partition/b0``, each with the GDS,
LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of ``func`` and
``shift``; exit status 0.
