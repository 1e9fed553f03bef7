Mutant survivors, fourth pass
=============================

Survivors 9 (``sme``) and 106 (``sme_partition``) of the draws sme.mutants_h
and sme_partition.mutants_h were put to miters at the ports of their own
modules, on the RTL of commit ebc9f23. Survivor 9 is proved equivalent.
Survivor 106 is not equivalent at the accumulator's ports, and the bounded
check gives the trace. The sign-off tool's mutant check was not run again, so
its counts stay those of the third pass.

Macro cuts
----------

The cut noise-floor macro of the earlier miters declared its free read word
as an ``anyseq`` variable in SystemVerilog. The SystemVerilog reader drives
such a variable with x, and the ``setundef -zero -init`` of the zero start
then tied it to 0, so ``noise_floor_address`` and ``noise_floor_sweep_bit``
ran with a macro that always returned zero. Both cuts are now plain Verilog
read by ``read_verilog -formal`` ahead of the design, where ``$anyseq`` gives
each instance its own free word. ``noise_floor_address`` still closes (13 s)
and ``noise_floor_sweep_bit`` still fails at step 1 with the free word.

Survivor 9, ``read_pending`` inverted
-------------------------------------

The mutant copy keeps the register as ``read_pending_state`` and reads
``read_pending = !read_pending_state`` everywhere, its own hold included, which
is the form of the mutated netlist. It issues more reads than the original,
so the old miter, which asserts the same macro requests, cannot serve it. The
new miter ``noise_floor_port_miter`` asserts the outputs and the macro writes
alone. It holds one model of the macro's 17 used bits, written by the
original's requests, and each copy reads it at its own times. The induction
holds, besides the equality of every other register, that the region pipeline
counts from its close, that the original reads once a request, and that both
copies hold the requested word while nothing has written it since the request.

The equivalence rests on the tracker's schedule, so four rules on the
module's inputs are assumed and checked by ``noise_floor_read_environment``
on every bench run:

* Region closes come at least 16 cycles apart.
* No read request comes in the cycle of a close or in the 12 cycles after it.
* A close that uses the floor (``close_update`` set or ``close_count`` zero),
  outside an abort, follows a request made since the previous close, the last
  abort and the last reset.
* A request within 16 cycles after a close with ``close_update`` set is not for
  that close's address.

.. code-block:: text

   $ make mutant-proofs
   zc_wrap_skipped_p31      PASS     expected pass  ok
   ...
   zc_start_delta_minus_p191 FAIL     expected fail  ok
   noise_floor_address      PASS     expected pass  ok
   noise_floor_sweep_bit    FAIL     expected fail  ok
   noise_floor_read_inverted PASS     expected pass  ok
   noise_floor_read_neighbour FAIL     expected fail  ok

   [noise_floor_read_inverted] summary: successful proof by k-induction.
   [noise_floor_read_neighbour] summary:   failed assertion noise_floor_port_miter._witness_.check_1089
                                           at noise_floor_port_miter.sv:258.9-258.79 step 11

All 32 runs give their expected result, and the whole target took 16 min 28 s
on one thread. ``noise_floor_read_inverted`` closes by k-induction of depth 8
in 36 s. ``noise_floor_read_neighbour``, whose reads take the neighbouring
word, fails at step 11 on the mutant's held word, in 205 s. Its bounded
check runs with the clearing sweep cut to four words in both copies, because
no request may come before the sweep ends and the check through 256 sweep
cycles did not finish. With smtbmc it was still in the assumption check of
step 255 after 15 minutes, and ``abc bmc3 -S 255`` had not reached step 256
after 8 minutes. Both runs were stopped.

A scratch bounded check of the survivor's own copies, with the same shortened
sweep, the wide close inputs held at zero and an added assertion that no
covered region with no free tap reaches its estimate, failed at step 20 in
67 s. With the floor's valid bit also required, it failed at step 20 in 66 s,
on a word above the four that the shortened sweep clears. The assumptions
therefore leave reachable the case in which ``noise_log`` takes the floor. In
that trace the mutant's floor registers load the word one cycle after the
original's.

.. code-block:: text

   $ make mutant-environment
   FAIL  workload   zc_phase environment: subcarrier without a block start since reset (in_first withheld)
   FAIL  workload   noise_floor environment: read request during the clearing sweep (init_done withheld)
   FAIL  workload   noise_floor read environment: region close that uses the floor without a request
                    since the last close, abort or reset (read_req withheld)
   PASS  workload, core_reset, fabric_reset, stall, framing, context, pucch16,
         registers, tracker, block_queue, reset_pulse, leakage

The miswired run reaches the third rule only. The other three rules were not
seen to fire.

Survivor 106, the first antenna also reads
------------------------------------------

The mutant copy reads ``read_active_q || (write_tap && 1'b1)``, as the tool
applies it to the one AND gate. ``accumulator_miter`` compares every port of
``sme_accumulator`` and the macro writes, with one model of the macro's
contents, from zeros, the macro's own contents free. ``make mutant-proofs``
leaves it out, and it runs with
``python3 formal/mutants/mutants.py accumulator_first_antenna_reads`` and
``sby`` in its folder.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL
   summary:   failed assertion accumulator_miter._witness_.check_849 at accumulator_miter.sv:122.7-122.55 step 6

The check fails in 1 s. In the trace the reset ends at step 1, where an
antenna 0 descriptor is pushed, and the block's first energy arrives at
step 2. The original writes without reading, and the mutant also reads word 0. At
step 6 the mutant's ``tap_tdata`` shows that word (``0x80000000``, the macro's
power-up contents) while ``tap_tvalid`` is low in both copies. A scratch run
with the macro cleared at the start fails at step 10 in the same way, after an
antenna 0 block that writes location 0 is cut short by a new antenna 0 block,
whose extra read returns the first block's energy (``0x8000000``).

The mutant therefore changes a port of the accumulator, and of the partition,
while ``tap_tvalid`` is low. The bench may not look inside the design. At the
ports of ``sme`` the reason in the specification (Verification, Mutants)
expects no difference, because the tracker reads the combined taps only while
all four streams are valid. That reason is argued, not proved, so a testbench
case is not expected to kill the mutant, and it stays listed.

The read environment's other three rules
----------------------------------------

Each of the other three rules now has its own miswired bind, which feeds the
checker a wrong view of the real signals. ``make mutant-environment`` requires
each miswired run to stop on the message of its own rule, and on no other
report. The earlier target counted any failing exit as a report, a failed build
included, so the message is now looked for in the run's log.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Bind
     - Test
     - Wrong view
   * - noise_floor_read_close_spacing
     - pucch16
     - ``close || noise_valid``, so each region's result is also taken as a close
   * - noise_floor_read_request_gap
     - workload
     - ``estimate_valid`` as the close, 12 cycles late, with ``region_addr``,
       ``region_count`` and ``region_update`` as its region
   * - noise_floor_read_same_address
     - workload
     - ``read_addr_q`` as the request address, which still holds the previous
       request's

.. code-block:: text

   $ make mutant-environment
   FAIL  pucch16
   [8388000] %Error: noise_floor_read_environment.sv:22: Assertion failed in sme_tb.dut.u_tap_path.u_noise_floor.u_read_environment:
             noise_floor read environment: region closes less than 16 cycles apart
   FAIL  workload
   [9450000] %Error: noise_floor_read_environment.sv:25: Assertion failed in sme_tb.dut.u_tap_path.u_noise_floor.u_read_environment:
             noise_floor read environment: read request within 12 cycles after a region close
   FAIL  workload
   [6010000] %Error: noise_floor_read_environment.sv:28: Assertion failed in sme_tb.dut.u_tap_path.u_noise_floor.u_read_environment:
             noise_floor read environment: region close that uses the floor without a request since the last close, abort or reset
   FAIL  workload
   [9450000] %Error: noise_floor_read_environment.sv:31: Assertion failed in sme_tb.dut.u_tap_path.u_noise_floor.u_read_environment:
             noise_floor read environment: read request for the address of a region closed with an update less than 17 cycles before
   PASS  workload, core_reset, fabric_reset, stall, framing, context, pucch16,
         registers, tracker, block_queue, reset_pulse, leakage

All four rules of the read checker have now fired, each as the first and only
report of its run, and the correct binds pass all twelve tests. The whole
target, six miswired runs and the correct one, took 4 min 24 s at nice 10 on
a loaded machine. Each bench build takes about 40 s and each miswired run
under 2 s.

The same binaries were run again with ``+verilator+error+limit+1000000`` to
see every report. The second and fourth rules' binds report only their own
rules, 36 times each over the workload. The close-spacing bind reports the
first rule 126 times on pucch16, and the third rule 66 times. Its first
report, at 8,388 ns, comes one cycle after the next region's request and
stands alone. The third rule follows in the next cycle, at the real close.

The first rule cannot be made to fire alone by a miswired bind. An added close
takes the request that the next real close needs, unless a request comes
between them. The second rule leaves room for that only when the added close
comes in the cycle after a real one, and there the tracker's ``close_update``
already shows the next region, which uses the floor in every SRS segment and
in every PUCCH region below ``prb_count``. Only a region that neither updates
nor reads could take an added close alone. The workload opens with an SRS
segment, after whose close no request follows for about 3,850 cycles, so
there the first and third rules fire in the same cycle (6,024 ns). The
close-spacing bind therefore runs pucch16, whose first segment is PUCCH.

Scratch binds that were tried and dropped gave the same picture. A close held
for two cycles fired the first and third rules in one cycle, and the fourth
later. The estimate strobe as the close, with the tracker's own
``close_addr``, fired the second and fourth rules in one cycle, because
``close_addr`` already shows the next region 12 cycles after the close.

Not run
-------

The sign-off tool's mutant, coverage and gate checks were not run. The
environment checkers ran on the RTL bench only.
