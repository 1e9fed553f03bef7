# Cavaillon-SME

Cavaillon-SME is the PUCCH and SRS SINR measurement engine of one 64-antenna cell. Four identical
hardened partitions (`sme_partition`, 16 antennas each) correlate the frequency-domain subcarriers with
the expected sequences, transform them to the delay domain with a 256-point or 16-point IDFT and sum the
tap energies over their antennas. The top (`sme`) combines the four tap streams, places a window around
each user, estimates the noise from guard taps and writes one 64-bit record a user (signal, noise, SINR,
timing offset) to an AXI4-Stream. Software configures it over AHB-Lite on an asynchronous fabric clock.
The target is ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), about 124,000 cells and 23 SRAM macros.

![sme_partition after routing, run partition_route_6 (release_2 gave the same layout): the register-file macros on the west and east edges, cells coloured by kind](runs/partition_route_6.png)

![sme after routing, run top_route_14: the four partitions along the north edge, the seven memories and the top logic in the strip below](runs/top_route_14.png)

## Status

The block is **not signed off**: the top's B0 has no SIGNOFF PASS, and release 1.0 (one `make signoff` from a
clean checkout through A0 and B0 of both levels) has not completed. Figures below name their runs and
commits.

The make run release_2 (`make -j2 -k signoff FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` from an
empty build folder, commit 83b83b5) rebuilt both partition levels: `sme_partition` (partition_signoff_3) and
`sme_partition_b0` (partition_b0_5) gave SIGNOFF PASS with every figure equal to its row in `runs/signoff.csv`.
Its top did not repeat release_1: the routed repair's incremental route left 55 router markers that no pass
reduced, and a detailed route run again on the unchanged routed top stopped on DRT-1231 (top_route_12). The
routed repair now routes the whole top again from the guides after its repairs (top_route_13: no marker) and,
for that, keeps 10% on slew and 10 ps on setup at the top (top_route_14). The rebuilt top gives **SIGNOFF PASS** with `--record` (top_signoff_10: setup +8.8 ps, hold +3.5 ps, IR 0.90%, 122.3 mW, die 135,750 um2, DRC and LVS clean).

The top B0 ECO: the slew repair's buffers in series on the record formatter's select tree cost 51 ps of setup
after routing (top_b0_3), and a route of the touched nets alone ended with 794 markers. Each B0 round at the top
now routes every data net again from its guide (clock nets keep their wires), repairs on the extracted routing,
and mends the hold endpoints that repair_timing leaves. On the top of top_route_14 (top_b0_5) the first round and three rounds on the extracted routing came to 911 cells
added and 74 resized of the 1,239 allowed, setup +9.7 ps at SS, hold +3.3 ps at FF, hold-buffer share 7.56%, and
one pin over the 100 ps limit: `clkbuf_far21127/A` at 107.4 ps, the input of a clock buffer that the A0 routed-clock
step puts beside a far register, on a clock net that the B0 rules keep. Its B0 sign-off fails on that pin alone
(top_b0_signoff_2: crossings, slack, frozen, equiv, DRC, LVS, IR and the cell goal pass; the record check has no
row for a failing run). On the B0 netlist the gate-level workload prints 4,081 cycles a segment and 598 cycles of
report latency. Mending it needs the A0 step to place that buffer so that
its input wire meets 100 ps, and an A0 rebuild.

Closed:

- specification, interface, integration notes and review table (`doc/`), the reference model and its vectors;
- the RTL at full size; every RTL change after the freeze (fc55890) names its failing test in its commit message;
- the self-checking testbench (twelve runs against the model) and the function checks at both levels: bench 16 of
  16 items, coverage 98.84% / 98.58% at the top, mutants 93.3% / 90% at the top (top_signoff_6); every mutant
  survivor has a reason in the specification (Verification, Mutants), argued and not proved;
- the partition A0 from RTL to GDS and views by make: setup +67.4 ps and hold +8.2 ps over SS, TT and FF in both
  modes, IR drop 0.30%, SIGNOFF PASS in release_1 and again in release_2 (partition_signoff_3);
- the partition B0: 671 cells added and 44 resized against the cap of 1,271, worst slew 94.5 ps against 100 ps,
  setup +54.7 ps, hold +2.5 ps, hold-buffer share 4.97%, SIGNOFF PASS (partition_b0_4, again in partition_b0_5);
  on its final netlist the gate-level workload run prints 4,081 cycles a segment and a report latency of 598
  cycles, as the RTL run does;
- the partition's hand-off set (A0): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode
  built by `make handoff-partition` (`make handoff-partition-b0` builds the B0 set);
- the top A0: SIGNOFF PASS on the rebuild of top_route_14 (top_signoff_10, figures in `runs/signoff.csv`), as on the
  release_1 database before it (top_signoff_8);
- own checks and scan shift on the top of top_route_14: flat timing, SLVT share, channels, insertion delay,
  hold-buffer share, B0 work list, four-state simulation, 9 of 9 chains (top_checks_6);
- CI (`.ci/run`, which calls `make ci`): passes on a fresh clone of b7377a4 with an empty home folder in 15 min 17 s (ci_full_6).

Open (each is a row of `signoff/pending`):

- the top's B0 sign-off, and with it release 1.0;
- the top's reproducibility across machines (release_1 against release_2), not explained;
- the hand-off sets of the top (A0, B0) are not built;
- the partition (37,047 synthesized cells) and the top (30,573) are larger than the specification's estimates.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between segments | at most 4,096 | 4,081 | partition_signoff_2 | 3114da6 |
| report latency after the last subcarrier | at most 700 cycles | 598 | partition_signoff_2 | 3114da6 |
| bench runs against the model | all pass | 12 of 12 (16 of 16 items) | top_signoff_6 | 9aaae04 |
| line / branch coverage, top / partition | 90% / 90% | 98.84% / 98.58%; 99.89% / 99.66% | top_signoff_6, partition_signoff_2 | 9aaae04, 3114da6 |
| mutants caught, all / control, top / partition | 85% / 70% | 93.3% / 90%; 96.7% / 85% | top_signoff_6, partition_signoff_2 | 9aaae04, 3114da6 |
| partition cells (estimate) | about 27,000 | 37,047 synthesized | partition_signoff_2 | 3114da6 |
| top cells (estimate) | about 16,000 | 30,573 synthesized | top_route_8 | aecb20a |
| partition utilization and outline | 53%, about square | 54.8%, 117.4 x 117.4 um, 13,790 um2 (goal 13,800) | partition_checks_2 | 3114da6 |
| top outline | about 2:1 | core 516.132 x 259.74 um in a die of 518.327 x 261.9 um, 1.98:1 | top_signoff_6 | 9aaae04 |
| SLVT share, partition | at most 25% | 13.7% | partition_checks_2 | 3114da6 |
| partition insertion delay | at most 350 ps | 262.1 ps (extracted) | partition_checks_2 | 3114da6 |
| top trunk to the partitions' clock pins | derived in the specification | 245.8 ps (placement estimate) | top_route_9 | 7602c81 |
| hold-buffer area share, partition | at most 10% after ECO | 5.03% (A0), 4.97% (B0) | partition_checks_2, partition_b0_3 | 3114da6, e7bbe9b |
| global route overflow, partition / top | 0 | 0 / 0 | partition_route_6, top_route_9 | 3df1470, 7602c81 |
| routed markers, partition | 0 | 0 | partition_signoff_2 | 3114da6 |
| setup / hold, sign-off, both modes, SS TT FF, partition | at least 0 | +67.4 ps / +8.2 ps | partition_signoff_2 | 3114da6 |
| clock slew / port-register skew, partition | 60 ps / 44.4 ps | 36.6 ps / 9.4 ps | partition_signoff_2 | 3114da6 |
| gate simulation on the synthesized and final netlists, partition | all pass | 22 of 22 | partition_signoff_2 | 3114da6 |
| scan shift through every chain, partition / top final netlists | all pass | 8 of 8 (6,506 flops) / 9 of 9 (32,425 flops) | partition_checks_2, top_checks_4 | 3114da6, 9aaae04 |
| DRC and LVS, partition | clean, pass | pass, pass | partition_signoff_2 | 3114da6 |
| power on the workload, partition | see the specification | 25.9 mW at SS (estimate: typical-only register files) | partition_signoff_2 | 3114da6 |
| IR drop, partition | at most 0.5% (its share) | VSS 0.30%, VDD 0.28% | partition_signoff_2 | 3114da6 |
| B0 work list, partition | at most 3% of the instances | 101 of 1,271 | partition_checks_2 | 3114da6 |
| B0 ECO cells added or resized, partition | at most 1,271 | 715 | partition_b0_4 | e7dcb57 |
| data slew, partition B0 | at most 100 ps | 94.5 ps at SS | partition_b0_4 | e7dcb57 |
| setup / hold, B0 sign-off, partition | at least 0 | +54.7 ps / +2.5 ps (FF) | partition_b0_4, partition_b0_5 | e7dcb57, 83b83b5 |
| B0 ECO cells added or resized, top | at most 1,239 | 985 (911 added, 74 resized), not signed off | top_b0_5 | ecf0285 |
| data slew / setup / hold, top B0 | 100 ps / at least 0 | 107.4 ps on one clock-buffer input (fails) / +9.7 ps / +3.3 ps (FF) | top_b0_5 | ecf0285 |
| hold-buffer area share, top B0 (own check) | at most 10% | 7.56% | top_b0_5 | ecf0285 |
| hold-buffer area share, partition B0 (own check) | at most 10% | 4.97% | partition_b0_5 | 83b83b5 |
| workload on the partition's B0 final netlist (gate level) | 4,096 / 700 cycles | 4,081 / 598 cycles | partition_b0_5 | 83b83b5 |
| top insertion delay, clk pin to any register or macro | at most 595 ps | 533.0 ps (extracted) | top_checks_4 | 9aaae04 |
| SLVT share, top | at most 25% | 8.1% | top_checks_4 | 9aaae04 |
| hold-buffer area share, top | at most 10% after ECO | 7.64% (A0) | top_checks_4 | 9aaae04 |
| B0 work list, top | at most 3% of the instances | 196 of 1,239 | top_checks_4 | 9aaae04 |
| setup / hold, sign-off, both modes, SS TT FF, top | at least 0 | +8.8 ps / +3.5 ps | top_signoff_10 | d54ba3a |
| port-register skew, top | at most 44.4 ps | 40.9 ps | top_signoff_10 | d54ba3a |
| data slew / clock slew, top | 150 ps / 60 ps | pass (13 of 13 electrical items) / 48.9 ps | top_signoff_10 | d54ba3a |
| routed markers, LVS, top | 0, pass | 0, pass | top_signoff_10 | d54ba3a |
| DRC, top | clean | pass (281 of 1,404 windows drawn) | top_signoff_10 | d54ba3a |
| IR drop, top | at most 1.5% | 0.90% (worst rail) | top_signoff_10 | d54ba3a |
| power on the workload, top | see the specification | 122.3 mW at SS (estimate: typical-only memories) | top_signoff_10 | d54ba3a |
| top die area | at most 136,000 um2 | 135,750 um2 (518.327 x 261.9 um) | top_signoff_10 | d54ba3a |
| flat timing, both final netlists | at least 0 | func: setup +8.8 ps, hold +4.8 ps (SS) / +2.9 ps (FF); shift: hold +9.0 ps (SS) / +2.9 ps (FF) | top_checks_6 | d54ba3a |
| four-state simulation from reset | no unknown control output | 20 outputs, 0 unknown | top_checks_4 | 9aaae04 |
| gate simulation, top | all pass | 24 of 24 | top_signoff_10 | d54ba3a |
| whole sign-off | SIGNOFF PASS | partition A0 and B0 PASS, top A0 PASS; top B0 not signed off | partition_signoff_3, partition_b0_5, top_signoff_10 | 83b83b5, d54ba3a |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `sme_pkg.sv`, `lib/` (wrappers of macros, clock gates, synchronizers), `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench `sme_tb.sv` and the behavioural models of the register-file macros |
| `model/` | the bit-accurate reference model, the scenario definitions and the vector generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `doc/` | specification, interface, design review table and integration notes (reStructuredText) |
| `flow/` | OpenROAD-flow-scripts configurations, the project's Tcl and Python hooks, constraints and scan scripts |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `scripts/` | generators and the project's own checks |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang reader,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform, all as installed on the machine, and Python 3
with NumPy and pytest.

## Test command

`make ci` runs what CI runs (`.ci/run` installs the Python packages first and calls it). It starts two halves
side by side, each with its own log in `build/`:

- `make ci-function` (6 threads): `check-generated` (every generated file equals its generator's output),
  `model-test` (the reference model's tests), `func` (`signoff run signoff/sme.toml --only
  lock,design,bench,coverage,mutants`) and `func-partition` (lock and design of the partition);
- `make ci-flow`: the partition through placement with `signoff run --early` on the placed database, the top's
  synthesis against views of the placed partition with `signoff run --early` on its netlist, and the floorplan
  check after a self-test that shows it failing on three damaged copies.

`.ci/run` passed on a fresh clone of commit b7377a4 with an empty home folder in 15 min 17 s (run ci_full_6);
later commits change records, documents and the top's B0 sign-off configuration, which CI does not run.

Other targets: `make partition-views` (the partition from RTL to GDS and its timing views, one corner a session),
`make top-gds` (the top to GDS on those views), `make partition-b0` and `make top-b0` (the B0 ECO on each level's
routed A0 database, `eco/eco.mk`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
each mode, for A0 and B0 of each level, `flow/handoff.mk`), and `make signoff`, which rebuilds every level to GDS,
runs the B0 ECO of both levels, runs the sign-off tool on the A0 and B0 configurations of both levels and then the
scan shift simulations and the own checks. Each stage reruns only when the content of its inputs changes.
`make signoff` has not yet completed in one run from a clean checkout (release_2 rebuilt both partition levels to
SIGNOFF PASS and stopped at the top's routed repair, runs/release_2.rst). Stages share work through a lock beside
each stage's digest, so two make runs may work in one build folder.

## Own checks

The sign-off tool's checks are not repeated. The project's own scripts cover what it does not measure, and each
was seen to fail on a damaged input: `scripts/check_generated.py` (a changed vector file),
`scripts/check_floorplan.py` (a moved pin, a turned macro, a broken chain), `scripts/scan_shift_sim.py` (a chain
input tied low), and the checks in `scripts/checks/` (SLVT share, partition outline, top channels, insertion delay,
hold-buffer share, B0 work list, flat timing, four-state simulation; `make -f scripts/checks/checks.mk
check-selftest`). `flow/scripts/macro_pin_opens.py`, which the routed repair runs to find macro pins that the
router left unconnected, reported the eight open pins of the top_route_8 trial that sign-off's LVS found, and none
on the signed-off partition. On the signed-off partition every check passes (runs/partition_checks_2.rst). On the
top of top_route_10 the SLVT share, channels, insertion delay, hold-buffer share, B0 work list, four-state
simulation and scan shift (9 of 9 chains, 32,425 flops) pass, and flat timing meets func mode but misses hold in
shift mode at SS by 7.0 ps on the core reset synchronizer (runs/top_checks_4.rst).
