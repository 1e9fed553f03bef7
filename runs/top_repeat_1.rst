Where two runs of the top at the same files part (top_repeat_1)
===============================================================

Two make runs from empty build folders on this machine at eight threads, with
the same inputs up to the top's detailed route, were compared: the build
folder of release_2 (commit 83b83b5, whose top stages up to the detailed route
have the same inputs as later commits) and that of release_3. Each stage's
database was hashed, and where the bytes differed, both were read in OpenROAD
and every instance (name, cell, location, orientation), net (name, type, pin
count), port pin and row was listed.

.. code-block:: text

   sme_partition 1_2_yosys.v .. 6_final.odb   byte-equal at every stage
   sme 1_2_yosys.v, 1_synth.odb               byte-equal
   sme 2_floorplan.odb                        bytes differ; sorted listing equal; unsorted, the
                                              order of 27 edge tap cells differs
                                              (PHY_EDGE_ROW_*_1_Right_*, x = 197.802 um,
                                              y = 21.6 to 28.6 um, beside u_core_regs.u_context.u_macro)
   sme 3_place.odb, 4_cts.odb                 bytes differ; sorted listing equal
   sme 5_2_route (main route)                 release_2: markers 11739 1458 912 18 4 4 0, 314,219 um
                                              release_3: markers 11869 1304 809 19 3 3 0, 314,258 um

The first difference is the order in which the floorplan's tap cell step
creates the edge cells beside the context memory; their cells and places are
the same. Placement and the clock tree come out the same in content, and the
detailed router, which works through the instances in their order in the
database, routes the two differently. From there the routed repair and the B0
ECO differ too (release_2's top, routed again in top_route_15, against
release_3's). Why the tap cell step orders those cells differently between
runs was not found, and the order is not fixed by the flow.
