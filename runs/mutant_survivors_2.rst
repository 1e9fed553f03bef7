Mutant survivors, second pass
=============================

The function checks were run on both levels at commit 0d54d6c, three threads
each, with their own output folders:

.. code-block:: text

   signoff run signoff/sme.toml --only bench,mutants -j 3 --out build/signoff/sme.mutants_0
   signoff run signoff/sme_partition.toml --only bench,mutants -j 3 --out build/signoff/sme_partition.mutants_0

.. code-block:: text

   PASS  bench        16 of 16 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 729 s
           note: survivor 9 (all): rtl/top/sme_noise_floor.sv:108: u_tap_path.u_noise_floor.read_pending inverted
           note: survivor 20 (all): rtl/partition/sme_pipe_delay.sv:18: u_part0.u_accumulator.u_block_fifo.rst_n inverted in 'stage[index] <= '0', ...
           note: survivor 91 (control): rtl/top/sme_noise_floor.sv:128: u_tap_path.u_tracker.floor_read stuck at 1 as the condition of 'read_addr_q <= read_addr;', ...
           note: survivor 100 (control): rtl/partition/sme_zc_phase.sv:134: 'remaining_state == 8'd0' stuck at 0, in the logic of u_part2.u_correlator.u_zc_phase.delta_minus_state

   PASS  bench        14 of 14 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 355 s
           note: survivor 5 (all): rtl/partition/sme_correlator.sv:315: u_correlator.u_pucch_buffer.write_enable stuck at 1
           note: survivor 103 (control): rtl/partition/sme_sdf_stage_mem.sv:183: u_idft.u_pair0_bf1.out_valid stuck at 1
           note: survivor 106 (control): rtl/partition/sme_accumulator.sv:236: '!first_antenna' stuck at 1 in 'write_tap && !first_antenna', ...
           note: survivor 107 (control): rtl/partition/sme_pipe_delay.sv:18: 'stage[index] <= '0' stuck at 0, in the logic of u_correlator.u_first_delay.stage

============================ ========== ==========
Run                          all        control
============================ ========== ==========
sme.mutants_0                28 of 30   18 of 20
sme_partition.mutants_0      29 of 30   17 of 20
============================ ========== ==========

The draws are the same eight survivors that the list of open items named. No
bench case was added, so the bench's run time is unchanged (rtl_simulation_s
25.9 s at the top, 24.6 s for the partition).

Mutant forms
------------

The mutated netlists show the exact changes. Survivor 9 inverts the output of
``read_pending`` wherever it is read, its hold path included, so the register
sits at 0 and the inverted value asks for a read in every free cycle but the
one after a request. Survivor 20 turns the reset write of stage 5 of
``u_part0``'s first-flag line into a write enabled by ``rst_n``, which the
shift write of the same stage then overrides, so the stage holds its value
through a reset. Survivor 91 loads ``read_addr_q`` in every cycle, and
survivor 100 sends ``delta_minus_state`` down the incremental update at the
wrap.

Noise-floor schedule
--------------------

A probe bound to ``sme_noise_floor`` in a scratch build of the unmutated bench
printed, for every region close, the distance from the read request and from
the read's return to the estimate (``stage_valid[1]``):

.. code-block:: text

   workload:  36 x  use: 14 cycles after return, 0 after req, close 14
              6 x   use: 254 cycles after return, 256 after req, close 14
   pucch16:   60 x  use: 14 cycles after return, 0 after req, close 14
   every run: write 2 cycles after req

The read of region p is requested at tap 16p + 15 (not at the fifth tap, as
an earlier version of the specification said), its estimate falls in the
cycle of the next region's request and its write-back two cycles later. With
survivor 9 the next region's word arrives one cycle later than without it,
which no use sees, and with survivor 91 the read waits at most one cycle. The
specification's reasons were corrected to this schedule.

Proofs
------

``formal/mutants/mutants.py`` writes each mutant copy and its SymbiYosys
script under ``build/formal/mutants``, and ``make mutant-proofs`` runs them
and compares each outcome with the expected one. ``make mutant-environment``
checks every assumption of the miters with checkers bound to the module in
all twelve runs of the top-level bench, and first runs each checker once with
an input withheld, where it must report.

.. code-block:: text

   $ make mutant-proofs
   noise_floor_address      PASS     expected pass  ok
   noise_floor_sweep_bit    FAIL     expected fail  ok
   zc_start_delta_minus     FAIL     expected fail  ok

   $ make mutant-environment
   FAIL  workload   noise_floor environment: read request during the clearing sweep   (init_done withheld)
   FAIL  workload   zc_phase environment: subcarrier without a block start since reset (in_first withheld)
   PASS  workload, core_reset, fabric_reset, stall, framing, context, pucch16,
         registers, tracker, block_queue, reset_pulse, leakage

Survivor 91 is proved. The miter ``noise_floor_address`` holds two copies of
``sme_noise_floor`` with their leakage and logarithm units, starts them from
zeros after the power-on reset and cuts the macro out, asserting that both
copies send it the same requests. It assumes what the window tracker
guarantees: requests only once the clearing sweep is done, the request
address held in the cycle after a request, and requests and region closes
each at least two cycles apart. k-induction of depth 4 closes in about 20 s
once every register but ``read_addr_q`` is asserted equal and the close
pipeline is asserted to hold no two adjacent pulses. The same miter with the
sweep address's bit 0 inverted (``noise_floor_sweep_bit``) fails in the bounded check at its first step.

The miter of survivor 100 (``zc_wrap_delta_minus``) drives both copies of
``sme_zc_phase`` from the prime table, starts them from one state with the
power-on reset, and assumes what the correlator's first stage guarantees: no
subcarrier before a block start after a reset, and descriptor fields that
change only with a block start. Its base case passes and it fails on a
mutant that loads ``delta_minus_state`` with the step itself
(``zc_start_delta_minus``, a counterexample at step 5). Its induction needs
the invariant that delta is k times the step modulo 2 N_zc. Stated with a
modulo it ran 15 minutes without an answer with Yices and Z3 (depth 2 and 4),
stated with a count of the wraps of delta in place of the modulo it ran 30
minutes with Yices, and ABC's PDR without the invariant ran 15 minutes, so
the proof is not counted, and ``make mutant-proofs`` leaves it out of its
list. In a scratch split, the miter with the lemma "at the wrap, delta is 0"
assumed closed by k-induction in a few seconds, so the lemma alone, a product
of two variables, is what the solvers do not decide. It runs by
name (``formal/mutants/mutants.py zc_wrap_delta_minus``).

What was tried and is still open
--------------------------------

No stimulus that the specification allows was found to kill any of the eight.
The analysis of each, kept in the specification's table, found the reasons
sound but for the noise-floor timing, which is now measured rather than
assumed. The first-flag survivors rest on the block queue's take-over of tail
entries, which keeps the stale block that a reset leaves from filling the
queue; core_reset already places flags in stages 1, 3, 5, 7 and 9 at the
reset. Survivor 106 changes ``tap_tdata`` of the partition while
``tap_tvalid`` is low, so it is not equivalent at the partition's ports, and a
proof needs the top's combiner and tracker with it. Survivor 9 adds reads, so
the cut macro of ``noise_floor_address`` does not serve it, and its miter
needs the tracker's schedule of closes against requests. No proof was written
for survivors 5, 9, 20, 103, 106 and 107, whose miters need the partition's
block queue and accumulator, or the top's tracker, around the module.
