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

**Release 1.2 is in progress on main and is not signed off.** Main's RTL mends five defects of release 1.1, and
the project's testbench holds a case for each that fails on the RTL before its mend (function_checks_4,
tracker_queued_below_1; function_checks_6 at e407fcc: 16 of 16 bench items, coverage 98.77% / 98.45%, mutants
93.3% / 90% at the top):

- the window tracker fetches a segment's user list from its last subcarrier, about 300 cycles before tap 0, into
  a queue of 144 places with 128 result slots, so every list that the interface allows gets its windows
  (runs/tracker_review_1.rst);
- a queued user raises the cursor's low bound past its start, so users at or below a queued start take no queue
  place and no user loses its start tap (runs/tracker_queued_below_1.rst);
- a segment whose list holds no user updates the noise floor and the power-delay profile;
- a core reset of any length is seen by the fabric side, and a request held across it is never applied twice;
- a status event in the cycle of a slot strobe is kept in `SLOT_STATUS` or `STATUS`.

The partition's flow constraints time scan data in one period, as the sign-off modes do, and each B0 sign-off
reads a cap of ECO cells written from the A0 database of the same build (`eco/write_eco_cap.tcl`).

Layouts of main's RTL:

| level | last finished layout | commit | sign-off |
|---|---|---|---|
| `sme_partition` A0 | release_10 (release_9's databases, kept by content) | a23a3ee flow, signed off at 12fbcde | SIGNOFF PASS, +87.9 / +10.5 ps; clock-path transitions 62.0 ps at most (own check) |
| `sme_partition` B0 | release_10 (as above) | a23a3ee flow, signed off at 12fbcde | SIGNOFF PASS, 728 of 1,267 ECO cells, +65.9 / +2.9 ps; clock-path transitions 62.0 ps at most (own check) |
| `sme` A0 | release_10 | aeba724 (tree step 24dcb6a, routed repair f791398) | all 27 checks that judge the design pass (slack +14.4 / +6.1 ps, port skew and electrical among them); the run ended SIGNOFF FAIL only on three pending rows of release_9's misses under which nothing failed, removed in the commit after it; clock-path transitions 75.1 ps at most (own check) |
| `sme` B0 | release_10, GDS written | aeba724 | not signed off: no sign-off run on it yet |

release_10 (runs/release_10.rst) went on in release_9's build folder; stages whose inputs had the same content were
kept, and the partition's stages that ran again wrote byte-equal databases. The top's tree step delayed the trunk by
one buffer (partition registers 451.9 ps, top registers 456.0 ps). The routed repair moved the six port-0 input
registers to a port branch 7.8 to 8.9 ps off the mean, gave the overloaded leaf net a sibling buffer and the long port
branch a repeater, and ended with its new last step: the top's B0 rounds with the A0 constraints in a session of its
own, since the repair's own session had read hold 11 ps better than a new session did (top_session_test_1). That step
placed 10 hold buffers and resized one cell. The top A0's sign-off read setup +14.4 ps, hold +6.1 ps at FF, 128.1 mW,
IR drop 0.90%; hold buffers take 3.23% of its cell area, SLVT cells 9.8%. The top's B0 first round placed 665 added
and 78 resized cells and one extracted round ended at 743 of the cap of 1,564 with no pin over the slew limit in the
round's own timing; its sign-off has not run.

Open (each is a row of `signoff/pending`, or a known issue below):

- the top's B0 of main's RTL has no sign-off yet, and flat timing of the A0 and B0 netlists, the top's scan shift
  simulation, the top's B0 own checks, the leakage range check on the top's netlists and the hand-off sets have not
  run on release_10 (row `top_release_1_2`);
- the top's B0 of a clean-checkout build of d38e608 on another machine failed sign-off on data slew, setup in
  function mode and hold in shift mode, and its figures differ from the recorded ones (rows `sme_b0:electrical`,
  `sme_b0:slack:setup/func/SS`, `sme_b0:slack:hold/shift/SS`, `sme_b0:record`); release_10's B0 ran with the
  registers' masters kept by dont_use and the reset inputs' extra hold, and is not yet judged;
- the top's hold-buffer share after the B0 ECO has not been measured with the chains ordered by clock leaf (row
  `top_hold_buffers`);
- the result table's gated rows are spread at placement, and their routed leaves detour; the routed repair mends
  the clock pins with copies of leaf buffers (row `top_gated_leaves`);
- registers that sample input ports are brought to the mean clock arrival only after the detailed route (row
  `top_input_port_clock`);
- the partition (37,047 synthesized cells) and the top (42,161) are larger than the specification's estimates,
  and the locked limits plan twice those estimates (rows `partition_cells`, `top_cells`, `limits_planned_cells`);
- five mutant survivors are neither killed by a case nor proved equivalent (row `mutant_survivors`);
- the partition's timing views state each output at its latest arrival, so hold on paths from partition outputs
  reads optimistic at the top except in the B0 rounds and flat timing (row `partition_view_hold`);
- the top's touched-net route widened once, in release_7's second routed repair, and its fallback route has never
  completed on the top (row `b0_data_reroute`);
- two builds from empty folders give global-route databases that differ in bytes with equal contents (row
  `top_reproducibility`);
- the leakage range check runs in its own simulation, not in the sign-off tool's bench (row `leak_check_bench`).

### Known issues

The constraints of both levels hold every pin on a clock path to 80 ps (`set_max_transition -clock_path`). This
machine's timer (signoff 1.6d, tried again in release_10) keeps that limit but leaves it out of its slew checks, so the sign-off tool's `electrical` check
and flat timing do not judge it; the own check `check-clock_slew` (`scripts/checks/clock_slew.py`) applies it to
every clock-path pin of each level, in both modes at SS, TT and FF, on sign-off's netlist and parasitics. A
sign-off that applies the limit failed these items on a clean-checkout build of d38e608 on another machine:

| item | seen on d38e608 | now |
|---|---|---|
| `sme_partition:electrical:slew/func/SS`, `slew/shift/SS` | 3 pins over, clkbuf_0_clk/A 87.7 ps, clkbuf_regs_0_core_clk/A 86.8 ps | met: 62.0 ps at most (release_9, a23a3ee) |
| `sme_partition_b0:electrical:slew/func/SS`, `slew/shift/SS` | 3 pins over, clkbuf_0_clk/A 87.7 ps | met: 62.0 ps at most (release_9, a23a3ee) |
| `sme:electrical:slew/func/SS`, `slew/shift/SS` | 10 pins over, clkbuf_0_fabric_clk/A 100.7 ps, delaybuf_0_fabric_clk/A 99.0 ps | met on release_10's A0: 75.1 ps at most at SS, clkbuf_leaf_322_clk_regs/A (check-clock_slew-top on sign-off's netlist and parasitics, both modes, SS, TT and FF) |
| `sme_b0:electrical:slew/func/SS`, `slew/shift/SS` | not reported | not measured: release_10's B0 has no sign-off outputs yet |

Every ECO script in `eco/` runs in the build; none edits a cell of an earlier layout by name.

### Release 1.1

release_5 ran `make -j2 -k release FLOW_CORES=8 THREADS=8` on a fresh clone of 9595be0 with an empty build
folder and without `--record` (runs/release_5.rst). It rebuilt A0 and B0 of both levels and gave **SIGNOFF PASS
for all four configurations**, `sme_partition`, `sme_partition_b0`, `sme` and `sme_b0`, against the committed
`runs/signoff.csv`. The scan shift simulations, every own check with its self-test (flat timing of the A0 and
B0 netlists among them) and the leakage range check passed in the same run, and make went on to build the
hand-off sets of A0 and B0 at both levels and to run the mutant proofs (32 of 32 runs with their expected
result). make exited 0 after 5 h 25 min.

The change that closed release 1.1's B0 top: release_4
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

Each change from 1.0 to 1.1 has its run record in `runs/` (release_4, release_5, top_b0_8, top_b0_9,
partition_view_hold, top_repeat_2, top_repeat_3, mutant_survivors_4, leak_assertion_1, routed_repair_touched_1).

## Targets and measured results

Rows of release_5 describe release 1.1 (RTL of 9595be0); rows of release_7, release_8, release_9, rebuild_5 and
function_checks_6 describe main's RTL. Rows of the partition from rebuild_5 and release_7 describe its layout before
the clock port buffer of a23a3ee, which release_9 built. The top A0 of release_10 is given in the Status above; the
rows below have not been brought up to it. The top's B0 of main has not been signed off.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between segments | at most 4,096 | 4,081 (RTL and the final A0 and B0 netlists of both levels) | release_5 | 9595be0 |
| report latency after the last subcarrier | at most 700 cycles | 598 (the same runs) | release_5 | 9595be0 |
| bench runs against the model | all pass | 12 of 12 (16 of 16 items) | function_checks_6 | e407fcc |
| line / branch coverage, top / partition | 90% / 90% | 98.77% / 98.45% (function_checks_6, e407fcc); 99.89% / 99.66% (release_7, e407fcc) | | |
| mutants caught, all / control, top / partition | 85% / 70% | 93.3% / 90% (function_checks_6, e407fcc); 96.7% / 85% (release_7, e407fcc) | | |
| partition cells (estimate) | about 27,000 | 37,047 synthesized | release_5 | 9595be0 |
| top cells (estimate) | about 16,000 | 42,161 synthesized (release_5: 30,562) | release_9 | a23a3ee |
| partition utilization and outline | 53%, about square | 54.7%, 117.431 x 117.431 um, 13,790 um2 (goal 13,800) | release_9 | a23a3ee |
| top outline | about 2:1 | die 518.327 x 261.9 um, 1.98:1 | release_5 | 9595be0 |
| SLVT share, partition | at most 25% | 13.7% | release_9 | a23a3ee |
| partition insertion delay | at most 350 ps | 249.0 ps (sign-off's parasitics at SS) | release_9 | a23a3ee |
| top trunk to the partitions' clock pins | derived in the specification | 253.4 to 256.5 ps (routed A0, extracted at SS) | release_5 | 9595be0 |
| hold-buffer area share, partition A0 / B0 (own check) | at most 10% after ECO | 4.88% / 4.82% | release_9 | a23a3ee |
| routed markers and DRC, partition A0 / B0 | 0 | 0 / 0 | release_5 | 9595be0 |
| setup / hold, sign-off, both modes, SS TT FF, partition A0 | at least 0 | +87.9 ps / +10.5 ps | release_9 | a23a3ee |
| clock slew / port-register skew, partition | 60 ps / 44.4 ps | 37.3 ps / 21.2 ps | release_9 | a23a3ee |
| gate simulation on the synthesized and final netlists, partition | all pass | 22 of 22 | release_9 | a23a3ee |
| scan shift through every chain, partition / top final netlists | all pass | 8 of 8 (6,506 flops) / 9 of 9 (32,425 flops) | release_5 | 9595be0 |
| DRC and LVS, partition | clean, pass | pass, pass | release_9 | a23a3ee |
| power on the workload, partition | see the specification | 25.80 mW at SS (estimate: typical-only register files) | release_9 | a23a3ee |
| IR drop, partition | at most 0.5% (its share) | 0.30% (worst rail) | release_9 | a23a3ee |
| clock-path transitions, partition A0 / B0 (own check, both modes, SS TT FF) | at most 80 ps | 62.0 ps / 62.0 ps | release_9 | a23a3ee |
| B0 work list, partition | at most 3% of the instances | 86 of 1,267 | release_9 | a23a3ee |
| B0 ECO cells added or resized, partition | at most 1,267 (3% of its A0) | 728 (678 added, 50 resized; 14 moved) | release_9 | a23a3ee |
| data slew, partition B0 | at most 100 ps | 94.8 ps at SS | release_9 | a23a3ee |
| setup / hold, B0 sign-off, partition | at least 0 | +65.9 ps / +2.9 ps | release_9 | a23a3ee |
| B0 ECO cells added or resized, top | at most 1,212 | 1,050 (942 added, 108 resized; 26 moved; 1,591 and 209 nets rerouted) | release_5 | 9595be0 |
| data slew / setup / hold, B0 sign-off, top | 100 ps / at least 0 | 99.6 ps / +1.9 ps / +6.0 ps | release_5 | 9595be0 |
| top insertion delay, clk pin to any register or macro | at most 595 ps | 519.5 ps (extracted) | release_5 | 9595be0 |
| SLVT share, top | at most 25% | 7.9% | release_5 | 9595be0 |
| hold-buffer area share, top A0 / B0 (own check) | at most 10% after ECO | 6.82% / 6.77% | release_5 | 9595be0 |
| hold-buffer area share, top A0 of main's RTL (own check, by hand) | at most 10% after ECO | 3.03% (3,379 buffers) | release_9 | 85254c4 |
| setup / hold, sign-off, both modes, SS TT FF, top A0 of main's RTL | at least 0 | +13.1 ps / -4.92 ps (the routed repair's last round read +6.09 ps) | release_9 | 85254c4 |
| clock-path transitions, top A0 of main's RTL (own check, both modes, SS TT FF) | at most 80 ps | 101.5 ps, 13 pins over at SS | release_9 | 85254c4 |
| flat timing, both final A0 netlists of main's RTL (own check) | at least 0 | func: setup +13.1 ps, hold +8.2 ps (SS) / -4.9 ps (FF); shift: hold -19.9 ps (SS) / -3.6 ps (FF) | release_9 | 85254c4 |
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

`.ci/run` passed on a fresh clone of commit aeba724 with an empty home folder and only PATH in 16 min 39 s, niced
beside the top's routed repair of release_10 (run ci_full_27), and on 2226c74 in 15 min 52 s (ci_full_26). Later
commits change records, documents and the pending list only.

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
hold-buffer share, B0 work list, flat timing of A0 and B0 with its slew limit, four-state simulation, clock-path
transitions against the constraints' limit;
`make -f scripts/checks/checks.mk check-selftest`), the leakage range check (`make leak-check`, with the bad-input
case leak_misuse) and the mutant proof (`make mutant-proofs`, with a non-equivalent mutant as its bad input). `flow/scripts/macro_pin_opens.py`, which the routed repair runs to find macro pins that the
router left unconnected, reported the eight open pins of the top_route_8 trial that sign-off's LVS found, and none
on the signed-off partition. In release_3 every own check passes on the final databases of both levels and both steppings:
SLVT share, partition outline, top channels (widest 10.44 um), insertion delay, hold-buffer share (A0 and B0 of
both levels), B0 work list, flat timing of both final A0 netlists in both modes at SS and FF, four-state
simulation, and scan shift through 8 of 8 partition chains and 9 of 9 top chains (runs/release_3.rst).
