Window tracker lists, design and review (tracker_review_1)
==========================================================

The window tracker lost users' windows whenever it had not decoded the list by
a user's start tap: a user followed by disabled entries or by users sharing
its start, and PRBs of 15 or more users. A segment whose list held no user
closed at its list end marker before the classifier started and updated
neither history. The bench cases of the tracker and pucch16 runs show both
on the RTL of 1507d48 (function_checks_4).

Designs tried
-------------

Each was run on the bench and on scratch lists kept outside the repository
(Verilator, the project's generator), and synthesized alone with Yosys
(``read_slang``, ``synth -flatten``; generic cells, not ASAP7).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Design
     - Lists that still failed
     - Tracker and formatter cells
   * - 1507d48 (8-user queue, fetch from the first combined tap)
     - the cases of the tracker and pucch16 runs
     - 5,891 and 7,129
   * - enable-bit copy scanned 16 entries a cycle, 48-user queue, 60-cycle
       tap lead (not merged)
     - 192 users in PRB 0, 60 users in one PRB
     - about 10,997 and 7,145
   * - fetch from the segment's last subcarrier at port 0, 48-user queue of
       users that can get a window, listed and windowed maps in the formatter
       (220a187)
     - 60 users in PRB 0 or 5 (result slots), one-tap users each followed by
       a disabled entry, a user followed by 144 disabled entries
     - 8,359 and 8,234
   * - 128 result slots and a deferral map read again as places free
       (d6fdd9a)
     - none of the 44 scratch lists
     - 9,645 and 15,061

Review of d6fdd9a
-----------------

The fetch from the last subcarrier changes the tracker's architecture, so it
was reviewed against the documents and the RTL by working concrete cases
through it. Two faults were shown:

- S16 (serious, shown in simulation): 48 one-tap users in PRBs 0 to 3, then
  K users of PRB 4 on tap 64 and one on tap 80. Every later entry is marked,
  each marked empty user takes a place and a read, and for K of 56 or more
  the owner of tap 64 and the user on tap 80 reach the queue after their
  start taps. K = 16, 48 and 52 passed; 56, 60, 100 and 140 failed.
- S15 (minor, by reading the RTL): the report admission count, ``ext_thr``,
  the leak bit and the record format were taken at the first combined tap,
  the rest of the descriptors at the last subcarrier.

The review also estimated the top's growth and found the specification's
claim that no deferred user is late false for S16.

Fixes
-----

- 0da8335 takes every descriptor field of a segment at its fetch start.
- e3af4ee deepens the queue to 144 users as a shift register toward the head
  (one write and one pop a cycle, no wide read). Deferral then starts only
  behind at least 140 queued users with distinct starts, at most 48 entries
  are read again, entries read again wait for places only while more than 91
  taps remain, and the last reaches the head at least 28 taps before its
  start. The S16 list passes for K = 16, 32, 48, 52, 56, 60, 64, 80, 100, 120
  and 140, with two 192-entry lists of 140 and 143 one-tap users ahead.
  Tracker 11,738 cells (3,822 flops) against 9,404 before it.

The case of S16 with K = 100 and 60 is in the tracker run of the bench
(ed7b95d). It fails on the 48-user queue::

   BENCH FAIL cycle 118505: record 445 mismatch: got 30200d9700002692 expected 30200d8dc0002726

and passes at 025bcad. Not run: timing of the new paths before the top's
flow, and a case that rewrites a descriptor between the fetch and the first
combined tap (S15 is shown by the code alone).
