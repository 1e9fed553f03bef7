Release 1.2 build, second pass (release_7)
==========================================

Build folder ``/var/cache/cavaillon-sme/rel6/build`` of the clone
``/work/rel6``, the folder of release_6, brought forward to commit e407fcc
(the tracker's queued-below mend). Every flow stage is kept or run again by
the content digests of its inputs. The partition's A0 and B0 stages were kept
(their inputs are unchanged since 1ca98a7). The top's RTL changed, so the top
was built again from synthesis. Flow runs used 8 threads (``FLOW_CORES=8``),
the partition's sign-off runs 4 (``THREADS=4``).

Partition sign-off at e407fcc
-----------------------------

``make -j1 -k signoff-partition signoff-partition-b0 FLOW_CORES=8 THREADS=4
SIGNOFF_FLAGS=--record``. The partition's sign-off bench simulates the top's
RTL and the case files of e407fcc around the partition:

.. code-block:: text

   SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sme_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sme_partition``
     - ``sme_partition_b0``
   * - setup / hold, worst over modes and corners
     - +84.9 / +9.4 ps
     - +66.1 / +4.1 ps
   * - ECO cells
     -
     - 700 (cap 1,269)
   * - IR drop, power
     - 0.30%, 25.8 mW
     - 0.30%, 25.9 mW
   * - coverage, lines / branches
     - 99.89% / 99.66%
     - 99.89% / 99.66%
   * - mutants, all / control
     - 96.7% / 85%
     - 96.7% / 85%
   * - bench simulation
     - 58.8 s
     - 53.4 s

The recorded figures equal those of release_6, so ``runs/signoff.csv`` did
not change. The bench runs took longer than in release_6 (45.9 s) because the
tracker run grew by four segments and the machine also ran the top's flow.

Top at e407fcc
--------------

``make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8``, from an empty top
folder apart from the stages' digests:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 42,172 cells (42,159 at 8485c4c)
     -
   * - placement
     - PLACE CHECK PASS; setup -6.64 ps, hold -8.68 ps before the tree
     - 09:26 to 10:03
   * - tree
     - setup -0.54 ps, hold +9.17 ps after its repair; partition clock pins
       284.8 to 286.9 ps, balanced registers 422.2 to 605.3 ps
     - 72 min
   * - global route
     - no overflow, 707,157 um of wire; repair_design added 3,663 buffers
       in 1,628 nets; the setup repair took 314 violating endpoints to
       +0.25 ps, and the hold repair 3,494 endpoints under its 16 ps
       margin to +4.38 ps (RSZ-0064, 24 hold buffers)
     - 2 h 6 min

The saved global-route database, read again with the global route's
parasitics at SS and FF (a scratch OpenROAD session, report_checks), gives
lower figures than the repair's own last line, because the stage places
the repaired cells and routes them again after the repair:

.. code-block:: text

   _71201_/ENA (ICGx1_ASAP7_75t_R)      1175.66 1196.22  -20.56 (VIOLATED)
   u_tap_path.u_noise_floor.u_leakage.numerator[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1283.13 1286.49   -3.36 (VIOLATED)
   u_tap_path.u_record_format.result_table[60][16]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  353.12  335.37  -17.75 (VIOLATED)

The setup miss runs from the tracker's ``bound_prb`` through the region
compare, ``queue_push`` and the 144-way place decode (fanout 39) to the
clock gate of one queue place. The hold misses are scan inputs of the
result table at FF. The routed repair after the detailed route repairs both
kinds again.


Detailed route
--------------

The detailed route went from 27,464 violations after its first pass (21
minutes) to 5,931 after the first optimization pass (33 minutes), then 4,675,
243, 13 and none, in 1 h 17 min in all (``Took 4489 seconds: detailed_route``,
peak 14.7 GB). Its database and the fill stage's are kept by their digests.
The run was stopped at the end of the session in the routed repair's pin
access, so the next pass starts with the routed repair.

Not run
-------

The routed repair's result, final report, GDS and B0 ECO of the top, the sign-off of
``sme`` and ``sme_b0``, flat timing, the scan shift simulations, the own
checks, the leakage range check on the netlists, the hand-off and the mutant
proofs.

The detailed-routed top before its routed repair (``5_3_fillcell.odb``,
drawn by ``flow/scripts/render_layout.py``) is
``runs/release_7_top_route.png``: the four partitions along the north edge,
the seven memories and the top logic below them, the report output stage at
the east edge.
