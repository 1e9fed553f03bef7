Two builds from empty folders compared (top_repeat_3)
=====================================================

Two fresh clones of 7b0ec2a, each with an empty build folder, were built at
the same time at eight flow threads: the release run (release_4, ``make -j2
-k release``) and a second run (``nice make -j1 top-gds top-b0
FLOW_CORES=8``). ``scripts/compare_builds.py`` then hashed the stage results
of both folders, with the writers' dates in GDS, SPEF and Liberty blanked.

A0
--

.. code-block:: text

   SAME  513883c1  sme_partition/.../base/1_synth.odb
   SAME  a3999394  sme_partition/.../base/2_floorplan.odb
   DIFF  a6876e5c d74a5893  sme_partition/.../base/5_1_grt.odb
   SAME  870f03a6  sme_partition/.../base/6_final.odb
   SAME  f750aef1  sme_partition/.../base/6_final.gds  (191 dates blanked)
   SAME  2780607b  sme_partition/.../base/6_final.spef  (1 dates blanked)
   SAME  cba4a7d0  sme_partition/views/sme_partition_fast.lib
   SAME  efee5a66  sme/.../base/1_synth.odb
   SAME  a46d4e82  sme/.../base/2_floorplan.odb
   SAME  716da923  sme/.../base/3_place.odb
   SAME  b2fa57ed  sme/.../base/4_cts.odb
   DIFF  82cf1d03 2286a1ac  sme/.../base/5_1_grt.odb
   SAME  c3717f2e  sme/.../base/5_2_route.odb
   SAME  d9c7ea63  sme/.../base/6_final.odb
   SAME  09cfb273  sme/.../base/6_final.gds  (256 dates blanked)
   SAME  7c3a3ab6  sme/.../base/6_final.spef  (1 dates blanked)
   SAME  bb5a318d  sme/.../base/6_final.v

Every A0 database of both levels from synthesis to the final database, the
GDS, the SPEF, the netlist and the partition's timing views are byte-equal,
with two exceptions that do not reach a later stage:

* The global-route databases (``5_1_grt.odb``) of both levels differ in
  their bytes. Read back in OpenROAD, the two copies of each hold the same
  instances (name, cell, place, orientation, status), the same nets with
  their pins, the same route guides and the same properties, in the same
  order: 44,085 instances, 42,255 nets and 388,706 guides in the partition,
  52,740, 40,936 and 394,933 at the top. The detailed route that reads them writes
  byte-equal databases. Where the bytes differ was not found.
* Four of the top's SDC files (``2_1_floorplan`` to ``4_cts``) list the
  ``set_timing_derate`` lines of the memory macros in another order. The SDC
  writer orders them by library cell as it finds them, and the lines are the
  same. The partition's B0 SDC also carries the writer's date.

B0
--

The second run's B0 stages had not finished when this was written, so the
B0 databases and GDS of the two runs have not been compared.
