Window tracker, users queued below a queued start
=================================================

A user whose start lies between the low and high bounds of the cursor (one
that an extension of an earlier user may still cover) is queued, and the
classifier decides it. Before commit e407fcc such a user left the low bound
where it was, so later users of the region that start at or below its start
were queued too. By the window rules none of them can get a window, because
the cursor passes the queued user's start whether that user gets its window or
not. The classifier pops one user a cycle, and each of these users took a
cycle at the head of the queue as a missed user. The user after them reached
the head one or more taps after its own start, was popped as missed as well,
and its taps were counted as noise.

The low bound now moves to the queued user's start plus one, as it moves to
the window's end plus one for a settled user. Such users are settled as empty
at decode and take no queue place, and queued starts rise within a region, so
each queued user is at the head by its start tap. PUCCH users never extend,
so their bounds are always equal and no PUCCH user is queued at or below
another queued start.

Cases
-----

Two SRS lists on comb code 1 (P = 128) with cs_step 2730, added to the
``tracker`` run as segments 29 to 32 (``queued_below`` in the scenarios):

- Tag 3, eight users with starts 0, 10, 9, 20, 19, 20, 19 and 20, the first
  with an extension of up to seven taps, played twice so that the second
  segment extends against the history. User 7 must get taps 20 to 25.
- Tag 4, 44 users: a first user with an extension, then 21 users that start
  at tap 9, each behind a user at 11 whose window is empty, and a last user at
  11 that must get taps 11 to 16. Played twice.

The bench built by Verilator from the RTL with the sign-off tool's bench
options, with the tracker run's vectors generated at e407fcc:

========================= ================================================
RTL                       tracker run
========================= ================================================
acecde4 (both lists)      ``BENCH FAIL cycle 205545: record 1452 mismatch:
                          got 003000ce903633f0 expected 003000ce103633f8``
acecde4 (tag 4 list only) ``BENCH FAIL cycle 205545: record 1452 mismatch:
                          got 084000ce903633f0 expected 084000ce103633f8``
e407fcc                   ``BENCH PASS``
========================= ================================================

Record 1452 is the first record of the first segment of each list. Every
record of a segment carries the region's noise, which held the lost user's
taps. The tag-4-only vectors were generated in a scratch copy of the model
with the tag 3 segments left out and are not kept. The other eleven bench runs
pass on e407fcc in the same build. The tracker run grows from 29 to 33
segments and from 199,984 to 218,242 bench cycles.

Random SRS lists
----------------

A scratch copy of the scenarios replaced the tracker run with 20 random SRS
lists a seed, each played twice on one tag: comb code 0 or 1, ``cs_step`` from
600 to 4,095 (to 2,099 on comb code 1), 8 to 48 entries in rising ``cs``, each
enabled with probability 0.9, with random ``pre``, ``len_m1``, ``ext_max``
and ``ext_thr``, on the ``random`` sample set. The copy is not kept. Seeds 1 to
16 (320 lists, 640 segments) all pass on e407fcc. On acecde4 seed 3 fails
(``BENCH FAIL cycle 68239: record 268 mismatch: got 00600cc2000033e0 expected
00600cc0c00033f4``) and the other 15 pass; the bench stops at its first
mismatch, so later lists of seed 3 were not compared there.

Not run here: the sign-off tool's gate simulation, coverage and mutant check on
the new RTL, which the level sign-off of the release runs.
