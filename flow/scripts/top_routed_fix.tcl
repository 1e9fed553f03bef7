# the top's routed repair, last step: the B0 rounds with the A0 constraints
# The routed repair edits the clock tree (flow/scripts/top_routed_clock.tcl)
# in the session that then times its rounds, and there the extracted wires
# read better than in a new session on the same database and parasitics. On
# release_9's A0 the rounds read setup +13.04 ps and hold -10.30 ps in round 1
# and +11.40 / +6.09 ps in round 2; a new session on each round's database and
# extraction read -4.63 / -10.30 ps and +13.08 / -4.92 ps, and sign-off read
# +13.08 / -4.92 ps on the stage's result (run top_session_test_1). The
# session's error was not traced to its source. A session that edits data nets
# alone and reads the extraction after them times as a new session does (same
# run, on release_9's first round database: hold -3.71 ps both ways).
#
# This step therefore loads the repaired database in a session of its own and
# runs the rounds of the top's B0 (eco/top_b0_extracted.tcl) with the A0's
# constraints: the clock tree held, the registers' masters kept, data nets
# repaired for slew, setup and hold on the extracted wires, the touched nets
# routed again, and the result extracted and timed after each round, for up
# to three rounds while any endpoint or data pin fails. With nothing failing
# it writes the database unchanged. Its cap of 3% of the instances and its
# clock tree check stop the stage as they stop a B0.
set ::env(ECO_ODB) $::env(ROUTED_FIX_ODB)
set ::env(ECO_A0_ODB) $::env(ROUTED_FIX_ODB)
set ::env(ECO_SDC) $::env(SDC_FILE)
# the top's B0 rounds allow the router 30 passes (eco/eco.mk)
set ::env(DETAILED_ROUTE_END_ITERATION) 30
source $::env(PROJECT_ROOT)/eco/top_b0_extracted.tcl
