Leakage range check in simulation (leak_assertion_1)
====================================================

The window tracker's assertion that a PUCCH tap with the leak bit stays below
2^17 was removed from the RTL after it failed every gate run of
partition_signoff_2 at the first clock edge. The check now lives in the
testbench as ``sme_leak_check`` (assertion ``leak_energy_range``). It is armed
only after the tracker's reset input (``core_rst_n``) has been sampled low
once, so the register state from before the reset synchronizer has acted is
never judged. The RTL is unchanged.

Where the check runs
--------------------

The sign-off bench cannot carry it. Its design check rejects a bench that
reaches inside the design, whether by a ``bind`` or by a hierarchical name,
and its gate simulation rewrites each netlist with every net and register
renamed, so no name of the tracker's registers is left to refer to.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/sme_leak_check.sv:25 bind sme_window_tracker
           fail bench/inside: 1 places where the bench reaches inside the design: tb/sme_leak_check.sv:2 dut.u_tap_path

``make leak-check`` (``scripts/leak_check_sim.py``) therefore builds
``sme_tb`` with the check in a simulation of its own, with the bench's
defines and Verilator options, the project's memory models, the kit's
fakeram models with their writes corrected, and cell models read from the
kit's Liberty. Where the tracker is RTL (the RTL run and the partition's
netlists), ``tb/sme_leak_bind.sv`` binds the check to ``sme_window_tracker``.
In the top's netlist the check reads the tracker's flip-flops by the names
that synthesis keeps:

.. code-block:: text

   netlist rst_n: core_rst_n (~sme_tb.dut.\core_rst_n$_DFF_P_ .QN)
   netlist acc_valid: u_tap_path.u_tracker.update_valid (~sme_tb.dut.\u_tap_path.u_tracker.update_valid$_SDFF_PP0_ .QN)
   netlist leak: u_tap_path.u_tracker.leak (~sme_tb.dut.\u_tap_path.u_tracker.leak$_SDFFE_PP0P_ .QN)
   netlist acc_energy[0]: u_tap_path.u_tracker.acc_energy[0] (~sme_tb.dut.\u_tap_path.u_tracker.acc_energy[0]$_DFF_P_ .QN)

``acc_valid`` has no flip-flop of its own name, because it drives the
tracker's ``update_valid`` output and the flattened netlist names the
register after the port.

Bad input
---------

The case ``leak_misuse`` is generated with the others but is not one of the
bench's runs. It rewrites descriptor A of tag 8 from SRS to PUCCH with the
leak bit 1,000 cycles into the tag's segment (a full-scale tone), which the
interface forbids. The partitions process the segment as SRS and the tracker
as PUCCH with the correction on, so tap energies far above 2^17 reach the
correction. Each build of ``make leak-check`` plays every bench run, which
must pass, and ``leak_misuse``, on which the check must fire once.

Results
-------

Netlists of the build at commit 0d54d6c (RTL unchanged since): the
partition's synthesized and final netlists, and the top's synthesized
netlist with the partitions as RTL. The RTL runs start from zeros and from
ones, the netlist runs from ones and from random values (seed 1).

.. code-block:: text

   rtl:             26 of 26 runs as expected, 1536 taps checked in passing runs
   partition_synth: 26 of 26 runs as expected, 1536 taps checked in passing runs
   partition_final: 26 of 26 runs as expected, 1536 taps checked in passing runs
   top_synth:       26 of 26 runs as expected, 1536 taps checked in passing runs

   rtl, test=leak_misuse start=ones: [4367000] %Error: sme_leak_check.sv:22: Assertion failed in
     sme_tb.dut.u_tap_path.u_tracker.u_leak_check.leak_energy_range: leak_energy_range: tap energy 422912
     with the leak bit set, limit 131072
   top_synth, test=leak_misuse start=ones: [4367000] %Error: sme_leak_check.sv:22: Assertion failed in
     sme_tb.u_leak_probe.u_leak_check.leak_energy_range: leak_energy_range: tap energy 422912
     with the leak bit set, limit 131072

The 1,536 taps are the 768 of the ``leakage`` run from each start. No other
bench run sets the leak bit, so those runs check nothing. The gate
simulation of the top fires at the same time and on the same energy as the
RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Check armed from time 0
     - Check armed after the reset
   * - RTL, workload and leakage, start ones
     - fires at 0 ns, energy 17,179,869,183 (all ones)
     - pass
   * - top netlist, leakage, start random (seed 5)
     - fires at 1 ns, energy 570,063,828
     - pass, 768 taps checked
   * - top netlist, leak_misuse, start random (seeds 2 to 13)
     - seed 5 fires at 1 ns, the others at 4,367 ns
     - every seed fires at 4,367 ns
   * - top netlist, workload and leakage, start ones and seed 1
     - pass
     - pass

From all ones the top's netlist does not show the fault, because its
flip-flops keep the inverted state and start every register at zero. The
RTL tracker of the partition's gate simulation starts at ones, which is why
partition_signoff_2 failed.

Not run
-------

- The top's final netlist: the full build had not written it. ``make
  leak-check`` runs it as its last step, and failed there with ``no
  netlist``.
- A run with the partition netlist and the top netlist together.
- ``make model-test``: pytest is not installed. The model's 16 tests were
  called one by one in Python and passed.

The qualification takes the first low sample of the tracker's own reset as
the reset, also when it is only a random start value. That is sound because
the tracker clears ``acc_valid`` and ``leak`` synchronously at every edge on
which that input is low, so the next edge has nothing to check. After the
reset the check reads every edge.
