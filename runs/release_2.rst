Make run from an empty build folder on a new machine (release_2)
================================================================

``make -j2 -k signoff FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit
83b83b5, with the build folder empty (log release_2.log under the build
cache; logs are not committed). The machine had been replaced since
release_1. A second ``make top-gds FLOW_CORES=8`` ran the top's stages beside
it, sharing them through the stage locks of run_stage.py (commit bcce107).

- Partition A0, synthesis to GDS: 40 minutes. ``sme_partition``: SIGNOFF PASS
  (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record), setup +67.4 ps, hold +8.2 ps, 25.86 mW, IR 0.30%, die
  13,790 um2: every figure equal to its row (partition_signoff_3). The routed
  layout equals partition_route_6's picture byte for byte.
- Partition B0: the first round as partition_b0_2 (665 added, 44 resized, 16
  moved, three route attempts, two stops on DRT-1231), one extracted round
  (6 buffers, 10 nets). ``sme_partition_b0``: SIGNOFF PASS (29 passed), 671
  added and 44 resized against 1,271, 1,278 nets rerouted, setup +54.7 ps,
  hold +2.5 ps, worst slew 94.5 ps (partition_b0_5). Hold-buffer share 4.97%
  (own check). On the B0 final netlist the gate-level workload runs print
  ``FIGURE segment_cycles 4081`` and ``FIGURE report_latency_cycles 598``.
- Top A0: CTS and global route as in release_1; the routed repair left 55
  markers (top_route_12). The make run was stopped there; the top was rebuilt
  by separate make runs after two changes to the routed repair (top_route_13,
  top_route_14) and signed off as top_signoff_10.
- Top B0: top_b0_3 (on top_route_12), top_b0_4 (on top_route_13), top_b0_5
  (on top_route_14).

Not run in this make run: the top's sign-off of the B0, the scan shift
simulations and the own checks, which make runs after the four sign-offs.
