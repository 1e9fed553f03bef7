Function checks of the four RTL mends (function_checks_4)
=========================================================

The mends of the window tracker's lists, the histories of a list without
users, the slot strobe's copy and clear and the short core reset come with
cases in four bench runs: tracker, pucch16, registers and reset_pulse.

On the RTL of 1507d48
---------------------

``signoff run signoff/sme.toml -j 3 --only lock,design,bench`` with the
testbench and cases of 025bcad and the RTL of 1507d48 (rtl/ checked out from
1507d48 in a scratch worktree):

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 67 s
         fail run/test=pucch16: BENCH FAIL cycle 51612: record 212 mismatch: got c860d35e4d790002 expected c860d103cd7925aa
         fail run/test=registers: BENCH FAIL cycle 41194: bus op 202: 0184 reads 00000000 and 0180 reads 00000000, byte 0 should be 39 in exactly one of them
         fail run/test=tracker: BENCH FAIL cycle 81981: record 131 mismatch: got 00200da2800025da expected 0020000000000002
         fail run/test=reset_pulse: BENCH FAIL cycle 63686: bus op 110: read of 1398 gave 103dbd59 with OKAY, expected 0c967fe5 or 0d9780e6

The pucch16 failure is a list of count 0 followed by a list whose noise
must come from the floor (noise 0 for 2,410); registers is a strobe in the
cycle of a framing error (d = 0); tracker is a user followed by disabled
entries; reset_pulse is a read of CONTEXT[x] that returns CONTEXT[y]'s word
with OKAY after a core reset shorter than a clock period.

The case of 100 users sharing a start in the tracker run fails on the
48-user queue of 0da8335 (runs/tracker_review_1.rst).

On the mended RTL
-----------------

``make func THREADS=4`` (run ``function_checks_4``) at d5da29b:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 852 s
   figures: bench_segment_cycles=4081 bench_report_latency_cycles=598

.. list-table::
   :header-rows: 1

   * - Figure
     - 1507d48 (release_5)
     - d5da29b
   * - bench runs against the model
     - 12 of 12
     - 12 of 12 (16 of 16 items)
   * - report latency, cycles
     - 598
     - 598
   * - line / branch coverage
     - 98.84% / 98.58%
     - 98.87% / 98.57%
   * - mutants caught, all / control
     - 93.3% / 90%
     - 93.3% / 90%

The bench runs took 46 to 49 s of simulation together on the loaded machine
(the tool advises under 40 s; 30 s was read at 220a187 with a lighter load).
At 025bcad the mutant run had left one new survivor, bit 24 of the tracker's
deferral map inverted, because every deferring list started at base 0; d5da29b
plays the 192-entry PUCCH list from base 130 as well, and the survivors are
the four listed before (signoff/pending, mutant_survivors).

Later runs (function_checks_5)
------------------------------

The pipelined release path (a337610) changed the record formatter and the
tracker again. The mutant run of ci_full_15 at 2d4a5a6 caught 26 of 30
(86.7%, limit 85%) and 18 of 20 control mutants, with two new survivors: bit
0 of byte 24 of the tracker's deferral map inverted (context index 192) and
the formatter's look-ahead select taking bit 8 of its row as set for the
windowed map. 67da9c7 adds the 192-entry list from base 32 and a three-user
list from context index 232 to the tracker run to catch them;
``signoff run signoff/sme.toml -j 12 --only lock,design,bench,coverage,mutants``
(run ``function_checks_5``, 67da9c7) passes with the same 26 of 30, and both
survive. Why the cases miss them was not found; both stand in
``signoff/pending``.
