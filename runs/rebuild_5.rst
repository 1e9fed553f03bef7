Partition A0 and B0 with one-period scan data, top placement of the mended RTL (rebuild_5)
==========================================================================================

A fresh clone of 1ca98a7 with an empty build folder ran ``make -j2 -k
partition-views partition-b0-views FLOW_CORES=8 THREADS=8`` (start 20:43 UTC,
make exit 0 at 23:45). 1ca98a7 changes the partition's flow constraints so
that scan data paths (every scan flop's SI pin and every ``scan_out`` port)
keep one period in flow mode, as the sign-off modes time them, where the flow
had given them eleven. The clone was then brought forward to each later
commit of main. Every partition stage reads only inputs that those commits do
not change, so the stage digests kept every partition result.

Partition
---------

The sign-off runs ran at 4 threads with ``--record`` once the RTL of the top,
which the partition's bench simulates around it, was that of a4a9c37; their
figures replace the partition's rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   b0 a0: 42312 instances, cap 1269 added or resized
   b0 extracted: 1 rounds, 0 pins over the slew limit

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, rebuild_5
     - A0, release_5
     - B0, rebuild_5
     - B0, release_5
   * - setup / hold, worst of both modes and SS, TT, FF
     - +84.9 / +9.4 ps
     - +64.8 / +7.2 ps
     - +66.1 / +4.1 ps
     - +54.4 / +2.4 ps
   * - ECO cells (cap)
     -
     -
     - 700 of 1,269 (655 added, 45 resized, 13 moved)
     - 717 of 1,271
   * - cell area, utilization
     - 6,307 um2, 54.7%
     - 6,314 um2
     - 6,384 um2, 55.3%
     - 6,394 um2
   * - IR drop, power on the workload
     - 0.30%, 25.8 mW
     - 0.30%, 25.9 mW
     - 0.30%, 25.9 mW
     - 0.30%, 26.0 mW
   * - clock slew, port-register skew
     - 33.9 ps, 21.2 ps
     - 37.1 ps, 18.8 ps
     - 34.1 ps, 21.3 ps
     -

The B0 cap is now written by ``eco/write_eco_cap.tcl`` from the A0 database of
the same build (42,312 instances, cap 1,269), and the B0 sign-off read it.
The first B0 round rerouted 1,050 nets and its extracted round 10, each clean
at its first step. The bench inside the partition's sign-off took 40.0 and
42.5 s of simulation. Not run on these databases: the own checks of the
partition (hold-buffer share, insertion delay, B0 work list), the scan shift
simulation and the flat timing, which need the top.

Top, to placement only
----------------------

The top's flow ran on the same clone at a4a9c37 (the four RTL mends with the
tracker's storage written in place) as far as placement, to read the new
logic before routing:

.. code-block:: text

   synthesis: 43,159 cells (release_5: 30,562; 025bcad: 48,725, over the size limit of 48,000)
   Design area 68253 um^2 51% utilization.
   worst slack max -92.70
   worst slack min -8.16
   tns max -12699.27
   PLACE CHECK PASS: constraints, endpoints, placement, macros and supplies

Before the placement repair the worst groups were the record formatter's
release path (``pop_signal`` -227 ps, ``result_ready`` -221 ps, ``read_slot``
-218 ps: a 128:1 select of the result table between two registers), the
tracker's queue head (-135 ps) and ``list_start`` (-130 ps). The repair left
-92.7 ps. a337610 pipelines these paths (the release reads registered words
and bits selected a cycle ahead, the queue's next user is a register, port 0
is sampled before ``list_start`` is formed), and the top's flow ran again to
placement at 2d4a5a6:

.. code-block:: text

   synthesis: 42,159 cells
   Design area 67991 um^2 51% utilization.
   [INFO RSZ-0099] Repairing 25 out of 25 (100.00%) violating endpoints...
   worst slack max 1.38
   worst slack min -9.45
   tns max 0.00
   PLACE CHECK PASS: constraints, endpoints, placement, macros and supplies

top_place_5 read +2.63 / -7.34 ps at the same step of the earlier RTL, whose
hold was repaired after the clock tree. The top's A0
and B0 have not been routed or signed off with the mended RTL.
