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
  byte-equal databases. Where the bytes differ was not found in this run;
  see the addendum below.
* Four of the top's SDC files (``2_1_floorplan`` to ``4_cts``) list the
  ``set_timing_derate`` lines of the memory macros in another order. The SDC
  writer orders them by library cell as it finds them, and the lines are the
  same. The partition's B0 SDC also carries the writer's date.

B0
--

The second run finished its B0 stages at 01:12, and the comparison was made
again on the whole folders (114 files, exit status 1 for the ten below):

.. code-block:: text

   SAME  86c86491  sme_partition/.../b0/6_final.odb
   SAME  2a09dc64  sme_partition/.../b0/6_final.gds  (198 dates blanked)
   SAME  e631e1cd  sme_partition/.../b0/6_final.spef  (1 dates blanked)
   SAME  26c69efe  sme/.../b0_first/6_0_eco_placed.odb
   SAME  b3b5c20a  sme/.../b0_first/6_1_fill.odb
   SAME  5eb59822  sme/.../b0/6_final.odb
   SAME  ce19c49e  sme/.../b0/6_final.gds  (257 dates blanked)
   SAME  7cd0b921  sme/.../b0/6_final.spef  (1 dates blanked)
   SAME  515e4be5  sme/.../b0/6_final.v
   compare: 114 files, 10 differ or are missing

Every B0 database, GDS, SPEF and netlist of both levels is byte-equal too.
The ten files that differ are the two global-route databases above and
eight SDC files. Sorted, with their comment lines left out, each pair of SDC
files holds the same lines: the B0 SDCs carry the writer's date in a
comment, and all eight list the macros' derate lines in another order.

Addendum: where the global-route databases differ
------------------------------------------------

Read afterwards from the two build folders (the same files as above), with
an OpenROAD session on each copy that lists every instance pin's preferred
access points in database order, and every net's route guides:

* Top: 131,297 preferred access points and all guides agree except one
  instance, ``_37926_``: its pins ``A2`` and ``Y`` have their preferred access
  point at another point of the same pin (27,117 against 27,81 and 405,81
  against 405,45, in the cell's units), with the access point numbers after
  them shifted by one. The global router's pin access chose a different
  access pattern for that one cell.
* Partition: the preferred access points and the guides agree. The first
  differing bytes are the length of a stored list of object numbers, 2,123
  entries in one copy and 2,124 in the other; that file is 8 bytes longer
  and 8,742 bytes differ in all. The object that holds the list was not
  identified.

The pin access step that the global-route stage starts with was then run
alone (``pin_access``, no options, as the stage calls it on this kit) on the
top's ``4_cts.odb`` of the first build, twice at 4 threads and twice at 8:
all four gave the same 124,753 preferred access points, with ``_37926_`` at
the second build's points. The first build's points therefore changed later
in the stage, after the first global route, where the repairs reroute
incrementally; where exactly was not found.

The detailed route writes byte-equal databases from either copy (above), so
the difference ends at global routing.

