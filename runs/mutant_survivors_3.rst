Mutant survivors, third pass
============================

The function checks were run again on both levels at commit 2260f60, two
threads each, with their own output folders:

.. code-block:: text

   signoff run signoff/sme.toml --only bench,mutants -j 2 --out build/signoff/sme.mutants_h
   signoff run signoff/sme_partition.toml --only bench,mutants -j 2 --out build/signoff/sme_partition.mutants_h

.. code-block:: text

   PASS  bench        16 of 16 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 1075 s
           note: survivor 9 (all): rtl/top/sme_noise_floor.sv:108: u_tap_path.u_noise_floor.read_pending inverted
           note: survivor 20 (all): rtl/partition/sme_pipe_delay.sv:18: u_part0.u_accumulator.u_block_fifo.rst_n inverted in 'stage[index] <= '0', in the logic of u_part0.u_correlator.u_first_delay.stage
           note: survivor 91 (control): rtl/top/sme_noise_floor.sv:128: u_tap_path.u_tracker.floor_read stuck at 1 as the condition of 'read_addr_q <= read_addr;', ...
           note: survivor 100 (control): rtl/partition/sme_zc_phase.sv:134: 'remaining_state == 8'd0' stuck at 0, in the logic of u_part2.u_correlator.u_zc_phase.delta_minus_state
   figures: bench_segment_cycles=4081 bench_report_latency_cycles=598

   PASS  bench        14 of 14 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 506 s
           note: survivor 5 (all): rtl/partition/sme_correlator.sv:315: u_correlator.u_pucch_buffer.write_enable stuck at 1
           note: survivor 103 (control): rtl/partition/sme_sdf_stage_mem.sv:183: u_idft.u_pair0_bf1.out_valid stuck at 1
           note: survivor 106 (control): rtl/partition/sme_accumulator.sv:236: '!first_antenna' stuck at 1 in 'write_tap && !first_antenna', in the logic of u_accumulator.port_read_q
           note: survivor 107 (control): rtl/partition/sme_pipe_delay.sv:18: 'stage[index] <= '0' stuck at 0, in the logic of u_correlator.u_first_delay.stage

The RTL and the bench are those of sme.mutants_0 and sme_partition.mutants_0,
so both levels drew the same mutants and the same eight survived. The bench
figures are unchanged.

============================ ========== ========== =========================================
Run                          all        control    survivors not caught and not proved
============================ ========== ========== =========================================
sme.mutants_0                28 of 30   18 of 20   9, 20, 100
sme_partition.mutants_0      29 of 30   17 of 20   5, 103, 106, 107
sme.mutants_h                28 of 30   18 of 20   9, 20
sme_partition.mutants_h      29 of 30   17 of 20   5, 103, 106, 107
============================ ========== ========== =========================================

Survivor 91 is proved by ``noise_floor_address`` in both sme rows, and survivor
100 by ``zc_wrap_skipped`` in the last two. The tool's bars count survivors
alone, so its percentages are the same in all four runs.

Form of survivor 100
--------------------

The tool names the stuck condition in the logic of ``delta_minus_state``, but
in the mutated netlist of sme.mutants_h the one AND gate of ``use_5`` and
``remaining_state == 0`` selects the wrap branch of all four state registers
of ``u_part2``'s ``sme_zc_phase``. The mutant as simulated therefore never
takes the wrap. The phase and delta step on incrementally and
``remaining_state`` counts on from 0 through 255. The miter of the second
pass changed ``delta_minus_state`` alone, which is not what the bench runs.
``zc_wrap_delta_minus`` is replaced by ``zc_wrap_skipped``, whose mutant copy
has the wrap condition at 0 (``use_5 && 1'b0``).

The phase q m (m + 1) mod 2 N_zc repeats with period N_zc, because N_zc is
odd, so at the wrap the incremental step gives exactly what the wrap loads.
The miter's induction now holds two invariants with a product in them: delta
is the step times (N_zc minus ``remaining_state``), and the phase is half the
step times r (r + 1) with r = ``remaining_state``, both modulo 2 N_zc. With
N_zc a free value out of the table, the second pass found no answer in 15 to
30 minutes. Each run now fixes the prime with an assumption on the table's
output, and ``formal/mutants/mutants.py`` reads the 14 values from
``sme_zc_prime_rom.sv``, so the modulo is a constant and the runs together
cover every prime the correlator can use. The miter also no longer asserts
that the two copies hold the same ``remaining_state``, and it assumes that no
subcarrier is in use or starting in its first cycle, as the tool's proofs from
zeros do. Without that assumption the base case fails at step 1, because a
``use_5`` left over from before the power-on reset moves the two copies apart
before any block starts.

.. code-block:: text

   $ make mutant-proofs
   zc_wrap_skipped_p31      PASS     expected pass  ok
   ...
   zc_wrap_skipped_p191     PASS     expected pass  ok
   zc_start_delta_minus_p31 FAIL     expected fail  ok
   ...
   zc_start_delta_minus_p191 FAIL     expected fail  ok
   noise_floor_address      PASS     expected pass  ok
   noise_floor_sweep_bit    FAIL     expected fail  ok

All 14 runs of ``zc_wrap_skipped`` close by k-induction of depth 2, from 2 s
for N_zc = 31 to 193 s for N_zc = 191, and the whole target takes 11 min 41 s
on one thread. Every run of ``zc_start_delta_minus`` fails in the bounded
check at step 5, on the equality of ``delta_minus_state``.

.. code-block:: text

   $ make mutant-environment
   FAIL  workload   zc_phase environment: subcarrier without a block start since reset (in_first withheld)
   FAIL  workload   noise_floor environment: read request during the clearing sweep (init_done withheld)
   PASS  workload, core_reset, fabric_reset, stall, framing, context, pucch16,
         registers, tracker, block_queue, reset_pulse, leakage

The environment checkers are unchanged. The two new assumptions of the miter
are the case split and its start state, not properties of the inputs.

Stimuli tried
-------------

The mutant bench that each run builds selects a mutant with
``+signoff_mutant=N``, so new cases were played on both builds from a scratch
script that uses ``model/scenarios.py``, with the model's records as the
expectation. Each passes without a mutant and with every mutant named:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Stimulus
     - Mutants, all pass
   * - resets on stage 5 (top build)
     - Four core resets, each asserted five cycles after an antenna's first
       sample (antennas 0, 14, 15 and 7, held 250, 260, 200 and 3 cycles), so
       that the flag is in stage 5 when the partitions take the reset and the
       stale block takes antenna 0, 15, 15 and 7, the last with the lost
       segment's sequence number. Each is followed by a segment and a checked
       segment, with ``SEG_DROPS`` and ``STATUS`` read.
     - 9, 20, 100
   * - resets on stage 7 (partition build)
     - The same, seven cycles after the sample.
     - 107
   * - PUCCH and aborts (partition build)
     - PUCCH segments of 8 and 16 PRBs, a false start before a PUCCH segment,
       an idle cycle at subcarrier 3 of antenna 0, a skipped sample at
       subcarrier 100 of antenna 4, an early ``smp_tlast`` at subcarrier 191,
       three false starts before an SRS segment and a segment three cycles
       after a dropped one.
     - 5, 103, 106, 107
   * - PUCCH and aborts (top build)
     - The same.
     - 9, 20

A scratch build of the bench with a probe bound to the correlator, and with
stages 5 and 7 of the flag line left out of the reset, showed the flag in the
intended stage at every reset edge of both cases and the stale pushes with
the antennas above. Every case also passes on that build.

These agree with the reasons in the specification: the stale block of a
first-flag survivor is the first block after the reset and is skipped or
overwritten, the extra writes of survivors 5 and 103 land only where nothing
reads them before they are written again, and survivors 9 and 106 change
words that no use of the tracker reads. The cases were not added to the
bench, because they catch nothing that it misses, and the top's bench already
has the twelve runs that the tool allows. Coverage, gate simulation and the
other checks were not run.

Open
----

Survivors 9, 20, 5, 103, 106 and 107 stay in ``signoff/pending`` with their
reasons. None is equivalent at the ports of the module it sits in, so a proof
in the style of the miters needs the neighbouring units as well (the block
queue, accumulator and IDFT for 5, 20, 103 and 107, the combiner, tracker and
record formatter for 9 and 106).
