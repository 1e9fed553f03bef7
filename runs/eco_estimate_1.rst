Which parasitics the B0 repairs see (eco_estimate_1)
=====================================================

Question: do the B0 rounds repair on the extracted parasitics of the nets they
leave alone, as the ECO scripts intend, or does the first ``repair_design`` of
a session replace them by Steiner estimates? The second would explain the top's
43 ps between its placed and routed setup (top_b0_2).

Run at four threads on this session's partition databases (commit 83b83b5's
flow), in the ECO's order: both SDC files (A0 and B0), the platform's wire RC,
``global_route -start_incremental``, ``est::set_parasitics_src placement``,
``repair_design -slew_margin 10 -cap_margin 10``. The wire capacitance of
eight sample nets was printed with ``report_net`` before and after.

On the placed database with no parasitics read, the repair estimated every
net (no slew miss before, 843 found by the repair, setup from +168.5 to
-9.6 ps). On the final database with its extracted SPEF read, the eight
nets kept their extracted capacitance through the repair (0.28, 0.36, 0.47,
0.11, 0.95, 0.29, 0.09, 0.14 fF before and after, where the estimate gives
0.30, 0.46, 0.57, 0.15, 0.75, 0.26, 0.13, 0.13 fF), and running
``estimate_parasitics -placement`` before ``read_spef`` changed nothing
(356 nets repaired, 452 buffers, setup +94.6 to +41.4 ps in both orders).

Result: the repairs work on the extracted parasitics of unchanged nets and
estimate only the nets they change. The explanation is rejected and the ECO
scripts keep their order. The top's loss remains to be found from its paths.
