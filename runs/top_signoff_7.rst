Top sign-off of top_route_11, cut off (top_signoff_7)
=====================================================

``signoff run signoff/sme.toml -j 7 --record`` on the final database and GDS
of top_route_11 (commit 9125a1f, with the pending list of commit 6ecc681).
The run was cut off when its machine stopped, before it printed a verdict,
so it signs nothing off and wrote no row to runs/signoff.csv.

Checks that had printed PASS before the stop, read from its output in that
session: lock, size, structure, design, equiv, placement, rtl, grid,
crossings, parasitics, electrical (13 of 13 items), slack (45 of 45), corners,
bench (16 of 16), power, coverage, exceptions, constrained, sdc, macros, lvs,
gatesim (24 of 24), ir and routing. The checks still running at the stop
(drc, mutants, goals and others) have no result from this run.

The electrical check, the one miss of top_signoff_6, passed here: the
driver-side buffer of the routed repair took the net from the scan flop
``u_noise_floor.floor_valid_q`` under the 150 ps limit. The whole run is
repeated in the release run.
