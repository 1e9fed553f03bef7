# Cavaillon-SME

Cavaillon-SME is the PUCCH and SRS SINR measurement engine of one 64-antenna cell. Four identical
hardened partitions (`sme_partition`, 16 antennas each) correlate the frequency-domain subcarriers with
the expected sequences, transform them to the delay domain with a 256-point or 16-point IDFT and sum the
tap energies over their antennas. The top (`sme`) combines the four tap streams, places a window around
each user, estimates the noise from guard taps and writes one 64-bit record a user (signal, noise, SINR,
timing offset) to an AXI4-Stream. Software configures it over AHB-Lite on an asynchronous fabric clock.
The target is ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), about 124,000 cells and 23 SRAM macros.

![sme_partition after routing, run partition_route_6: the register-file macros on the west and east edges, cells coloured by kind](runs/partition_route_6.png)

![sme after routing, run top_route_10: the four partitions along the north edge, the seven memories and the top logic in the strip below](runs/top_route_10.png)

## Status

The block is **not signed off**: three of its four sign-off configurations pass, the top's B0 does not. The
run release_1 (`make -j2 signoff FLOW_CORES=8 THREADS=8` from an empty build folder, commit 1e0316d) rebuilt
both levels to GDS: `sme_partition` and `sme_partition_b0` gave SIGNOFF PASS with figures equal to their rows
in `runs/signoff.csv`, and `sme` gave SIGNOFF PASS on that database in run top_signoff_8 with `--record`
(setup +2.6 ps, hold +3.9 ps, 122.3 mW, die 135,750 um2; commit da6cd3c's files). The top's B0 (top_b0_2)
used 906 of 1,239 cells, routed its first round at setup -42.7 ps (SS), hold -1.1 ps (FF) and stopped in its
second extracted round with RSZ-0074; release 1.0 therefore has not completed. Own checks and the scan shift
simulations have not run on the release_1 databases. Figures in the table below name their runs; rows of
earlier runs are kept where release_1 did not measure them.

Closed:

- specification, interface, integration notes and review table (`doc/`), the reference model and its vectors;
- the RTL at full size, with the leakage correction of the PUCCH null taps, the block queue's take-over of
  aborted entries, the sequence-number skip, the sample-ready and report-valid gating in reset, and the scan chains
  stated in the RTL; every RTL change after the freeze (fc55890) names its failing test in its commit message;
- the self-checking testbench (twelve runs against the model) and the function checks at both levels:
  bench 16 of 16 items, coverage 98.84% / 98.58%, mutants 93.3% / 90% at the top (top_signoff_6); every mutant
  survivor has a reason in the specification (Verification, Mutants), argued and not proved;
- the partition A0: synthesis to GDS and views by make at eight threads, zero routed and DRC markers, setup
  +67.4 ps and hold +8.2 ps over SS, TT and FF in both modes, IR drop 0.30% / 0.28%, SIGNOFF PASS;
- the partition B0: a first ECO round on the A0 database and one round on its extracted routing, 715 of 1,271
  cells, worst slew 94.5 ps against 100 ps, setup +54.7 ps, hold +2.5 ps, SIGNOFF PASS (partition_b0_4);
- the top's four misses of top_signoff_3, each fixed at its cause and passing in top_signoff_6: the rtl check
  (synthesis keeps registers ahead of constant tables), the scan outputs' setup (chains end on the flop nearest
  their output), the port-register skew (port groups set again on the extracted routing) and the die area
  (135,750 um2 with 8.64 um edge channels); and the three new misses of top_signoff_4: func-mode setup into the
  partitions' scan inputs (the flow now times scan data paths in one period), eight macro pins that the router
  left open without a violation (the routed repair buffers each missed pin) and one net's slew;
- CI (`.ci/run`, which calls `make ci`): passes on a fresh clone with an empty home folder in 11 min 25 s
  (ci_full_4, commit 0609c0e).

Open (each is a row of `signoff/pending`):

- the top's electrical check (top_signoff_6): a hold buffer from global routing stands 21 um from the scan flop
  that drives it, and repair_design may not resize a scan flop, so the net reads 162.4 ps at SS; commit 642d027
  buffers such a net beside its driver in the routed repair, which was tried on the routed database with
  estimated parasitics only and has not been run through routing and sign-off; the top's row in
  `runs/signoff.csv` waits for a passing run;
- flat timing of both final netlists meets setup and hold in func mode and misses hold in shift mode at SS by
  7.0 ps on the core reset synchronizer fed from `rst_n`, which the top alone meets (top_checks_4);
- the top's B0 (`make top-b0`, now in two stages like the partition's) has not run on the current top, and the
  top's hand-off set is not built;
- release 1.0 (one `make signoff` from a clean checkout through A0 and B0 of both levels) has not run;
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
| setup / hold, B0 sign-off, partition | at least 0 | +54.7 ps / +2.5 ps (FF) | partition_b0_4 | e7dcb57 |
| top insertion delay, clk pin to any register or macro | at most 595 ps | 533.0 ps (extracted) | top_checks_4 | 9aaae04 |
| SLVT share, top | at most 25% | 8.1% | top_checks_4 | 9aaae04 |
| hold-buffer area share, top | at most 10% after ECO | 7.64% (A0) | top_checks_4 | 9aaae04 |
| B0 work list, top | at most 3% of the instances | 196 of 1,239 | top_checks_4 | 9aaae04 |
| setup / hold, sign-off, both modes, SS TT FF, top | at least 0 | +4.8 ps / +3.7 ps | top_signoff_6 | 9aaae04 |
| port-register skew, top | at most 44.4 ps | 40.3 ps at SS (slot_strobe input register) | top_signoff_6 | 9aaae04 |
| data slew / clock slew, top | 150 ps / 60 ps | 162.4 ps on 2 pins of one net (fails) / 48.8 ps | top_signoff_6 | 9aaae04 |
| routed markers, LVS, top | 0, pass | 0, pass (no macro pin left open) | top_signoff_6 | 9aaae04 |
| DRC, top | clean | pass (281 of 1,404 windows drawn) | top_signoff_6 | 9aaae04 |
| IR drop, top | at most 1.5% | VSS 0.74%, VDD 0.90% | top_signoff_6 | 9aaae04 |
| power on the workload, top | see the specification | 122.3 mW at SS (estimate: typical-only memories) | top_signoff_6 | 9aaae04 |
| top die area | at most 136,000 um2 | 135,750 um2 (518.327 x 261.9 um) | top_signoff_6 | 9aaae04 |
| flat timing, both final netlists | at least 0 | func: setup +6.2 ps, hold +3.7 ps; shift: hold -7.0 ps at SS (core reset synchronizer) | top_checks_4 | 9aaae04 |
| four-state simulation from reset | no unknown control output | 20 outputs, 0 unknown | top_checks_4 | 9aaae04 |
| gate simulation, top | all pass | 24 of 24 | top_signoff_6 | 9aaae04 |
| whole sign-off | SIGNOFF PASS | partition A0 and B0 PASS; top FAIL (electrical only) | partition_signoff_2, partition_b0_4, top_signoff_6 | 3114da6, e7dcb57, 9aaae04 |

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

`.ci/run` passed on a fresh clone of commit 0609c0e with an empty home folder in 11 min 25 s (run ci_full_4);
later commits change only records and documents.

Other targets: `make partition-views` (the partition from RTL to GDS and its timing views, one corner a session),
`make top-gds` (the top to GDS on those views), `make partition-b0` and `make top-b0` (the B0 ECO on each level's
routed A0 database, `eco/eco.mk`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
each mode, for A0 and B0 of each level, `flow/handoff.mk`), and `make signoff`, which rebuilds every level to GDS,
runs the B0 ECO of both levels, runs the sign-off tool on the A0 and B0 configurations of both levels and then the
scan shift simulations and the own checks. Each stage reruns only when the content of its inputs changes.
`make signoff` has not yet completed in one run from a clean checkout.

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
