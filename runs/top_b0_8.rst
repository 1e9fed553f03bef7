The top's B0 with the touched nets alone rerouted (top_b0_8)
============================================================

The top's B0 rounds had taken out and routed again every data net in each
round (29,980 nets in release_3), because a route of the touched nets alone
had ended with 794 markers that no pass reduced (top_b0_3). That run's report
is not kept, so its markers could not be read again by rule and object. What
was read instead:

- route_noop_1: a detailed route in a new session on the unchanged routed
  partition reads 198 markers, every one of them on a clock net (187 against
  the supply rails, 9 against data wires), which sign-off does not count and
  which no pass of that route reduced. They are the database's own as a new
  session reads it, not caused by any change.
- The partition's first-round B0 route of rebuild_2 ended with 685 markers
  that passes 5 to 10 did not reduce, 374 of them between clock and supply
  wires and 199 between data wires, and the next round's route, in another
  session, cleared all of them.

The top's rounds now route the touched nets alone and read the router's
marker report after each pass (``b0_install_touched_reroute``). The data nets
that a marker names lose their wires and are routed again once; markers that
name no clock net widen the set step by step to every data net of the cells
within 1 um and then 3 um of them; markers that remain only on clock wires
end the route; and if data markers remain after the last step, every data net
is routed again from its guide, as before. Clock nets keep their wires
throughout. The first round also measures, at every endpoint within 100 ps
of failing, how far the round moved the slack outside the fan-out of the nets
that it changed.

The run took the routed A0 top of rebuild_2 (commit 0d54d6c) and the
partition's B0 views of the same run, at eight threads, with the scripts of
this commit.

.. code-block:: text

   b0 changes: 861 added, 63 resized, 20 moved, 1505 nets to reroute
   b0 markers step 0: 0, 0 over a cell that the eco added, resized or moved
   b0 route: clean after step 0, 1505 nets rerouted
   b0 first round: setup slack at 44 endpoints outside the changed nets' fan-out (of 3836 reached) moved by at most +7.0 ps (u_part0/scan_in[3])
   b0 first round: hold slack at 11737 endpoints outside the changed nets' fan-out (of 3836 reached) moved by at most +8.5 ps (u_tap_path.u_retime3.out_tdata[16]$_SDFF_PN0_/D)
   b0 round 1: 58 added, 7 resized, 0 moved, 128 nets to reroute
   b0 route: clean after step 0, 128 nets rerouted
   b0 round 2: 3 added, 4 resized, 0 moved, 16 nets to reroute
   b0 route: clean after step 0, 16 nets rerouted
   b0 round 2 routed: setup 9.1 ps, hold 6.6 ps at slow, hold 6.0 ps at fast
   b0 round 2 routed: 0 pins over the slew limit, worst slack 5.3 ps
   b0 round 2 routed: 922 added, 69 resized, 21 moved, 0 removed against a0, 991 of 1239

.. list-table::
   :header-rows: 1

   * - figure
     - every data net rerouted (release_3)
     - touched nets rerouted (top_b0_8)
   * - nets rerouted, first round / round 1 / round 2 / round 3
     - 29,980 in each round
     - 1,505 / 128 / 16 / none needed
   * - markers left by the router
     - not read
     - 0 after each route
   * - rounds on the extracted routing
     - 3
     - 2
   * - cells added or resized, of 1,239
     - 1,061
     - 991
   * - setup / hold after the last round (ECO's own timing)
     - +8.9 / +5.7 ps (sign-off)
     - +9.1 / +6.0 ps

No route of the three needed a second step, so the widening and the fallback
have not run on the top. Each route took about 17, 10 and 5 minutes of the
run. The slack moves outside the changed nets' fan-out, up to 7.0 ps of setup
and 8.5 ps of hold, remain: the rerouted wires change the coupling
capacitance of their untouched neighbours, which the extraction grounds. The
first round's routed setup fell from -5.2 ps placed to -33.9 ps on a path
through a chain of slew buffers that the round had added on one net of 49
loads (``u_tap_path.u_record_format.read_slot[0]``), and the rounds on the
extracted routing mended it (+9.1 ps).

Sign-off and own checks of the result (top_b0_signoff_4, top_b0_8_checks)
------------------------------------------------------------------------

The database was finished by the flow's own final report and GDS steps, with
the partition's B0 GDS of rebuild_2 merged, and ``signoff run
signoff/sme_b0.toml`` was run on it in the same scratch folder:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  levels       0 of 1 items passed
           fail sme_partition: no run of its own has judged this GDS
   FAIL  record       16 of 18 items passed
           fail eco_cells: 991, recorded as 1061 (within 21.2)
           fail power_mw: 18.881, recorded as 122.89 (within 2.46)
   figures: setup_slack_ns=0.009115 hold_slack_ns=0.004795 eco_cells=991
   SIGNOFF FAIL sme_b0 (not signed off): 29 passed; failed: levels, record

The two misses come from the scratch folder, not from the database: the
partition's B0 run of rebuild_2 was stopped before it finished, so no run of
the partition's own judged its GDS there, and without that run the top's
power holds no partition power. The record check compares with release_3's
row, which was made with the full data reroute. Every check of timing,
transitions, routing, DRC and LVS passes on the touched-net route.

Own checks on the same databases (top_b0_8_checks):

.. code-block:: text

   flat func slow setup wns 9.1 ps, hold wns 6.6 ps, slew worst 94.7 ps limit 100.0 ps violations 0
   flat func fast hold wns 2.1 ps, slew worst 91.5 ps
   flat shift slow hold wns 6.6 ps; flat shift fast hold wns 2.1 ps
   CHECK flat_timing PASS
   selftest (core_clk at 300 ps): flat func slow setup wns -579.8 ps, CHECK flat_timing FAIL
   selftest (transition limit 50 ps): violations 22269, CHECK flat_timing FAIL

   u_part0/clk 240.8 ps, with 262.1 ps inside, 502.9 ps
   u_part1/clk 240.3 ps, with 262.1 ps inside, 502.4 ps
   u_part2/clk 245.7 ps, with 262.1 ps inside, 507.8 ps
   u_part3/clk 240.4 ps, with 262.1 ps inside, 502.5 ps
   insertion delay largest 532.9 ps, limit 595 ps, CHECK insertion_delay PASS

Flat timing read the top's B0 netlist and parasitics with those of the
partition's B0 of rebuild_2, both modes, SS and FF, with the B0 SDC. The
insertion delay is measured on the B0 database with the sign-off tool's SS
parasitics; its clock nets are the A0 wires of rebuild_2.
