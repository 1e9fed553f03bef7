Mutant survivors, fifth pass
============================

The two survivors that the redesigned window tracker and record formatter
left in the mutant runs of ci_full_15 (2d4a5a6) and function_checks_5
(67da9c7) were traced to the cells that the sign-off tool mutates, and cases
were added to the ``tracker`` run that catch both (commit 8485c4c). The RTL is
unchanged. The figures below come from the tool's own mutated bench of
function_checks_5 (``build/signoff/sme.func_mut/mutants/bench0/obj/bench``,
RTL of 67da9c7, which equals the RTL of 8485c4c), run by hand on the new case
files with ``+signoff_mutant=N``; the tool's mutant check itself is run again
by the level sign-off of the release.

Survivor 4, a deferral map register's output inverted
-----------------------------------------------------

The tool's description names ``pending[24]``, bit 0 of 8. In the mutated
netlist that register is the fourth byte of the map in the replay's select
and in the hold path, so the bit is context index 24, not 192 as
function_checks_5 stated. The inversion is on the register's output for every
reader, its own hold included, so the stored bit toggles in each cycle in
which it is not written, and the replay sees it set or clear by the parity of
the cycles since its last write. The 192-entry list from base 130 defers and
reads index 24 again, but reaches it in a cycle in which the mutated bit reads
set, so the user is read again and the list passes. The same list from
base 131, 132, 120 or 100 reaches it in the other parity, the replay passes
over the user, and its record is missing (from base 131: record 736 of the
tracker run, user 24). Lists from base 31, 33, 34, 40 and 48 do not defer
index 24 and pass, as does base 129.

A trial build of the RTL with the bit inverted at the replay's select only
(no toggling, a copy of ``sme_window_tracker.sv`` under ``/tmp``, not kept)
failed the lists from base 31 and 33 on user 192, which is the behaviour
that the earlier cases were written against.

Added: the 192-entry list from base 131.

Survivor 3, one term of the formatter's look-ahead select
---------------------------------------------------------

The mutated cell is one AND term of the windowed-bit select,
``scan_following_high[row] & scan_following_low[8]``, for one row of 16
context indices that the description does not name. The mutant reads a
listed user's windowed bit as set whenever the user at column 8 of its row has
a window. It shows only when the scan steps onto a user without a window whose
bit comes from the map, which needs the user before it to wait for its record
after the user was listed. The case of 67da9c7 at index 232 took the bit of
its empty user from the push in the same cycle, so it could not show it, and
row 14 need not be the mutated row.

Added: two 192-entry lists, from base 0 and from base 184, in which each row
holds a user with a window at column 8 and two users that share a start at
columns 9 and 10 (the first without a window), all other entries disabled.
Between them every row has a listed user before its column 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tracker run, case files of 8485c4c
     - Result
     - Time
   * - unmutated (``+signoff_mutant=150``)
     - BENCH PASS
     - 15.1 s
   * - mutant 3
     - BENCH FAIL, 1007 of 1452 records after 20000 cycles
     - 23.1 s
   * - mutant 4
     - BENCH FAIL, record 736 mismatch (user 24 missing)
     - 14.0 s

The list from base 0 alone catches mutant 3 (34 of 36 records), so its row
lies in rows 1 to 11; the list from base 184 is kept so that rows 0 and 12 to
15 are tested as well. The tracker run grows from 26 to 29 segments and from
161,206 to 199,984 bench cycles.

The tool's mutant check
-----------------------

The function checks of ci_full_17 (``make ci`` on a fresh clone of 29d2e85,
which holds the cases of 8485c4c) drew the same 30 and 20 mutants at the top
and caught 28 of 30 (93.3%) and 18 of 20 (90%). The survivors are the four
listed before the redesign: ``sme_noise_floor.sv:108`` and ``:128`` and
``sme_zc_phase.sv:134``, which ``make mutant-proofs`` proves equivalent, and
``sme_pipe_delay.sv:18`` (the first-flag reset of stage 5), which stays open
in the pending list. The bench runs took 53 s of simulation in that run.
