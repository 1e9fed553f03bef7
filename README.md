# Cavaillon-SME

Cavaillon-SME is the PUCCH and SRS SINR measurement engine of one 64-antenna cell. Four identical
hardened partitions (`sme_partition`, 16 antennas each) correlate the frequency-domain subcarriers with
the expected sequences, transform them to the delay domain with a 256-point or 16-point IDFT and sum the
tap energies over their antennas. The top (`sme`) combines the four tap streams, places a window around
each user, estimates the noise from guard taps and writes one 64-bit record a user (signal, noise, SINR,
timing offset) to an AXI4-Stream. Software configures it over AHB-Lite on an asynchronous fabric clock.
The target is ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), about 124,000 cells and 23 SRAM macros.

![sme after routing, run release_4 (A0, byte-equal to release_5's A0): the four partitions along the north edge, the seven memories and the top logic in the strip below, the report output stage at the east edge](runs/release_4_top.png)

![sme after the B0 ECO, run release_5, drawn by flow/scripts/render_layout.py from the final B0 database: cells by kind, 1,050 cells added or resized against A0](runs/release_5_top_b0.png)

![sme_partition after routing, run partition_route_6 (release_2 and release_3 gave byte-equal databases): the register-file macros on the west and east edges, cells coloured by kind](runs/partition_route_6.png)

## Status

**Release 1.1 is the commit 9595be0** (release_5) and is the last signed-off release. **Release 1.0 was the
commit 21efa34** (release_3).

**Release 1.2 is in progress on main and is not signed off.** Main mends five RTL defects and restores two
eased settings:

- the window tracker reads a segment's user list from its last subcarrier at the ports, about 300 cycles before
  tap 0, keeps a queue of 144 users that can still get a window and 128 result slots, and takes every
  descriptor field when the fetch starts, so every list that the interface allows gets its windows
  (runs/tracker_review_1.rst);
- a segment whose list holds no user still updates the noise floor and the power-delay profile;
- the copy to `SLOT_STATUS` and the partitions' clear divide status events at one cycle;
- a core reset of any length is seen by the fabric side, and a request held across it is never applied twice;
- a user that may still get its window raises the cursor's low bound past its start, so users at or below a queued
  start take no queue place and no user loses its start tap behind users that leave the queue without a window
  (e407fcc, runs/tracker_queued_below_1.rst);
- the partition's flow constraints time scan data in one period, as the sign-off modes do;
- the B0 sign-off's cap of ECO cells is written from the A0 database of the same build (`eco/write_eco_cap.tcl`).

The testbench's tracker, pucch16, registers and reset_pulse runs fail on the RTL of 1507d48 and pass on main
(function_checks_4 at d5da29b), and its queued_below lists fail on the RTL of acecde4 and pass on main
(tracker_queued_below_1). The tracker run also plays lists that catch the two mutants that the tracker's
and formatter's redesign had left alive (8485c4c, runs/mutant_survivors_5.rst); the function checks at e407fcc
(function_checks_6) read 16 of 16 bench items, coverage 98.77% / 98.45% and mutants 93.3% / 90% at the top.

release_7 (runs/release_7.rst) signed the partition off again at e407fcc, with the top RTL of main in its bench:
**SIGNOFF PASS for `sme_partition`** (+84.9 / +9.4 ps, IR 0.30%, 25.8 mW) **and `sme_partition_b0`** (700 of
1,269 ECO cells, +66.1 / +4.1 ps), the same recorded figures as rebuild_5 and release_6.

**The top has not been signed off with the mended RTL.**

- release_6 found that the top's global route at 8485c4c missed func-mode setup by 77.2 ps, from `scan_in[1]`
  (beside `clk`) to partition 0's scan input about 360 um away, once the partition's views time scan data in one
  period. 359a7c3 places `scan_in[7:0]` under partition 0's scan inputs (review row S18).
- release_7 built the top again from synthesis at e407fcc: 42,172 cells, placement check pass, tree step
  -0.54 / +9.17 ps, a global route with no overflow, and a detailed route with no violation. Its routed repair
  ended clean at +2.86 / +5.27 ps on the extracted wires. The final A0 has 64,331 instances, so its B0 cap is
  1,929.
- Sign-off of that A0 failed in clocks only (24 other checks passed before the run was stopped in drc):
  - six registers that sample port 0 for the list start were 65.6 ps from the mean clock arrival at SS, against
    44.4 ps;
  - 111 clock pins were over 60 ps at TT, up to 120.6 ps, on detoured gated leaves of the result table.
- Its first B0 round needed 2,026 cells against the cap; ece13d6 gives the first B0 round the extracted rounds'
  slew margin of 5%, which placed 1,252 cells in a scratch round.
- The routed clock hook now moves such input registers to a clock net at the mean (806262b) and gives the slow
  registers of a leaf copies of its buffer, one for each group within 20 um (c96daff). The routed repair then
  extracts its result and, while setup is under 0, hold under 2 ps or a clock pin over 60 ps at SS, repairs and
  routes again, up to two more rounds (c96daff). Each touched-net route runs up to 30 passes (7932d39), which
  cleared the two M3 markers that had held the second routed repair.
- The fourth routed repair (c96daff) converged in its two extracted rounds to setup -5.47 ps (one endpoint),
  hold -5.87 ps (two) and one clock pin at 60.8 ps at SS, each read in a scratch session on its extraction, but
  it holds 12,974 hold buffers, **10.11% of the top's cell area against the specification's 10%** (own check,
  FAIL). The tree step's hold repair gives about half of them (row `top_hold_buffers`). A B0 ECO, which only adds
  and resizes cells, would start above the limit, so its B0 was not run.
- Sign-off of that A0 (release_7_top_signoff_2) ends SIGNOFF FAIL with 27 checks passed: it **passes clocks**
  (16 of 16), drc, lvs, ir, routing and power (128.4 mW), and fails slack (setup -5.5 ps at one endpoint, hold -5.9 ps at two) and electrical: 31 pins over 150 ps
  at SS, 27 of them inputs of leaf buffers and their copies, whose input nets the copies lengthened.
  (runs/release_7.rst)

No signed-off A0 or B0 of main's top, no flat timing, scan shift, hand-off or mutant proof of main's RTL exists
yet. The next pass has to bring the top's hold buffers down at the tree step, where most of them lead to scan inputs of
chains stitched by location before the tree (run top_hold_kinds_1), and the result table's gated leaves into compact
clusters before the routed repair: each row gates 22 registers, one a bit, which placement spreads
across the table (median 101 um of half-perimeter, run top_gated_groups_1), and routed leaves detour. Until then, the top's figures below are those of release
1.1 (RTL of 9595be0) and do not describe main's RTL.

Every ECO script in `eco/` runs in the build: a search of `eco/` for instance names finds only a comment, so none of
them edits a cell of an earlier layout, and none has been taken out of the build for release 1.2. The widening
steps and fallback route of the touched-net routes are still in the build; on the top they ran once, in release_7's
second routed repair, without clearing its two markers (row b0_data_reroute).

### Release 1.1

release_5 ran `make -j2 -k release FLOW_CORES=8 THREADS=8` on a fresh clone of 9595be0 with an empty build
folder and without `--record` (runs/release_5.rst). It rebuilt A0 and B0 of both levels and gave **SIGNOFF PASS
for all four configurations**, `sme_partition`, `sme_partition_b0`, `sme` and `sme_b0`, against the committed
`runs/signoff.csv`. The scan shift simulations, every own check with its self-test (flat timing of the A0 and
B0 netlists among them) and the leakage range check passed in the same run, and make went on to build the
hand-off sets of A0 and B0 at both levels and to run the mutant proofs (32 of 32 runs with their expected
result). make exited 0 after 5 h 25 min.

What changed from 1.0 to 1.1 is listed below. The change that closed the B0 top is the first one: release_4
(7b0ec2a) had passed all four sign-off runs, but flat timing of the B0 netlists read -1.2 ps of hold at FF on
`u_smp1_ready.ready_q`. The partition's fast timing view states each output at its latest arrival, 17.4 to
24.3 ps later than flat timing reads its earliest (runs/partition_view_hold.rst), so the top's B0 rounds did not
see the miss. The rounds now time the partitions' delay arcs with an early derate of 0.83. The sign-off
constraints are unchanged.

The A0 databases of both levels and the B0 partition of release_5 are byte-equal to release_4's, and its B0 top
is byte-equal to top_b0_9's, which ran the same B0 stages on release_4's databases (release_5_compare: 106 of
114 stage results byte-equal with writer dates blanked; the two global-route databases and six SDC files with the
same lines differ).
top_repeat_3 had shown the same for two builds from empty folders at 7b0ec2a.

Figures of release_5 (commit 9595be0):

| level | setup / hold | ECO cells (cap) | worst data slew | IR drop | power |
|---|---|---|---|---|---|
| `sme_partition` A0 | +64.8 / +7.2 ps | | 138.5 ps (150) | 0.30% | 25.9 mW |
| `sme_partition` B0 | +54.4 / +2.4 ps | 717 of 1,271 (673 added, 44 resized, 16 moved) | 94.3 ps (100) | 0.30% | 26.0 mW |
| `sme` A0 | +2.4 / +6.1 ps | | 133.2 ps (150) | 0.90% | 122.2 mW |
| `sme` B0 | +1.9 / +6.0 ps (flat: +1.9 / +3.7 ps) | 1,050 of 1,212 (942 added, 108 resized, 26 moved) | 99.6 ps (100) | 0.91% | 122.8 mW |

Setup and hold are the sign-off tool's worst over both modes and SS, TT and FF; B0 hold counts the 10 ps hold
uncertainty. Power and the drop rest on typical-only memory models and are estimates. The top's routed repair
rerouted 81 nets and its B0 1,591 nets in the first round and 209 in its one extracted round, each route clean
at its first step.

### Since release 1.0

The changes since 1.0 and what they showed:

- **The top's B0 rounds time the partitions' views with an early derate of 0.83** (commit 9595be0,
  runs/partition_view_hold.rst, runs/top_b0_9.rst). `write_timing_model` keeps only the latest arrival at each
  output, so through the partition's fast view the top read every partition output 17.4 to 24.3 ps later than
  flat timing does, and release_4's rounds left `u_smp1_ready.ready_q` at -1.2 ps of flat hold while they saw
  it above their margin. With the derate on the four partition instances the rounds add a hold buffer there;
  flat timing of the B0 netlists passes with +3.7 ps of hold at FF (`u_smp1_ready` +10.7 ps) and +1.9 ps of
  setup, at 1,050 ECO cells. The sign-off constraints are unchanged, and the rounds' written constraints leave
  the derate out. The top's A0 flow and the level sign-off runs still read the views as written.
- **The top's run-to-run difference is found and fixed** (commit 15ec9fe, runs/top_repeat_2.rst). The scan swap
  removed its unloaded tie nets in the order of their object addresses, which differ between runs, so the
  database reused the freed places in another order and the tap cell step then created 27 edge cells in another
  order. The nets now go in name order. Three top floorplan stages and two partition floorplan stages from the
  same synthesized databases are byte-equal at every step. Two whole builds from empty folders at 7b0ec2a
  (top_repeat_3) then gave byte-equal A0 and B0 databases, GDS, SPEF and netlists at both levels. Their
  global-route databases differ in bytes but hold the same instances, nets, guides and properties, and the SDC
  writer orders the memory macros' derate lines differently.
- **The top's B0 reroutes only what it changes** (commit e39fdab, runs/top_b0_8.rst). The rounds route the
  touched nets, read the router's markers after each pass, reroute the data nets that a marker names and widen
  to the cells around data markers, and fall back to every data net only if data markers remain. On the A0 top
  of rebuild_2 the three routes took 1,505, 128 and 16 nets and each came out clean at its first step, against
  29,980 nets a round before. The ECO closed in two extracted rounds with setup +9.1 ps, hold +6.0 ps and a worst
  data slew of 94.7 ps, 991 of 1,239 cells (922 added, 69 resized, 21 moved). Slack outside the changed nets'
  fan-out still moved by up to 7.0 ps of setup and 8.5 ps of hold, through the coupling of rerouted neighbours.
  A detailed route on the unchanged routed partition in a new session reads 198 markers, all on clock wires,
  which sign-off does not count (runs/route_noop_1.rst). The sign-off tool passes the result on slack,
  electrical, routing, DRC, LVS and gate simulation (top_b0_signoff_4, setup +9.1 ps, hold +4.8 ps); it misses
  only levels and record, because the scratch folder held no finished run of the partition and the recorded row
  is release_3's.
  Its layout is runs/top_b0_8.png.
- **`make signoff` runs the scan shift simulations, every own check with its self-test and the leakage range
  check after a failing sign-off run too**, and fails if any part fails or left no status.
- **Flat timing now covers both final B0 netlists** with the B0 hold uncertainty and transition limit, and
  checks slew in every session. On top_b0_8 with the partition B0 of rebuild_2 it passes: func setup +9.1 ps,
  hold +6.6 ps at SS and +2.1 ps at FF, worst slew 94.7 ps of 100 ps; shift hold +6.6 / +2.1 ps.
- **Mutant survivors**: read_addr_q loaded in every cycle, read_pending inverted and the ZC wrap never taken are
  proved equivalent by `make mutant-proofs` (miters under k-induction, each failing as it should on a
  non-equivalent mutant; the ZC wrap proof runs once for each of the 14 primes of the table). The noise floor's
  macro cut had tied its free read word to zero, and is now free in every proof (runs/mutant_survivors_4.rst).
  The read_pending proof assumes four schedule rules on the noise floor's inputs, held by a bound checker on
  every bench run; each of the four has been seen to fire on a miswired run of its own. The close spacing rule
  is followed a cycle later by the request rule, because an added close leaves the next close without a request.
  The first antenna's extra reads are not equivalent at the accumulator's ports (a bounded check fails at
  step 6). No case was found that kills the other five survivors, which stay listed
  (runs/mutant_survivors_3.rst, runs/mutant_survivors_4.rst).
- **The tracker's leakage range assertion is back**, qualified by the tracker's reset, in its own simulation on
  the RTL and the netlists (`make leak-check`), because the sign-off bench may not reach inside the design. Every
  bench run passes it, and the bad-input case leak_misuse fires it once in RTL and in gate simulation
  (runs/leak_assertion_1.rst).
- The review table's rows R8, R11, S5 and S6 carry the release_4 figures.
- **The top's A0 routed repair now routes the nets it changes first** (commit 11932f0,
  runs/routed_repair_touched_1.rst): it reads the router's markers as the B0 rounds do, and falls back to the
  route of the whole top only if markers remain. Its setup repair runs with `-skip_buffer_removal`, because
  rebuild_3 stopped there on GRT-0703 after a removed buffer had joined two nets.
- **The report output stage is placed as one group** (commit ec89a72): the top's placement moves every cell of
  the rpt_tready fan-out cone that lies more than 40 um from its registers' median place to that place, before
  the scan stitch. In rebuild_3 placement had drawn 11 of its gates up to 135 um west, and rpt_tready to
  rpt_tdata missed by 15.2 ps after routing.
- `scripts/compare_builds.py` compares the stage results of two build folders byte for byte, with writer dates
  blanked; its tests (run by `make model-test`, so by CI) make it fail on a changed byte and a missing file.
- The top's flow stands first among each sign-off's prerequisites in the Makefile, so that with `-j2` the top's
  stages keep a job slot while the partition's sign-offs run in the other.

rebuild_3 (`make -j2 -k signoff SIGNOFF_FLAGS=--record` on a fresh clone of 15ec9fe, empty build folder) gave
SIGNOFF PASS for `sme_partition` (setup +64.8 ps, hold +7.2 ps) and `sme_partition_b0` (717 cells, +54.4 /
+2.4 ps); their rows in `runs/signoff.csv` are those of rebuild_3. Its top stopped in the routed repair, and
nothing after it ran. rebuild_4 built the top again at ec89a72 in the same build folder (runs/rebuild_4.rst):
the routed repair rerouted 81 nets, clean at the first step, and ended at +2.37 / +1.89 ps; the B0 ECO took
1,044 cells in two rounds (1,585 and 203 nets rerouted, each clean at its first step), with setup +2.4 ps and
hold +6.0 ps (flow figures). Its machine stopped while the top's A0 sign-off ran, and its build folder was lost.
release_4 then rebuilt everything at 7b0ec2a with the same flow figures, and passed the record check against
the top's rows of release_3, which therefore stay in `runs/signoff.csv`.

Before that, rebuild_1 (`make -j2 -k signoff` on a fresh clone of 0d54d6c, 4 h 35 min) had given SIGNOFF PASS
for three configurations and SIGNOFF FAIL for `sme_b0` on the record check alone (1,028 ECO cells against the
1,061 recorded), because the top's floorplan then ordered 27 edge tap cells differently from run to run. Release
1.0's SIGNOFF PASS for all four held for release_3 alone until release_4.

### Release 1.0

Closed in 1.0:

- specification, interface, integration notes and review table (`doc/`), the reference model and its vectors;
- the RTL at full size; every RTL change after the freeze (fc55890) names its failing test in its commit message;
- the self-checking testbench (twelve runs against the model, 16 of 16 items) and the function checks at both
  levels: coverage 98.84% / 98.58% at the top, mutants 93.3% / 90% at the top (release_3);
- A0 and B0 of both levels rebuilt from an empty build folder to SIGNOFF PASS, with the ECO counts within 3% of
  each level's A0 instances and the hold-buffer shares within 10% (release_3);
- the hand-off sets of both levels and steppings (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each
  corner, SDC of each mode), built by `make handoff` (release_3_handoff);
- on the final B0 netlists the gate-level workload prints 4,081 cycles a segment and 598 cycles of report
  latency at both levels, as the RTL run does (release_3);
- CI (`.ci/run`, which calls `make ci`): see the test command below.

Open on main (each is a row of `signoff/pending`):

- the top has not been signed off with the mended RTL (A0 and B0):
  - flat timing, the scan shift simulations, most own checks, the hand-off and the mutant proofs have not run on it;
  - release_7's first A0 failed sign-off in clocks (port registers and clock-pin slew), which 806262b mends in
    the routed clock hook;
  - the second routed repair's route did not come out clean, and its fallback did not complete;
- the top's final A0 in release_7 carries 11,668 hold buffers, 9.23% of its cell area against the own check's 10%;
  the tree step's hold repair, which inserted 6,225 of them, has not been looked into;
- registers that sample input ports are balanced at the routed repair and not in the tree step;

- the partition (37,047 synthesized cells) and the top (30,562) are larger than the specification's estimates,
  and the locked limits plan twice those estimates;
- five mutant survivors are neither killed by a case nor proved equivalent (one at the top, four in the
  partition; ci_full_17 catches 28 of 30 at the top, release_6 29 of 30 in the partition);
- the partition's timing views state each output at its latest arrival, so the top's A0 flow, the level sign-off
  runs of `sme` and `sme_b0` and the hand-off views read hold on paths from partition outputs 17.4 to 24.3 ps
  optimistically; only the top's B0 rounds derate for it, and flat timing decides;
- the top's touched-net route widened for the first time in release_7's second routed repair. Two M3 markers
  against a supply net stayed through all three steps. The fallback route of every net from its guides did not
  complete, and the markers' cause is not known. Slack outside the changed nets still moves by up to 10.5 ps in
  the B0 rounds;
- the global-route databases of two builds from empty folders differ in bytes with equal instances, nets and
  guides (at the top, one instance's preferred access points; the cause inside the stage was not found), and
  their SDC files list the same lines in another order;
- the leakage range check is not part of the sign-off tool's bench and gate simulation (it passes in its own
  simulation on the RTL and on the synthesized and final netlists of both levels, release_5).

## Targets and measured results

Rows of release_5 describe release 1.1 (RTL of 9595be0); rows of release_7, rebuild_5 and function_checks_6 describe
main's RTL and the partition's layout of this build (the partition's layout inputs are unchanged since rebuild_5). The
top of main has not been signed off.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between segments | at most 4,096 | 4,081 (RTL and the final A0 and B0 netlists of both levels) | release_5 | 9595be0 |
| report latency after the last subcarrier | at most 700 cycles | 598 (the same runs) | release_5 | 9595be0 |
| bench runs against the model | all pass | 12 of 12 (16 of 16 items) | function_checks_6 | e407fcc |
| line / branch coverage, top / partition | 90% / 90% | 98.77% / 98.45% (function_checks_6, e407fcc); 99.89% / 99.66% (release_7, e407fcc) | | |
| mutants caught, all / control, top / partition | 85% / 70% | 93.3% / 90% (function_checks_6, e407fcc); 96.7% / 85% (release_7, e407fcc) | | |
| partition cells (estimate) | about 27,000 | 37,047 synthesized | release_5 | 9595be0 |
| top cells (estimate) | about 16,000 | 42,172 synthesized (release_5: 30,562) | release_7 | e407fcc |
| partition utilization and outline | 53%, about square | 54.7%, 117.431 x 117.431 um, 13,790 um2 (goal 13,800) | rebuild_5 | a4a9c37 |
| top outline | about 2:1 | die 518.327 x 261.9 um, 1.98:1 | release_5 | 9595be0 |
| SLVT share, partition | at most 25% | 13.7% | release_5 | 9595be0 |
| partition insertion delay | at most 350 ps | 263.0 ps (extracted) | release_5 | 9595be0 |
| top trunk to the partitions' clock pins | derived in the specification | 253.4 to 256.5 ps (routed A0, extracted at SS) | release_5 | 9595be0 |
| hold-buffer area share, partition A0 / B0 (own check) | at most 10% after ECO | 5.03% / 4.97% | release_5 | 9595be0 |
| routed markers and DRC, partition A0 / B0 | 0 | 0 / 0 | release_5 | 9595be0 |
| setup / hold, sign-off, both modes, SS TT FF, partition A0 | at least 0 | +84.9 ps / +9.4 ps | release_7 | e407fcc |
| clock slew / port-register skew, partition | 60 ps / 44.4 ps | 33.9 ps / 21.2 ps | rebuild_5 | a4a9c37 |
| gate simulation on the synthesized and final netlists, partition | all pass | 22 of 22 | rebuild_5 | a4a9c37 |
| scan shift through every chain, partition / top final netlists | all pass | 8 of 8 (6,506 flops) / 9 of 9 (32,425 flops) | release_5 | 9595be0 |
| DRC and LVS, partition | clean, pass | pass, pass | rebuild_5 | a4a9c37 |
| power on the workload, partition | see the specification | 25.8 mW at SS (estimate: typical-only register files) | release_7 | e407fcc |
| IR drop, partition | at most 0.5% (its share) | 0.30% (worst rail) | release_7 | e407fcc |
| B0 work list, partition | at most 3% of the instances | 109 of 1,271 | release_5 | 9595be0 |
| B0 ECO cells added or resized, partition | at most 1,269 (3% of its A0) | 700 (655 added, 45 resized; 13 moved; 1,050 and 10 nets rerouted) | rebuild_5 | a4a9c37 |
| data slew, partition B0 | at most 100 ps | 94.3 ps at SS | release_5 | 9595be0 |
| setup / hold, B0 sign-off, partition | at least 0 | +66.1 ps / +4.1 ps | release_7 | e407fcc |
| B0 ECO cells added or resized, top | at most 1,212 | 1,050 (942 added, 108 resized; 26 moved; 1,591 and 209 nets rerouted) | release_5 | 9595be0 |
| data slew / setup / hold, B0 sign-off, top | 100 ps / at least 0 | 99.6 ps / +1.9 ps / +6.0 ps | release_5 | 9595be0 |
| top insertion delay, clk pin to any register or macro | at most 595 ps | 519.5 ps (extracted) | release_5 | 9595be0 |
| SLVT share, top | at most 25% | 7.9% | release_5 | 9595be0 |
| hold-buffer area share, top A0 / B0 (own check) | at most 10% after ECO | 6.82% / 6.77% | release_5 | 9595be0 |
| B0 work list, top | at most 3% of the instances | 180 of 1,212 | release_5 | 9595be0 |
| setup / hold, sign-off, both modes, SS TT FF, top A0 | at least 0 | +2.4 ps / +6.1 ps | release_5 | 9595be0 |
| port-register skew, top A0 / B0 | at most 44.4 ps | 33.0 ps / 32.9 ps | release_5 | 9595be0 |
| data slew / clock slew, top A0 | 150 ps / 60 ps | 133.2 ps / 53.8 ps | release_5 | 9595be0 |
| routed markers, LVS, top A0 / B0 | 0, pass | 0, pass / 0, pass | release_5 | 9595be0 |
| DRC, top A0 / B0 | clean | pass / pass (281 of 1,404 windows drawn) | release_5 | 9595be0 |
| IR drop, top A0 / B0 | at most 1.5% | 0.90% / 0.91% (worst rail) | release_5 | 9595be0 |
| power on the workload, top A0 / B0 | see the specification | 122.2 mW / 122.8 mW at SS (estimate: typical-only memories) | release_5 | 9595be0 |
| top die area | at most 136,000 um2 | 135,750 um2 (518.327 x 261.9 um) | release_5 | 9595be0 |
| flat timing, both final A0 netlists (own check) | at least 0 | func: setup +2.4 ps, hold +11.9 ps (SS) / +2.1 ps (FF); shift: hold +11.9 ps (SS) / +2.1 ps (FF) | release_5 | 9595be0 |
| flat timing, both final B0 netlists (own check) | at least 0, 100 ps slew | func setup +1.9 ps, hold +12.4 ps (SS) / +3.7 ps (FF); shift hold +9.0 ps (SS) / +3.7 ps (FF); slew 99.6 ps | release_5 | 9595be0 |
| four-state simulation from reset | no unknown control output | 20 outputs, 0 unknown | release_5 | 9595be0 |
| gate simulation, top A0 / B0 | all pass | 24 of 24 / 24 of 24 | release_5 | 9595be0 |
| whole sign-off | SIGNOFF PASS | PASS: sme_partition, sme_partition_b0, sme, sme_b0 (without --record, against the recorded rows) | release_5 | 9595be0 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `sme_pkg.sv`, `lib/` (wrappers of macros, clock gates, synchronizers), `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench `sme_tb.sv` and the behavioural models of the register-file macros |
| `model/` | the bit-accurate reference model, the scenario definitions, the vector generator and the leakage-bound measurement (`leak_bound.py`) |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `doc/` | specification, interface, design review table and integration notes (reStructuredText) |
| `flow/` | OpenROAD-flow-scripts configurations, the project's Tcl and Python hooks, constraints and scan scripts |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `scripts/` | generators and the project's own checks |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang reader,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (`make mutant-proofs`) and the ASAP7 platform, all
as installed on the machine, and Python 3 with NumPy and pytest.

## Test command

`make ci` runs what CI runs (`.ci/run` installs the Python packages first and calls it). It starts two halves
side by side, each with its own log in `build/`:

- `make ci-function` (6 threads): `check-generated` (every generated file equals its generator's output),
  `model-test` (the reference model's tests), `func` (`signoff run signoff/sme.toml --only
  lock,design,bench,coverage,mutants`) and `func-partition` (lock and design of the partition);
- `make ci-flow`: the partition through placement with `signoff run --early` on the placed database, the top's
  synthesis against views of the placed partition with `signoff run --early` on its netlist, and the floorplan
  check after a self-test that shows it failing on three damaged copies.

`.ci/run` passed on a fresh clone of commit a5afbcc with an empty home folder and only PATH in 44 min 8 s, niced
beside a sign-off run of the top (run ci_full_23; 22 min 9 s at 7932d39 beside a routed repair, ci_full_22); later
commits change records, documents and the list of open items only.

Other targets: `make partition-views` (the partition from RTL to GDS and its timing views, one corner a session),
`make top-gds` (the top to GDS on those views), `make partition-b0` and `make top-b0` (the B0 ECO on each level's
routed A0 database, `eco/eco.mk`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
each mode, for A0 and B0 of each level, `flow/handoff.mk`), and `make signoff`, which rebuilds every level to GDS,
runs the B0 ECO of both levels, runs the sign-off tool on the A0 and B0 configurations of both levels and then the
scan shift simulations and the own checks. Each stage reruns only when the content of its inputs changes.
`make release` runs `signoff`, then `make handoff` and `make mutant-proofs`. `make release` completed in one run
from an empty build folder and a fresh clone in release_5 (runs/release_5.rst), in 5 h 25 min at `-j2`, eight
threads a stage, with every part passing. Stages share work through a lock beside
each stage's digest, so two make runs may work in one build folder.

## Own checks

The sign-off tool's checks are not repeated. The project's own scripts cover what it does not measure, and each
was seen to fail on a damaged input: `scripts/check_generated.py` (a changed vector file),
`scripts/check_floorplan.py` (a moved pin, a turned macro, a broken chain), `scripts/scan_shift_sim.py` (a chain
input tied low), and the checks in `scripts/checks/` (SLVT share, partition outline, top channels, insertion delay,
hold-buffer share, B0 work list, flat timing of A0 and B0 with its slew limit, four-state simulation;
`make -f scripts/checks/checks.mk check-selftest`), the leakage range check (`make leak-check`, with the bad-input
case leak_misuse) and the mutant proof (`make mutant-proofs`, with a non-equivalent mutant as its bad input). `flow/scripts/macro_pin_opens.py`, which the routed repair runs to find macro pins that the
router left unconnected, reported the eight open pins of the top_route_8 trial that sign-off's LVS found, and none
on the signed-off partition. In release_3 every own check passes on the final databases of both levels and both steppings:
SLVT share, partition outline, top channels (widest 10.44 um), insertion delay, hold-buffer share (A0 and B0 of
both levels), B0 work list, flat timing of both final A0 netlists in both modes at SS and FF, four-state
simulation, and scan shift through 8 of 8 partition chains and 9 of 9 top chains (runs/release_3.rst).
