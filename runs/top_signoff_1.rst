Top whole sign-off, first run
=============================

``signoff run signoff/sme.toml -j 6 --out build/signoff/sme`` on the final
database of top_final_1 (route of top_route_1, tree of top_cts_7, frozen RTL
of commit fc55890), with the configuration of commit f0d5ec4 and the
partition views written from the partition's global-route database of
partition_route_3 (tree propagated, placement parasitics). The partition had
no final database or GDS yet, so the top has no GDS either: drc, lvs, power
and ir could not run and count as errors. The run is a first pass, dirty, to
see every class of miss.

Verdicts
--------

.. code-block:: text

   PASS  lock, size, design, placement, parasitics, corners, exceptions,
         constrained, sdc, macros, bench (13 of 13), coverage, gatesim (18 of 18),
         mutants (2 of 2; four survivors listed), goals
   FAIL  structure    unread input htrans[0] not listed
   FAIL  electrical   72 pins over the 150 ps slew at SS; worst u_part3/test_mode 2.766 ns;
                      4 scan_out ports with no buffer
   FAIL  slack        hold/func/SS -4.6 ps (2 endpoints), hold/func/FF -5.8 ps (19 endpoints,
                      58 ps in all), removal/shift/SS -41.8 ps (rst_n, fabric_rst_n into
                      their synchronizers); setup met in every mode and corner
   FAIL  crossings    part_rst_n[0] to the slave's core-reset synchronizer unlisted; the
                      smpN_tready port registers cleared by rst_n taken as reset stages
   FAIL  equiv        32 of 965 macro inputs differ: the partitions' scan_in pins, which
                      scan stitching rewires
   FAIL  grid         VDD and VSS have no block pins and no power.sources
   FAIL  clocks       port_skew/func/FF: u_smp3_ready at 301 ps against a mean of 255 ps
                      (46.5 ps, at most 44.4 ps); 1 of 80 port registers
   FAIL  rtl          4,260 of 5,874 registers' next states differ from the RTL; 385 RTL
                      registers and 247 final registers have no partner
   ERROR drc, lvs     no top GDS (the partition's GDS is not built yet)
   ERROR power, ir    no partition GDS
   FAIL  routing      3 rectangle-only markers on M5 on the trunk net clknet_trunk10689
   ERROR levels       no partition GDS
   ERROR record       runs/signoff.csv has no row for sme (not recorded from this run)
   figures: setup_slack_ns=0.001773 hold_slack_ns=-0.041834 synth_cells=28217
            cell_area_um2=4672.7 wire_length_um=2.4758e+05 timed_endpoints=26436
   SIGNOFF FAIL sme (not signed off): 15 passed

The mutant check's survivors, listed as ``mutant_survivors``:

.. code-block:: text

   survivor 9 (all): rtl/top/sme_noise_floor.sv:99: u_tap_path.u_noise_floor.read_pending inverted
   survivor 19 (all): rtl/partition/sme_pipe_delay.sv:18: u_part0.u_accumulator.u_block_fifo.rst_n inverted
   survivor 91 (control): rtl/top/sme_noise_floor.sv:119: u_tap_path.u_tracker.floor_read stuck at 1
   survivor 98 (control): rtl/partition/sme_zc_phase.sv:134: 'remaining_state == 8'd0' stuck at 0

Diagnosis and what follows
--------------------------

- structure: an AHB-Lite slave without burst behaviour reads only htrans[1].
  Listed under ``[[allow]]`` with that reason after the run.
- electrical: ``test_mode`` fans out to every partition and many top cells
  without a buffer. The flow holds it by case analysis, and the repair of
  nets skips an input under case analysis. The scan-out ports are driven
  straight from the partitions' scan outputs after stitching. Both are flow
  fixes for the next pass: buffer ``test_mode`` explicitly and give each
  stitched scan-out port a buffer.
- slack: the hold misses are a few picoseconds on scan inputs and on the
  context memory's write data, inside the B0 ECO's scope; the removal misses
  are the shift mode's reset ports, whose minimum input delay is zero against
  a clock that arrives at the synchronizers about 460 ps later.
- crossings: synthesis merged ``core_rst_n`` with its equal
  ``part_rst_n[0]``, so the entry naming the synchronizer's source matched
  nothing; and the ready port registers, cleared asynchronously by ``rst_n``
  so that ``smpN_tready`` falls at once, are not reset synchronizer stages.
  Both entries were corrected after the run (the ready registers as scheme
  other, with the reason that their data input is low at the release).
- equiv: ``[[inserted]]`` names only ports, so the partitions' scan inputs
  cannot be listed; compared with ``scan_en`` = 0 they carry no function.
- grid: the top's bump sites were not given. ``power.sources`` now lists the
  assumed bump sites of the integration notes.
- clocks: one sample-ready register, alone at the north edge, is 46.5 ps from
  the mean at the fast corner; its group delay chain was set at the slow
  corner.
- rtl: the final netlist keeps too few register names to pair registers with
  the RTL (merged equal registers, re-encoded state machines, registers that
  lost their names). Synthesis has to keep register names for this check.

The corrected configuration passes structure, crossings and grid on the same
database (``runs/top_signoff_1_recheck.rst``).
