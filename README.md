# Cavaillon-SME

Cavaillon-SME is the PUCCH and SRS SINR measurement engine of one 64-antenna cell. Four identical
hardened partitions (`sme_partition`, 16 antennas each) correlate the frequency-domain subcarriers with
the expected sequences, transform them to the delay domain with a 256-point or 16-point IDFT and sum the
tap energies over their antennas. The top (`sme`) combines the four tap streams, places a window around
each user, estimates the noise from guard taps and writes one 64-bit record a user (signal, noise, SINR,
timing offset) to an AXI4-Stream. Software configures it over AHB-Lite on an asynchronous fabric clock.
The target is ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), about 124,000 cells and 23 SRAM macros.

![sme after routing, run top_route_1: the four partitions along the north edge, the seven memories and the top logic in the strip below](runs/top_route_1.png)

## Status

The block is **not signed off**. The top has been placed, given its own clock tree, routed and finished (runs
top_place_6, top_cts_7, top_route_1, top_final_1), and its first whole sign-off run is recorded
(`runs/top_signoff_1.rst`): setup is met in both modes at every corner, and the misses are listed below and in
`signoff/pending`. The partition's third detailed route (run partition_route_3) was stopped in its fourteenth
pass with 43 to 53 markers, all on clock nets, because its passes could not end in the session, so neither
level has a GDS yet, the partition has no
final database and no whole sign-off run, and the top was timed with partition views written from the
partition's global-route database.

**RTL freeze: commit fc55890.** The RTL and the bench have not changed since, and every run from
partition_place_5 and top_place_5 on used that RTL. A later RTL change needs a reason from a report, a review
or a failing test, given in its commit message.

Closed: the specification, interface and review table (`doc/`), the reference model and its vectors, the whole
RTL at full size (`IDFT_WIDTH` = 10), the self-checking testbench (nine runs, every record checked against the
model), the function checks of the sign-off tool (bench, coverage, mutants), constraints by mode for both levels,
scan stitched at both levels, both clock trees as the project's own structure, the top's routing and final
database, and CI.

Open (each is a row of `signoff/pending`):

- the partition's detailed route, final stage, GDS, routed views and whole sign-off run; the top's GDS, which
  merges the partition's; drc, lvs, power and IR drop of the top, which need them;
- top misses of top_signoff_1: `test_mode` unbuffered (slew up to 2.77 ns) and four scan-out ports without a
  buffer; hold misses of 4.6 ps (SS) and 5.8 ps (FF) on a few endpoints; removal misses of 42 ps in shift
  mode at the reset synchronizers; one port register 46.5 ps from the mean at FF (bound 44.4 ps); three
  rectangle-only markers on a double-width trunk net; the RTL comparison, which fails because synthesis does
  not keep register names; the equivalence of the partitions' rewired scan inputs, which the tool cannot list
  (a `tool:` row);
- the top's B0 work list, 1,167 entries against 952 (`runs/top_checks_1.rst`);
- the trunk reaching the partitions' clock pins at 246.5 to 248.4 ps against 245 ps (placement estimate);
- the partition (36,322 cells) and the top (28,425 cells) larger than the specification's estimates, the top
  outline of 2.3:1, the PUCCH noise taps without a timing-offset leakage correction, and a test-mode corner case
  of `smpN_tready`.

The own checks on routed databases that need the partition's final database (flat timing, insertion delay, the
partition's checks, the scan shift simulation on the final netlists) have not been run yet.

Figures below come from the runs named beside them (records in `runs/`, table in `runs/runs.csv`); the commit is
the one at which the run was made. The partition runs from partition_place_5 on used the partition RTL of
commit 9c6c915, which fc55890 did not change; the top runs from top_place_5 on used the frozen RTL.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between segments | at most 4,096 | 4,081 | function_checks | 9c6c915 |
| report latency after the last subcarrier | at most 700 cycles | 586 | function_checks | 9c6c915 |
| bench runs against the model | all pass | 9 of 9 (13 of 13 items) | function_checks, ci_dry_run | 9c6c915, 31e4eee |
| line / branch coverage | 90% / 90% | 98.8% / 98.5% | function_checks | 9c6c915 |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | function_checks | 9c6c915 |
| partition cells (estimate) | about 27,000 | 36,322 synthesized | partition_place_5 | 2caaba3 |
| top cells (estimate) | about 16,000 | 28,425 synthesized | top_place_4 | 9c6c915 |
| partition placed setup slack, SS, ideal clocks | at least -44 ps | +47.8 ps | partition_place_5 | 2caaba3 |
| top placed setup slack, SS, ideal clocks | at least -44 ps | +2.6 ps | top_place_6 | 5d5079b |
| partition utilization | 53% | 51% placed, 54% with the clock tree | partition_place_5, partition_cts_1 | 2caaba3 |
| partition outline | about square | 116.5 x 116.5 um | partition_place_5 | 2caaba3 |
| top channels | at most 12 um | 11.37 um | top_place_5 | 807d7e7 |
| SLVT share, partition / top | at most 25% | 8.6% / 5.0% (placed) | partition_place_5, top_place_5 | 2caaba3, 807d7e7 |
| partition insertion delay | at most 350 ps | 280 to 285 ps at the register files (placement estimate on M5) | partition_cts_2 | 02e6b5b |
| top insertion to the partitions' clock pins | at most 245 ps | 246.5 to 248.4 ps (placement estimate, single-width wire) | top_cts_7 | c6b2cd4 |
| top registers and memories balanced to the partitions' leaves (R8) | balanced | registers 438 to 488 ps, memories 465 to 495 ps, leaves at 458 ps (trunk plus the view's insertion) | top_cts_7 | c6b2cd4 |
| registers on port paths near the mean arrival | within 5% of the period | 453 to 467 ps against a mean of 461 ps | top_cts_7 | c6b2cd4 |
| top hold buffers | at most 10% of the cell area after ECO | 1,510 after the tree, 202 more at global route; area share not yet measured | top_cts_7, top_grt_1 | c6b2cd4 |
| partition global route overflow, setup | 0, at least 0 | 0, +7.7 ps | partition_grt_3 | 02e6b5b |
| top global route overflow, setup | 0, at least 0 | 0, -7.4 ps | top_grt_1 | c6b2cd4 |
| top routed markers | 0 | 3 (rectangle-only, one trunk net) | top_route_1 | c6b2cd4 |
| top setup slack, final database, flow report | at least 0 | +9.1 ps, TNS 0 | top_final_1 | f0d5ec4 |
| top setup / hold, sign-off, both modes, SS TT FF | at least 0 | setup +1.8 ps worst; hold -4.6 ps (SS), -5.8 ps (FF) | top_signoff_1 | f0d5ec4 |
| top bench on the final netlist, coverage | all pass | gatesim 18 of 18, bench 13 of 13, coverage 3 of 3 | top_signoff_1 | f0d5ec4 |
| top SLVT share on the final database | at most 25% | 8.3% | top_checks_1 | f0d5ec4 |
| top hold-buffer area share | at most 10% after ECO | 2.77% (1,712 buffers) before any ECO | top_checks_1 | f0d5ec4 |
| top B0 work list | at most 3% of the instances (952) | 1,167 | top_checks_1 | f0d5ec4 |
| whole sign-off | SIGNOFF PASS | top: FAIL, misses in runs/top_signoff_1.rst; partition: not run | top_signoff_1 | f0d5ec4 |
| routed DRC, LVS, IR drop, power | see the specification | not measured: no GDS yet | | |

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

`make ci` runs what CI runs (`.ci/run` installs the Python packages first and calls it):

1. `make check-generated`: every generated file equals the output of its generator.
2. `make model-test`: the reference model's own tests (pytest).
3. `make func`: `signoff run signoff/sme.toml --only lock,design,bench,coverage,mutants`.
4. `make func-partition`: lock and design of the partition.
5. `make early-partition`: the partition through global placement, then `signoff run --early` on the placed
   database. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
   or an unconnected supply.
6. `make early`: the top's synthesis and `signoff run --early` on its netlist.
7. `make floorplan-check`: the placed partition against the floorplan and scan targets, after a self-test
   that shows the check failing on three damaged copies.

The CI steps took 40 minutes on four threads in a dry run on a clean clone (runs/ci_dry_run.rst); the 20-minute aim
is not met, because the mutant check and the partition flow take most of it.

Other targets: `make partition-place`, `make partition-cts`, `make partition-route`, `make partition-final`,
`make partition-views`, `make top-place`, `make top-cts` (see `flow/flow.mk` and `flow/top.mk`), and
`make top-grt`, `make top-route`, `make top-final`, `make top-gds`, and `make signoff`, which rebuilds every
level to GDS and runs the sign-off tool and the own checks. `make signoff` has not yet completed in one run: the
partition's detailed route was stopped before it finished (partition_route_3).

## Own checks

The sign-off tool's checks are not repeated. The project's own scripts cover what it does not measure, and each
was seen to fail on a damaged input: `scripts/check_generated.py` (a changed vector file),
`scripts/check_floorplan.py` (a moved pin, a turned macro, a broken chain), `scripts/scan_shift_sim.py` (a chain
input tied low), and the checks in `scripts/checks/` (SLVT share, partition outline, top channels, insertion delay,
hold-buffer share, B0 work list, flat timing, four-state simulation; `make -f scripts/checks/checks.mk
check-selftest`). The four-state simulation passes on the synthesized engine (runs/xcheck_top.rst). On the top's final database
the SLVT share, the channels and the hold-buffer share pass and the B0 work list fails (runs/top_checks_1.rst).
Flat timing, the insertion delays and the scan shift simulation on the final netlists need the partition's final
database and have been run only on small test designs so far.
