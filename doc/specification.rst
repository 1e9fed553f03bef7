===========================
Cavaillon-SME specification
===========================

Design
======

Cavaillon-SME is the SINR measurement engine for one 64-antenna cell of the
baseband SoC. For each PUCCH format 0/1 user and each SRS user that software
lists for a segment, it reports the received signal energy, the noise energy,
their ratio and the timing offset of the user's strongest tap, in one 64-bit
record.

Frequency-domain subcarriers come from the front-end FFT on four sample
streams of 16 antennas each. Each stream feeds one ``sme_partition``, which
correlates the subcarriers of each antenna with the expected sequence,
transforms the products to the delay domain with a 256-point or 16-point IDFT
and sums the tap energies over its 16 antennas. The top level ``sme`` adds the
tap energies of the four partitions, places a window around each user's taps,
sums the energy inside the window as the signal and the energy of unused taps
as the noise, and writes the records to the report stream. The ratio and the
averaged histories are kept as base-2 logarithms, so that a division becomes a
subtraction. Software describes segments and users through an AHB-Lite slave
on the fabric clock.

A segment is one SRS symbol or one group of PUCCH PRBs for all 64 antennas,
256 subcarriers for each antenna. Each partition takes one subcarrier a cycle
without stalling, so a segment occupies the streams for 4,096 cycles. The
engine is implemented on ASAP7 for 1.125 GHz at the SS corner (0.63 V,
100 C) in OpenROAD-flow-scripts, with the project's floorplan, power
grid, clock tree and scan scripts.

The ports, registers, descriptor and context layouts, the record layout and
the outcome of requests that meet on one resource are specified in
*Cavaillon-SME interface*. This document gives the function and arithmetic of
each unit and the physical plan.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Name
     - Notes
   * - Top level
     - ``sme``
     - Instances ``u_part0`` to ``u_part3`` of ``sme_partition`` and the top logic.
   * - Partition level
     - ``sme_partition``
     - Hardened once and placed four times with the same netlist. The
       partition number comes in on ``part_id``, tied off in the top.
   * - Core clock
     - port ``clk``, SDC clock ``core_clk``
     - 888.89 ps (1.125 GHz) in ``func``.
   * - Fabric clock
     - port ``fabric_clk``, SDC clock ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``. Top level only.
   * - Scan shift
     - both clock ports, same SDC names
     - 10 ns (100 MHz) in ``shift``.
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1 by case analysis,
       ``func`` holds both at 0.

Resets
======

Structure
---------

``rst_n`` and ``fabric_rst_n`` are active low. Each goes to a two-flop
synchronizer on its clock whose flops clear asynchronously. These, the
sample-ready port registers and the flop that catches a core reset for the
fabric side are the only asynchronous-reset cells in the design, because no
ASAP7 scan flop has an asynchronous reset. All functional flops reset
synchronously from their domain's synchronizer. In ``test_mode`` the
synchronizer outputs follow the reset ports, so that the tester controls reset
during capture.

The core synchronizer output passes through two register stages to the top's
core logic and to each partition's ``rst_n``. Each partition adds one local
register stage, which ``test_mode`` bypasses. Because each partition sees
the same number of stages from one synchronizer, all four leave reset in the
same cycle. The top's core logic leaves reset one cycle before them.

The outputs that offer or accept a transfer fall in the cycle in which their
reset asserts, before any synchronous flop has cleared. ``hreadyout`` is
gated by the fabric synchronizer output. ``rpt_tvalid`` is gated by the core
synchronizer output and by both distribution stages to the top's core logic,
so it stays low until the reset has cleared the report output stage. The
synchronizer output alone is not enough, because it rises again before the
output register clears after a pulse of one or two cycles in ``test_mode``,
or after one that covers no clock edge in functional mode, and a record held
there would then be transferred two or three edges after ``rst_n`` asserts.

Each ``smpN_tready`` leaves a port register beside its sample port
(``sme_ready_flop``), which ``rst_n`` clears asynchronously. The register
takes the partition's own ``smp_tready`` gated by the core synchronizer output
and by both distribution stages of that partition, so it stays low until the
reset has passed every stage to the partition and the partition is ready
again, and then rises one cycle after the partition's ``smp_tready``. The
gating is needed because the partition's ready falls only at the fourth clock
edge after ``rst_n`` asserts, when the reset arrives there, and a pulse of up
to three cycles would otherwise release the register while that ready was
still high. Since the synchronizer output is cleared together with the
register, the asynchronous release of the register always meets a low input.

In ``test_mode`` the port register is bypassed. ``smpN_tready`` is then high
only while ``rst_n``, both distribution stages of the partition and the
partition's ``smp_tready`` are all high, so it rises in the cycle in which the
partition takes samples again and is low while the partition is in reset,
however short the pulse.

The partition's ``smp_tvalid`` is ``smpN_tvalid`` gated by ``smpN_tready``.
In functional mode the partition's own ready rises one cycle before the port
register after a reset, and stays high until the fourth edge after ``rst_n``
asserts, so without the gate the partition would take samples that the port
shows refused. With it, the partition takes exactly the samples that are
transferred at the port, in both modes. Note that the gate follows the port
register's asynchronous clear, so the partition's input register can take a
late value at the first edge after ``rst_n`` asserts. Everything that value
can reach in the partition is cleared by the partition's own reset three
edges later, while the top's core logic is already in reset.

Core reset alone
----------------

A core reset clears the four partitions and the core-domain logic of the top.
The segment in flight is lost and partly produced records are discarded.
Segment descriptors, counters, ``SLOT_COUNT`` and the partitions' status
return to zero, and the report buffer is emptied. The accumulator address map
returns to tap order. The valid flags of the power-delay profile history are
cleared, which makes the stored profiles unusable without erasing the macros.
The noise-floor macro is cleared by a sweep of 256 cycles after the reset is
released, during which the window tracker refuses segments. The context table
keeps its contents. After release, each partition waits for the next segment
start (see `Framing and drop rules`_).

The fabric side learns of a core reset through a two-flop synchronizer of the
top's core reset, and through a flop that the core reset clears
asynchronously, followed by two more, so that a reset shorter than a
``fabric_clk`` cycle is not missed. From then on it ends core-domain accesses
with an ERROR response. ``hreadyout`` is driven only by ``fabric_clk`` flops, so a core reset
cannot hold the bus.

Fabric reset alone
------------------

A fabric reset clears the AHB-Lite slave and its side of the handshake into the
core. The core domain keeps its configuration and goes on processing segments,
and the report stream is not disturbed.

Handshake between the domains
-----------------------------

A core-domain access crosses to ``core_clk`` on a four-phase request and
acknowledge handshake. The address, write flag and write data are held on a
bus that only changes while the request is low, and the read data is held
while the acknowledge is high. The core applies a request once its
synchronized request is high and abandons it, unapplied, if the synchronized
request falls first. The slave raises no new request until the synchronized
acknowledge is low. Both synchronizers on the fabric side leave a fabric reset
showing a busy acknowledge and a running core, so a stale acknowledge from
before the reset is waited out and the first access after it is not refused.
The held bus is not reset. A request caught by either reset is therefore
applied in full or not at all. The core's request synchronizer leaves a core
reset showing a request, and the core takes no request until it has seen it
low, so a request still held from before the reset is never applied or
acknowledged twice. Each crossing is bounded to one core period by
``set_max_delay -ignore_clock_latency``.

Partition units
===============

The partition units are described in data-flow order. ``W`` is the package
parameter ``IDFT_WIDTH``, the bits of I and of Q entering the IDFT. It may be
set from 10 to 14, and the value that brings the partition nearest 27,000
cells is taken. Trial synthesis gave 46,342, 49,386 and 51,327 cells at 10, 11
and 12 (run ``partition_idft_width``, RTL of commit 8b2ee4e), so ``W`` is 10.
Each bit moves the measurement floor by about 6 dB and leaves the throughput
unchanged. Even at 10 the partition is 1.7 times the estimate, which the
floorplan below takes into account.

Input register and framing
--------------------------

All sample inputs are registered at the partition pins. The framing check then
follows the antenna and subcarrier position of each accepted sample.

Framing and drop rules
~~~~~~~~~~~~~~~~~~~~~~

A segment is 16 antennas of 256 subcarriers, antenna 0 to 15 in order on
consecutive cycles, all with the same segment tag, with antenna bits [5:4]
equal to ``part_id`` and ``smp_tlast`` on subcarrier 255 only.

A segment starts on an accepted sample with antenna bits [3:0] equal to 0 that
is the first sample after reset, follows an idle cycle (``smp_tvalid`` low) or
follows a sample with ``smp_tlast``. Such a sample, when it is the expected
next sample of a segment in progress, simply continues that segment. Otherwise
a start aborts the segment in progress with a framing error.

The following errors abort the segment in progress:

* framing error (``status[0]``): ``smp_tlast`` on a subcarrier other than 255,
  no ``smp_tlast`` on subcarrier 255, antenna bits [3:0] other than expected,
  a tag change inside the segment, or an idle cycle inside the segment.
* antenna-group error (``status[1]``): antenna bits [5:4] differ from
  ``part_id``.

An aborted segment is dropped whole, so no tap of it ever leaves the
partition. ``status[3]`` is set and ``status[7:4]`` takes the aborted
segment's tag. The partition then waits for the next segment start. A sample
that itself starts a segment and carries an error aborts that new segment.
When one sample aborts the segment in progress and the one it starts,
``status[7:4]`` takes the new segment's tag.

The overflow flag (``status[2]``) marks a segment whose first antenna reaches
the accumulator while the last antenna of the previous segment is still being
summed. The new segment would then be dropped and counted as a drop, and so
would the one it cut short. The input aborts every cut-short segment, whose
blocks are removed before the accumulator, so a segment that starts after an
aborted one is processed as usual, and no input is known to set ``status[2]``.
The flag guards the accumulator's read-out.

The status byte is sticky. It is cleared by ``slot_start``, by a write to
configuration address 0x10 and by reset. An event in the cycle of a clear is
kept, since it belongs to the new slot. Descriptor A of the segment's tag is
taken from the partition's copy when the segment starts.

Correlator
----------

The correlator removes the known sequence from each subcarrier by a conjugate
multiply with a reference value. The reference table holds, for the phase
index θ in units of 2π/1024::

   c(θ) = floor(511 cos(2π θ / 1024) + 0.5)
   s(θ) = floor(511 sin(2π θ / 1024) + 0.5)

For a sample x = I + jQ (16-bit signed parts) the exact 27-bit products are::

   pI = I c + Q s
   pQ = Q c − I s

and each is rounded to ``W`` bits by ``(p + 2^(SH−1)) >>> SH`` with
``SH = 26 − W``. The result fits ``W`` bits without saturation. Each product
is built from explicit radix-4 Booth rows of the reference value and a
carry-save tree. The IDFT takes a product 18 cycles after the partition takes
its sample (correlator latency, input register and framing check included).

For SRS (format 0) the comb ``K``, first subcarrier ``s``, length ``L_rb``
and root ``q`` come from descriptor A. With ``M = 12 L_rb`` and ``N_zc`` the
largest prime below ``M``:

====== == == == == == == === === === === === === === ===
M      36 48 60 72 84 96 108 120 132 144 156 168 180 192
N_zc   31 47 59 71 83 89 107 113 131 139 151 167 179 191
====== == == == == == == === === === === === === === ===

Subcarrier ``k`` is used if ``k ≥ s``, ``(k − s) mod K = 0`` and
``m = (k − s) / K < M``. For a used subcarrier::

   m'    = m mod N_zc
   φ     = q m' (m' + 1) mod 2 N_zc
   R     = floor(2^22 / (2 N_zc) + 0.5)
   a     = (φ R + 2^11) >> 12
   θ     = (1024 − a) mod 1024

IDFT point ``k`` is the product for subcarrier ``k``, and the points of
unused subcarriers are 0. The phase is advanced incrementally along the comb.

For PUCCH (format 1) the number of PRBs ``N`` and the group ``u`` come from
descriptor A. Subcarrier ``k`` is used if ``k < 12 N``. With
``p = k div 12`` and ``n = k mod 12``::

   θ = (φ_u(n) · 128) mod 1024

where φ_u(n) is the base-sequence phase of TS 38.211 Table 5.2.2.2-2, typed
into the ROM generator. The product of subcarrier ``12 p + n`` goes to IDFT
point ``16 p + n``. Points ``16 p + 12`` to ``16 p + 15`` and all points from
``16 N`` on are 0. Because point ``16 p + n`` is emitted later than its
subcarrier arrives, the correlator buffers at most 64 products.

Both formats therefore give the IDFT 256 points per antenna, emitted at a
fixed latency after the antenna's first subcarrier that is the same for SRS
and PUCCH.

Streaming IDFT
--------------

The IDFT is a radix-2² single-path delay-feedback pipeline, decimation in
frequency, computing::

   X[k] = Σ x[n] e^(+j 2π n k / 256)

without a 1/N scale. It consists of four stage pairs ``s = 0..3`` on blocks of
``Ms = 256 / 4^s`` points. For PUCCH, pairs 0 and 1 pass the values through
unchanged (sign-extended), so pairs 2 and 3 compute a 16-point IDFT of each
consecutive 16-point block.

In one block ``y[0..Ms−1]`` of pair ``s``, with ``h = Ms/2`` and ``q4 = Ms/4``:

* BF-I, for ``n < h``: ``a[n] = y[n] + y[n+h]`` and ``a[n+h] = y[n] − y[n+h]``.
* BF-II, for ``g`` in {0, 1} and ``n < q4``: ``u = a[g h + n]``,
  ``v = a[g h + n + q4]``, and for ``g = 1`` the value ``v`` is multiplied by
  j, (vr, vi) becoming (−vi, vr). Then ``b[g h + n] = u + v`` and
  ``b[g h + n + q4] = u − v``.
* Twiddle, pairs 0 to 2 only: the element at position
  ``i = g h + g2 q4 + n3`` (``g``, ``g2`` in {0, 1}, ``n3 < q4``) is
  multiplied by e^(+j 2π e / Ms) with ``e = n3 (g + 2 g2)``. The coefficient
  is ``(tc, ts) = (floor(4096 cos + 0.5), floor(4096 sin + 0.5))`` and::

     out_r = (br tc − bi ts + 2048) >>> 12
     out_i = (br ts + bi tc + 2048) >>> 12

  ``e = 0`` returns the input unchanged. PUCCH skips the twiddles of pairs 0
  and 1.

The next pair works on the four sub-blocks of ``b`` of size ``Ms/4``.

Each butterfly adds one bit and each twiddle one more, to cover the growth of a
45-degree rotation. There is no saturation, and the twiddle rounding is the
only loss of precision.

======================== ======== ==========
Point                    Width    At W = 10
======================== ======== ==========
input                    W        10
after pair 0             W + 2    12
after twiddle 0          W + 3    13
after pair 1             W + 5    15
after twiddle 1          W + 6    16
after pair 2             W + 8    18
after twiddle 2          W + 9    19
after pair 3 (output)    W + 11   21
======================== ======== ==========

The element at output position ``j`` of a block carries tap
``a(j) = rev8(j)`` for SRS and ``a(j) = (j & 0xF0) | rev4(j & 0x0F)`` for PUCCH,
where ``revN`` reverses the low N bits.

The delay lines of pair 0 (128 and 64 words) and of the BF-I stage of pair 1
(32 words) are register-file macros. The shorter lines (16, 8, 4, 2 and 1
words) are flip-flops. A delay-line word carries the element with its valid,
first and format bits. The macro ring is read three words ahead of its write
pointer, because the loop through the write register, the macro and its read
register is three cycles long. Macro read data goes to a flip-flop before any
butterfly or twiddle multiplier. A ring stops, with its macro port clocks,
once all the words in it are invalid.

The format travels with the data. In the first half of a stage's block both
formats only fill the delay line, and the second half follows the block's
format, so SRS and PUCCH blocks can follow each other with no gap. The latency
``L_IDFT`` is the same for both formats: one input register, 255 cycles of
delay lines, one output register in each of the eight butterflies and three in
each of the three twiddle units, 273 cycles in all.

Each twiddle multiplier recodes the coefficient into seven radix-4 Booth digits
in its operand register, reduces the sixteen partial products and the rounding
constant to a carry-save pair in the second cycle and adds the pair in the
third.

Tap energy
----------

Each IDFT output is reduced to an energy::

   E = (I² + Q² + 2^(ES−1)) >> ES,   ES = 2W − 6

With ``W = 10`` the shift ``ES`` is 14. ``E`` fits 28 bits, so the sum over
16 antennas fits 32 bits without overflow. Each square is formed from radix-4
Booth rows and a carry-save tree, and the two squares are added with the
rounding constant in the second of two cycles.

Tap-energy accumulator
----------------------

The accumulator sums ``E`` over the partition's 16 antennas into
``A[t]`` (32 bits) in a 1R1W 128x64 register file holding two taps a word. The
first antenna of a segment writes without reading. Antennas 1 to 15 read,
add and write back, three cycles from read to write. A tap is read again only
by the next antenna 256 cycles later, so no forwarding is needed. The write
mask keeps the other tap of the word.

When the last element of antenna 15 arrives, the read-out starts. It reads
taps 0 to 255 in natural order, one a cycle, onto the tap stream with the
segment tag on ``tap_tuser`` and ``tap_tlast`` on tap 255. The next segment's
first antenna arrives during this read-out, in its output order.

Address map
~~~~~~~~~~~

The location of a value in the macro is a bit permutation of its index, and
location bit 0 selects the half word. Let ``Ws`` map the arrival position of a
segment's elements to locations, and let ``ps(t)`` be the arrival position of
tap ``t`` in segment ``s`` (``rev8`` for SRS, the low-nibble reversal for
PUCCH). The read-out of segment ``s`` reads tap ``i`` at ``Ws(ps(i))`` in
read-out cycle ``i``. The next segment writes its ``i``-th arriving element to
the location read in read-out cycle ``i``::

   W(s+1)(i) = Ws(ps(i))

so each arriving tap takes the location that was read one or more cycles
earlier, whatever the order and format of the two segments. The map starts as
the identity after reset, and an aborted segment does not advance it. Each
location is written by segment ``s+1`` after it has been read for segment
``s``, and read for segment ``s`` after the last write of segment ``s``.

Partition output
----------------

``tap_tdata``, ``tap_tvalid``, ``tap_tlast``, ``tap_tuser`` and ``status``
leave from flip-flops. Each partition input reaches a flip-flop through at
most one gate.

Top units
=========

Tap retiming and combiner
-------------------------

Each partition's tap stream is registered once beside that partition's output
pins, so that the long wire to the combiner has a whole cycle. The combiner
adds the four streams as two pair sums and a total, 34 bits, in two cycles.

A segment is passed to the window tracker only if all four streams are valid
with equal tags and equal ``tlast`` on each tap, and the tracker is ready for
it. A segment that fails at its first tap, which is where a segment that one
partition dropped fails, is dropped whole and produces no record. The
partitions only send whole segments, so a failure at a later tap does not
arise from them, but it would abort the segment in the tracker. Either way no
history is updated and ``SEG_DROPS`` counts one. The tracker is not ready while it is still producing the
previous segment's records or during the noise-floor sweep after a core reset.
Neither case occurs in legal traffic.

Log function
------------

Logarithms are 14-bit base-2 values with 8 fraction bits. For an unsigned
``x``::

   L(0) = 0
   e    = index of the leading one of x
   f    = (x >> (e − 8)) & 0xFF     if e ≥ 8
          (x << (8 − e)) & 0xFF     otherwise
   L(x) = 256 e + f

The fraction is the bits below the leading one, truncated. One unit of ``L``
is 1/256 of a factor of two, about 0.0118 dB.

Window tracker
--------------

The tracker fetches a segment's user list while the partitions still hold
the segment. The top samples port 0 in the cycle in which it takes the
segment's last subcarrier and registers the segment's tag one cycle later. In
the cycle after that the tracker takes every field of descriptors A and B of
that tag that the segment uses (format, comb period, ``N_prb``,
``cs_step``, base, user count, ``ext_thr`` and the leak bit) and holds them
until the segment closes. It then reads the list's context entries, one a
cycle to the end of the list, about 300 cycles before tap 0 reaches the
classifier. It classifies the 256 combined taps ``E[t]`` one a cycle. The taps pass a 12-cycle delay, and the
history of each tap is read three taps ahead.

Decoded users enter a queue of 144 users that can still get a window. A user
whose window is certain to be empty takes no place once it leaves the
pipeline. That is the case when the next user of its region starts at or
below its start, when its start lies below every cursor that the users before
it can leave, and when a queued user of its region starts at or above its
start, since the cursor passes that user's start whether or not it gets its
window. Queued users of a region therefore have rising starts, so each of them
reaches the head of the queue by its start tap, however many users ahead of
it leave without a window. The four stages between
the context decode and the queue, the held user among them, also take
places. When every place is taken, the first user without a place and every
enabled entry after it are marked in a 256-entry map by context index, and
the read goes on through the rest of the list. Marked entries are read again
in list order as places free, ahead of first reads, during the tap read-out.
An entry read again holds a place for eight cycles, and eight entries without
a mark are passed in a cycle.

Deferral therefore starts only behind at least 140 queued users with distinct
start taps, so every deferred user that can still get a window starts at tap
140 or later. A PUCCH list then has at most 48 marked entries, and an SRS list
of at most 48 users never defers. Entries read again wait for places only
while more than 91 taps remain before the first of these starts, and the last
marked user reaches the head of the queue at least 28 taps before its start. No user of a
list fetched from its segment's last subcarrier is placed after its start tap.

Each windowed user takes one of 128 result slots as it leaves the queue, and
the slot is freed when its record leaves. The record formatter holds the list
as maps of listed and windowed users by context index and releases records in
list order, one a cycle, once the region's noise is known, 18 cycles after
the region's last tap. A segment never holds more than 120 results waiting
for their records, since records that take no slot (empty windows) and the
passage from one PRB to the next are the only release cycles that free none.

If the tag of a segment's first combined tap is not that of the fetched list
(a dropped or aborted segment, or a core reset between the two), the tracker
takes the descriptors and fetches the list again from that tap, with the 12-cycle tap delay as its only
lead. A user then gets its window only if the entry after it is read about
nine cycles before its start tap reaches the classifier, which lists of 12
users a PRB meet. In legal traffic every segment's own last subcarrier starts
its fetch. A segment stays open until both its records and its classifier are
done, so a list without users still updates both histories.

Users
~~~~~

The user list is the context entries ``base`` to ``base + n − 1`` (modulo
256), where ``n`` is the user count of descriptor B, clamped to 48 for SRS and
192 for PUCCH. Disabled entries are skipped. In PUCCH mode an entry whose PRB
is not below ``N_prb`` is skipped. A skipped entry gives no record. Software
lists the users of a region in order of nominal start, and a PUCCH list gives
its enabled entries in increasing PRB order.

The SRS period is ``P = 256 >> comb_code``, with comb code 3 taken as 2. For
each remaining user::

   off = (cs · cs_step + 128) >> 8
   SRS:    region [0, P − 1],             nom = off mod P
   PUCCH:  region [16 prb, 16 prb + 15],  nom = 16 prb + (off mod 16)
   ws  = max(nom − pre, region start)
   be  = min(ws + len_m1, region end)

Because the IDFT uses e^(+j), a user's cyclic shift ``m`` lands at tap
``−m · spacing mod P``. Contexts therefore hold ``cs = (n_max − m) mod n_max``.
PUCCH uses ``cs_step = 341`` (16/12 taps in Q4.8), and SRS with 16 taps a
shift uses 4095.

Window rules
~~~~~~~~~~~~

Users are taken region by region in list order, with a cursor that starts at
the region start and is moved past each window. The next user is the next
enabled, eligible entry of the list in the same region (for PUCCH, the same
PRB). For a user whose next user (if any) has start ``ws'``:

#. If ``ws`` is below the cursor, the window is empty.
#. Otherwise the window ends at ``we = min(be, ws' − 1)``, or at ``be`` for the
   last user of the region. If ``we < ws`` the window is empty.
#. For an SRS user with ``ext_max > 0`` and a non-empty window, the window is
   extended. ``Hpk`` is the largest ``H[t]`` over ``ws..we``. Taps
   ``we + 1, we + 2, ...`` join while fewer than ``ext_max`` have joined, the
   tap is at most the region end and below ``ws'``, and
   ``H[t] ≥ Hpk − 64 · ext_thr`` (signed compare). The first tap that fails
   ends the extension.
#. The cursor moves to the last tap of the window and extension, plus one.

``H[t]`` is the averaged power-delay profile of the segment's tag before this
segment's update, or 0 when that tag's history is not valid. Of two users with
the same start, the first gets an empty window and the second the window. The
running-sum add, the threshold compare and the state select complete in one
cycle, so the tracker keeps one tap a cycle.

For each user::

   S    = Σ E[t] over window and extension     (39 bits)
   peak = lowest t with the largest E[t] there
   toff = (peak − nom) mod 256                  (8-bit two's complement)

An empty window gives ``S = 0`` and ``toff = 0``, without extension.

Noise
~~~~~

The noise of a region is the mean energy of its free taps, those covered by no
window or extension of the segment:

* SRS, one region: the free taps ``t < P``.
* PUCCH, one region per PRB ``p < N_prb``: the taps ``16p``, ``16p + 4``,
  ``16p + 8`` and ``16p + 12`` that are free. These are the positions of the
  cyclic shifts that are multiples of three.

With ``Nsum`` and ``Ncnt`` the sum and count of the free taps::

   num = 2^16 Nsum − Λ
   den = 2^16 Ncnt − Ω
   Ncnt > 0:  noise_log = max(L(num) − L(den), 0)
   Ncnt = 0:  noise_log = NF(tag, p) if valid, else 0

where ``NF`` is the noise-floor history and SRS uses ``p = 0``. ``Λ`` and
``Ω`` are the leakage correction below, and both are 0 when it does not apply.
Because ``L(2^16 x) = L(x) + 4096`` exactly, the uncorrected estimate is
``max(L(Nsum) − L(Ncnt), 0)``. A PUCCH PRB whose four noise taps are all
covered takes the history, so its records can leave as soon as its 16 taps
are done.

Leakage correction
~~~~~~~~~~~~~~~~~~

A PRB is a 16-point IDFT of 12 used subcarriers, so a user at position ``μ``
(in taps, within the PRB) gives the taps the energies ``G K(t − μ)``, circular
in 16, with::

   K(x) = sin²(3πx/4) / sin²(πx/16),    K(0) = 144

``K`` is zero wherever ``x`` is a non-zero multiple of 4/3. A user on its
cyclic-shift grid therefore leaves every null tap at zero, but a timing offset
``τ`` moves it off the grid and puts ``G sin²(3πτ/4) / sin²(π(n − μ)/16)`` on
null tap ``n``. A user on a null-tap shift with ``τ`` = 0.5 tap puts 1.5% of its
peak energy on each null tap 4 taps away and 0.6% on the one 8 taps away, so
without correction its SINR cannot exceed about 19 dB.

The correction is enabled by the ``leak`` bit of descriptor A and applies only
to PUCCH segments. It removes the predicted leakage of the strongest user of
each PRB from the free null taps. For PRB ``p`` with ``Ncnt > 0``:

#. The peak ``pk`` is the lowest tap with the largest ``E[t]`` among the taps
   of the PRB that lie in a window. If no tap of the PRB lies in a window, or
   ``(pk − 16p) mod 4 ≠ 0``, then ``Λ = Ω = 0``.
#. Otherwise, with ``e(i) = E[16p + ((pk − 16p + i) mod 16)]`` for
   ``i = −2..2``, each distance ``d`` of 4, 8 and 12 whose null tap
   ``16p + ((pk − 16p + d) mod 16)`` is free adds ``Σ c(d, i) e(i)`` to ``Λ``
   and ``Σ c(d, i)`` to ``Ω``.
#. If ``num ≤ 0``, the correction is dropped and ``Λ = Ω = 0``.

============ ========= ======== ======== ======== =========
``d``        c(d, −2)  c(d, −1) c(d, 0)  c(d, 1)  c(d, 2)
============ ========= ======== ======== ======== =========
4            −8454     216      1108     841      −16916
8            −6994     188      630      188      −6994
12           −16916    841      1108     216      −8454
============ ========= ======== ======== ======== =========

The weights are the least-squares fit of ``K(d − δ)`` by ``K(i − δ)``,
``i = −2..2``, over 1,001 equally spaced ``δ`` from −0.5 to 0.5, scaled by 2^16
and rounded.
For a single user the fit leaves at most 4.6·10⁻⁵ of the peak energy on each
corrected null tap, against up to 1.5·10⁻² without it. The five energies carry
noise as well, and ``Λ`` holds ``Ω 2^-16`` taps' worth of it, which ``den``
takes into account, so that flat noise is estimated without bias. The sums
``Λ`` and ``Ω`` are signed and exact. ``num`` fits 60 bits with its sign and
``den`` 25 bits.

A PUCCH tap sums the 12 correlator products of its PRB, each at most 362.5 in
magnitude whatever ``IDFT_WIDTH`` is, so its energy is at most 1,157 on one
antenna and 74,048 over the 64, below 2^17. The model's test builds the worst
case (full-scale samples whose product with the reference is real and positive
on every used subcarrier) and reads 73,280. The RTL therefore keeps 17 bits of
each of the five energies, and a corrected ``num`` fits 36 bits with its sign.
The bound rests on this argument and on the model's worst-case test, and
simulation checks it. At every clock edge at which the tracker's reset input
(``core_rst_n``), ``acc_valid`` and ``leak`` are high, ``acc_energy`` must be
below 2^17. The check is the testbench module ``sme_leak_check`` (assertion
``leak_energy_range``), and the RTL carries none. It stays off until the
tracker's reset input has been sampled low once after the simulation starts.
Gate simulation starts every register at ones or at random values, and the
tracker's first edges come before the reset synchronizer has acted, so an
unqualified check fails on that state. From the first edge after the reset is
released every cycle is checked, and a later core reset turns the check off
only while it lasts.

The sign-off bench may not reach inside the design, and its gate simulation
renames every register, so the check runs in a simulation of its own (``make
leak-check``). That simulation builds ``sme_tb`` with the check, bound to
``sme_window_tracker`` where the tracker is RTL and fed from the tracker's
flip-flops in the top's netlist. Synthesis keeps the register names, and
``acc_valid`` is held by the flip-flop named after the tracker's
``update_valid`` output, which it drives. Every run of the bench must pass
the check. The case ``leak_misuse`` must fire it: descriptor A of an SRS
segment's tag is rewritten to PUCCH with the leak bit while the segment is in
flight, which software must never do, so the tracker corrects the taps of a
full-scale tone. Run ``leak_assertion_1`` shows the check passing every bench
run and firing once on ``leak_misuse``, on the RTL and on the netlists.

Only the strongest user is corrected. The leakage of weaker users stays in
the estimate, and a second user whose energy reaches the five taps around the
peak upsets the prediction, which is why software enables the correction per
segment, for PRBs whose users are several taps apart.

The bound below compares the reported SINR with the true SINR
``L(S) − 256 log2(N̄)``, where ``N̄`` is the mean energy that the noise alone
(the same noise, without the users) gives on the free null taps. Three terms
separate them:

* The fit residual, at most 1.1·10⁻⁴ of the peak energy over the three
  corrected taps, 0.12 dB at a true SINR of 30 dB.
* The noise on the five energies. The signal-noise products and the spread of
  the noise energy over 64 antennas give the corrected estimate a standard
  deviation of about 0.11 N̄ at a true SINR of 25 dB and 0.19 N̄ at 30 dB,
  because the weights of ``e(±2)`` are near −0.5.
* The rounding of each antenna's tap energy. At ``IDFT_WIDTH`` = 10 the
  energies of one antenna on the outer taps and on the null taps are a few
  units or less, and their rounding does not add linearly. This term is the
  largest and is measured with the model.

For one windowed user in the PRB, on a cyclic shift that is a multiple of 3
with a one-tap window at its nominal tap, a timing offset below half a tap,
independent fading on the 64 antennas and no clipped sample, the reported SINR
is within 256 (one octave, 3.0 dB) of the true SINR up to a true SINR of 22 dB
when the noise is at least 2,500 rms in each of I and Q of a sample. From 22
to 30 dB it is within 512 (6.0 dB) when the noise is at least 2,000 rms. The
noise levels are the same at every ``IDFT_WIDTH``, because the tap energies
keep the same step relative to the samples at every width. At lower noise the
rounding of each antenna's tap energy dominates.

Both levels are measured, not proven. Run ``leak_bound_1`` played at least
16,000 users up to 22 dB and 10,500 from 22 to 30 dB at each of 1,600, 2,000,
2,500 and 3,000 rms and at each ``IDFT_WIDTH`` from 10 to 14. At and above the
two stated levels no user exceeded its bound, and the largest errors were 241
(2.8 dB) and 416 (4.9 dB). At 2,000 rms one of 16,755 users up to 22 dB was
off by 259 (at ``IDFT_WIDTH`` 13). The band from 22 to 30 dB rests mainly on
2,000 rms, because the strongest users played without clipping reached
27.5 dB at 2,500 rms and 25.1 dB at 3,000 rms. At 1,600 rms, 6 to 13 of about
16,500 users up to 22 dB were off by more than 256 (at most 347, 4.1 dB), and
up to 5 of about 13,800 from 22 to 30 dB by more than 512 (at most 924,
10.9 dB), which leaves at least 99.92% and 99.96% within the bounds.

The model's test (``make model-test``) checks the same arithmetic more quickly.
It plays 576 users at noise from 1,600 to 2,500 rms and true SINRs from 16.8
to 34.1 dB, with fading that is not drawn again at large gains, so that 209 of
them have a clipped sample. It sees at most 133 (1.6 dB) for the 175 users up
to 22 dB and 369 (4.3 dB) for the 344 users from 22 to 30 dB, while without
the correction the same users are off by up to 411 and 1,034 (12.1 dB).

In the RTL the tracker follows the peak of each PRB in its accumulator stage.
Whenever the peak moves, it keeps the energies of the two taps before it, of the
peak and of the two taps after it, the latter from the tap delay line. A peak on
the PRB's first tap takes its two earlier energies from the PRB's last two
taps, which are the most recent ones when the region closes. The five energies
and the free null taps go to the noise-floor unit with the region's close. A
table built from the weights above gives, for each pattern of free distances,
each tap's weight sum and the logarithm of ``den``, which depends on the
pattern alone. One multiplier takes four radix-4 digits of a weight a cycle,
first the upper digits of the five taps and then, after a shift by 2^8, the
lower ones, into an accumulator that starts at ``2^16 Nsum``. Every region's
estimate, corrected or not and in either format, is ready 12 cycles after its
close, and its noise log reaches the record formatter 15 cycles after it.

Records
~~~~~~~

::

   signal_log = L(S)
   sinr       = clamp(signal_log − noise_log, −8192, 8191)

SRS records leave after tap 255, in list order. PUCCH records leave PRB by
PRB, the records of PRB ``p`` after tap ``16p + 15``, in list order within the
PRB. The last record of a segment carries the last flag, which is also
``rpt_tlast``. A segment whose list gives no record sends nothing. The record
layout is given in *Cavaillon-SME interface*, Record.

Histories
---------

Both histories are updated by each segment that reaches the end of the
tracker, whether or not the report buffer admitted its records. Dropped and
aborted segments update neither.

The power-delay profile ``H`` is held per tag in four 256x64 single-port
macros at address ``{tag, t[7:4]}``. Macro ``i`` holds taps ``4i`` to
``4i + 3`` of the 16-tap group, 16 bits each. For each tap::

   H'[t] = valid(tag) ? H[t] + ((L(E[t]) − H[t]) >>> 3) : L(E[t])

The 16 valid flags are flip-flops, set when a segment of the tag completes and
cleared by a core reset.

Each history macro is read once and written once in each group of 16 taps.
The quartet of macro ``i`` is read three taps before its first tap reaches the
classifier, and written back after its last tap has been updated. The write of
one group's quartet comes several cycles before the read of the next group's
quartet in the same macro, so the two do not meet on the port. The reads of a
group come before its writes, so ``H`` is the value before this segment.

The noise floor is one 256x128 single-port macro at address ``{tag, p}``. A word
holds ``NF`` (Q8.8) in bits [15:0] and its valid flag in bit 16, the rest
zero. When ``Ncnt > 0``::

   NF' = valid ? NF + ((noise_log − NF) >>> 3) : noise_log,   valid' = 1

The port serves, in order of priority, the clearing sweep after a core reset,
a write, and a read. Each region reads its word once, at its fifteenth tap, and
writes it at most once, 16 cycles after the region closes. The read comes this
late because the closing region's estimate and update use the word it read
until 15 cycles after the close, and the next region's word must not return
before then. A read delayed by a write is issued in the next free cycle, well
before the region's estimate needs it.

Report buffer
-------------

Records enter a 256-entry single-port buffer (256x64) followed by an output
stage of two registers, the output register, which drives ``rpt_tdata``,
``rpt_tvalid`` and ``rpt_tlast``, and a skid register behind it. A record goes
straight to the output stage when the buffer holds nothing, no read is in
flight and the skid register is empty. Otherwise it is written to the buffer.
A write takes the port in its cycle, and a read is issued only in a cycle
without a write, when the skid register is empty and the output register and a
read in flight are not both occupied, so its data always finds room. All of
these decisions use registered state. ``rpt_tready`` only loads the output
register and updates the two valid flags, because it arrives late in the cycle
(445 ps input delay). Records leave in the order they were produced. With
``rpt_tready`` held high a backlog drains at two records in three cycles.

Admission is decided for a whole segment when the tracker opens it. The
request ``n`` is the clamped user count, counting disabled and skipped entries.
The free space is 256 minus the records held and minus the entries still
reserved for the previous segment. Held records are those in the buffer, in
the skid register or in a read in flight, which all count as buffer
entries. The output register is not counted, so the engine holds 256 records
in the buffer plus one in the output register. If ``n`` fits, the segment is admitted and
``n`` entries are reserved, released one by one as its records are produced
and the remainder at its end. Otherwise all records of the segment are
discarded and ``RPT_DROPS`` counts one. ``rpt_tlast`` therefore always closes a
whole segment.

Context table
-------------

The per-user context table is a 256x32 single-port macro. The tracker's reads
have priority, and an AHB-Lite access is applied in a cycle in which the
tracker does not read. A tracker read returns its data two cycles after the
request. The outcome for software is given in *Cavaillon-SME interface*,
Shared resources and ordering.

Slot strobe
-----------

``slot_strobe`` is registered in the top, and in the next cycle
``slot_start`` pulses to all four partitions. Each partition registers it and
clears its sticky status in the following cycle, keeping an event of that
cycle. One cycle after that clear ``SLOT_STATUS`` takes the partitions' status
as it stood in the cycle of the clear, and ``SLOT_COUNT`` counts one in the
same cycle. Every event is therefore either copied to ``SLOT_STATUS`` or kept
in ``STATUS``.

Memories
========

All 23 macros are ASAP7 platform macros behind wrapper modules. The platform's
behavioural models of the register files have ports that differ from their
LEF and Liberty views, so the testbench uses models written for this project.
The register-file port clocks are gated by their enables.

============================== ===================== ========= ====== ===== ===================
Unit                           Macro                 Words     Ports  Count Size (um)
============================== ===================== ========= ====== ===== ===================
IDFT delay line, 128           fakeregfile_128x64    128 x 64  1R1W   4     8.36 x 33.60
IDFT delay line, 64            fakeregfile_64x64     64 x 64   1R1W   4     8.36 x 28.00
IDFT delay line, 32            fakeregfile_32x46     32 x 46   1R1W   4     6.08 x 16.80
Tap-energy accumulator         fakeregfile_128x64    128 x 64  1R1W   4     8.36 x 33.60
Power-delay profile history    fakeram_256x64        256 x 64  1RW    4     16.72 x 42.00
Noise-floor history            fakeram_256x128       256 x 128 1RW    1     16.72 x 84.00
Report buffer                  fakeram_256x64        256 x 64  1RW    1     16.72 x 42.00
User context table             fakeram7_256x32       256 x 32  1RW    1     8.36 x 42.00
============================== ===================== ========= ====== ===== ===================

The first four rows are in each partition, the others in the top. The macros
have a typical-corner timing view only. The constraints give them twice the
on-chip-variation derate (10%), and any timing figure that includes a macro
path is an estimate.

Throughput and latency
======================

Each partition accepts one subcarrier a cycle, and a segment of 256
subcarriers for 64 antennas takes 4,096 cycles. Nothing downstream stalls the
partitions. The report stream carries at most 48 SRS or 192 PUCCH records a
segment, one a cycle, far below the segment rate.

The last record of a segment must leave at most 700 cycles after its last
subcarrier enters, with ``rpt_tready`` held high, for every SRS list and for
PUCCH lists of at most 16 users a PRB. The table counts clock
edges as the testbench does, from the edge that takes the last subcarrier at
the ``smpN_`` ports to the edge at which the sink takes the last record, for an
SRS segment of 48 users. Each step is the pipeline depth of the RTL at commit
3efce40, and a step ends at the edge at which the next stage takes the value.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step after the last subcarrier
     - Cycles
     - Total
   * - Input register and framing check
     - 2
     - 2
   * - Correlator, reference lookup and Booth multiply
     - 16
     - 18
   * - IDFT, last point of the last antenna (``L_IDFT``)
     - 273
     - 291
   * - Tap energy
     - 2
     - 293
   * - Accumulator, last write and read-out of taps 0 to 255
     - 260
     - 553
   * - Tap retiming register
     - 1
     - 554
   * - Combiner
     - 2
     - 556
   * - Window tracker, from tap 255 to the first record (tap delay,
       classification, noise estimate with the 12 cycles of the leakage
       correction, logarithms and record format)
     - 33
     - 589
   * - The other 47 records, one a cycle
     - 47
     - 636
   * - Report input and output registers
     - 2
     - 638
   * - Limit
     -
     - 700

Tap 255 is in the partition's tap output register 552 cycles after the last
sample, and the top takes it one edge later. With fewer users the total falls
by one cycle for each user. PUCCH records leave PRB by PRB, one a cycle, once
the PRB's noise is known. A PUCCH segment whose users are spread over its PRBs
therefore ends earlier than an SRS segment with the same number of users, but
the records of PRB 15 leave after tap 255 as an SRS segment's do. With every
user in PRB 15 the last record leaves 638 cycles after the last subcarrier for
48 users, as for SRS, 686 for 96 and 740 for 150, so a PRB 15 of more than
110 users passes the limit. With at most 16 users a PRB the records of each
PRB have left before those of the next are released.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - ``report_latency_cycles``, largest over the workload
     - 598
     - 700
     - ``leak_func_4``, commit bd72253
   * - ``segment_cycles``, mean between the last records of consecutive
       segments
     - 4,081
     - 4,096
     - ``leak_func_4``, commit bd72253

The largest latency of the workload comes from an SRS segment of eight users,
which the step figures give as 638 − 40 = 598. The segments of the workload
follow each other every 4,096 cycles, so the mean between their last records
is 4,096 plus the difference between the latencies of the last and the first
segment, divided by the number of pairs. The workload starts with an SRS
segment and ends with a PUCCH segment, whose records close earlier.

Clocking
========

Insertion delay
---------------

The insertion delay from the ``clk`` pin of ``sme`` to any register or macro
clock pin is at most 595 ps, and inside a partition at most 350 ps from its
``clk`` pin. The cap comes from the synchronous streams that the engine shares
with the front-end FFT and the channel estimator. The plan gave the top's tree
the remaining 245 ps to reach the four partition clock pins, which sit at the
centre of each partition's south edge.

The trunk's budget is derived again from the partition's stated insertion,
because the partition's tree was built first and came out well under its
cap. The partition's slow view states its latest leaf from the ``clk`` pin
(257.1 ps in partition_checks_1), and the trunk may take the rest of the
595 ps, about 338 ps. On the routed top with its extracted parasitics at SS
the trunk reaches the four partition clock pins at 240.3 to 245.7 ps, and the
largest insertion is 532.9 ps at a top register (top_b0_8_checks, the B0
database of top_b0_8, whose clock nets keep the A0 wires of rebuild_2). With
the partition's 262.1 ps inside, the partitions' leaves are reached at 502.4
to 507.8 ps.

With the floorplan below, the clock port is at the centre of the top's south
edge and the partition clock pins are about 104 um above it. The end
partitions' pins are about 212 um to the side and the inner ones about 71 um,
so the longest top route is about 316 um of M5.

Tree structure
--------------

The clock tree is a structure designed for this block, built in this order:

#. In each partition, a tree from the ``clk`` pin at the centre of the south
   edge, balanced to the partition's registers and macros within 350 ps. The
   pin drives one buffer beside it, and that buffer drives the tree's roots,
   so that the pin's own net is a few um long whatever drives the pin.
#. In the top, a trunk from the ``clk`` port to the four partition clock pins,
   on M5 with a non-default rule of double spacing at the default width,
   balanced so the four partitions receive the clock together.
#. The other ``core_clk`` registers and macros of the top are balanced to the
   mean clock arrival at the partitions' registers, which each partition's
   slow view gives from its ``clk`` pin, not to the shortest top branch.
   Otherwise the tap stream of an end partition, launched at up to 595 ps and
   captured about 400 ps earlier near the clock port, would lose about 240 ps
   on the path of about 200 um from its retiming register to the combiner.
   The mean, rather than the partitions' latest leaves, keeps the port budgets
   the same whether the top is timed with its partitions as blocks, where the
   mean arrival leaves their registers out, or flat, where it counts them.
   Where the top's registers come after the partitions' mean with no delay
   buffer in their chain, the trunk gets delay buffers in front of its root
   instead.
#. The registers that launch ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast`` and
   ``smpN_tready`` sit beside their ports on a separate branch from the
   trunk's root. Each group of them has a chain of delay buffers, as long as
   brings its farthest register nearest the mean clock arrival at SS and FF
   together, since sign-off holds them within 5% of the period of the mean at
   every corner. The tree step sets the chains on wires estimated as M5,
   which route faster, so the chains are set again after detailed routing on
   the extracted parasitics, ahead of the last hold repair. Set at the tree
   step alone, the ready register of partition 0 came out 59.2 ps before the
   mean at SS (``top_signoff_3``).

``fabric_clk`` has a separate tree for the AHB-Lite slave, which sits near the
south edge. As at the partition's pin, the ``fabric_clk`` port drives one buffer
beside it, and the ``clk`` port drives only the trunk's root and the first
buffer of the register tree's delay chain, beside the port; the chain ends in a
strong buffer that drives the wire to the register tree's root.

Every pin on a clock path, buffer inputs included, stays within the
constraints' clock-path transition of 80 ps at each level on its own, with the
constraints' BUFx2 driving each input port. After the top's detailed route,
the routed repair reads the extracted wires and takes every clock buffer or
clock gate input over 76 ps at SS: where a buffer drives six or more such
inputs, the farther half moves to a copy of that buffer driven from its own
input, which keeps every branch's depth, and any other such input gets a
repeater half-way from its driver.

Port budgets count from the mean clock arrival at the block's registers, and
the registers on port paths must sit close to that mean.

Clock gating
------------

Clock gates are ICG cells whose test enable is ``scan_en``. Synthesis inserts
them for groups of at least four flops with a common enable. Each
register-file port clock is gated by the port's enable.

Crossings
---------

Each crossing between ``fabric_clk`` and ``core_clk`` is a two-flop
synchronizer on a handshake, or a held bus qualified by one. The crossings are
the request, the held address, write flag and write data toward the core, and
the acknowledge, the held read data and the core reset toward the fabric side.
The core reset also clears a ``fabric_clk`` flop asynchronously, whose release
two flops synchronize.

Partition port budgets
======================

The partition is timed on its own against external delays that are shares of
the top's cycle. The top's registers are balanced to the partitions' leaves,
so a path between a partition pin and a top register has the 888.89 ps period
less the 27 ps setup uncertainty, about 862 ps, split between the two sides.
The budgets count from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Ports
     - Budget
     - Derivation
   * - ``smp_tdata``, ``smp_tvalid``, ``smp_tuser``, ``smp_tlast`` (in)
     - 450 ps
     - The top's 400 ps at its ``smpN_`` ports, plus up to 50 ps for the port
       buffer and the 6 um north channel. For ``smp_tvalid`` the 50 ps also
       hold the top's AND gate with ``smpN_tready``, which no placed top has
       been timed with yet.
   * - ``smp_tready`` (out)
     - 460 ps
     - Taken by the ``smpN_tready`` port register in the north channel, a
       few um from the pin. The remaining 400 ps cover that wire and the
       register's setup with a wide margin.
   * - ``tap_tdata``, ``tap_tvalid``, ``tap_tlast``, ``tap_tuser`` (out)
     - 500 ps
     - Taken by the tap retiming register beside the pins, which leaves
       about 360 ps for wire, setup and skew.
   * - ``cfg_*``, ``slot_start``, ``part_id``, ``rst_n`` (in), ``status``
       (out), ``scan_in``, ``scan_out``
     - 400 ps
     - Cross up to about 250 um of the top to or from its registers, about
       300 ps of buffered wire, and keep 400 ps on each side.
   * - every port in ``shift``
     - 4,000 ps
     - The tester's budget of the 10 ns shift period, as at the top.

``scan_en`` and ``test_mode`` are held by case analysis in both sign-off modes.
The implementation flow runs with a third mode of the constraints, ``flow``,
which leaves ``scan_en`` free so that the scan paths are timed and get hold
repair. In that mode only, paths from ``scan_en`` get a setup multicycle of 11
core periods (9.78 ns) and a hold multicycle of 10, which keeps the hold check
on the launch edge. This is safe because the clocks run at 10 ns in ``shift``
and ``scan_en`` is held at 0 in ``func``. Paths into a scan input or a scan
port keep one period in every mode, because ``func`` times them in a single
cycle: ``scan_en`` at 0 disables neither the scan flops' SI arcs nor the
partition views' ``scan_in`` arcs. With the shift period given to them in the
flow, the path from ``scan_in[1]`` to partition 0 missed func-mode setup by
34.1 ps (``top_signoff_4``). In ``flow`` mode, ``scan_en`` is timed on
``core_clk``, so its paths to the ``fabric_clk`` flops are bounded by a
maximum delay of 9.78 ns instead.

Floorplan
=========

Partition
---------

The partition is square, sized at 53% utilization of the core area by its
cells and macros. The ASAP7 row is 0.27 um high and the placement site
0.054 um wide. Cell areas are estimated from the kit's LEF:

============================= ======================= ===========
Cell                          Size (um)               Area (um²)
============================= ======================= ===========
scan flop ``SDFHx1``          1.350 x 0.27            0.365
``NAND2xp5``                  0.216 x 0.27            0.058
``FAx1``                      0.756 x 0.27            0.204
``BUFx2``                     0.270 x 0.27            0.073
============================= ======================= ===========

The plan estimated the partition at 27,000 cells, about a fifth of them scan
flops at 0.365 um² and the rest at 0.085 um² on average, which with the four
register files (898 um²) gave 4,731 um², a core of 94.5 um and an outline of
about 96.7 um. That estimate is superseded. Synthesis gives 46,342 cells at
``IDFT_WIDTH`` 10 (run ``partition_idft_width``), 1.7 times the estimate, and
the placed partition is about 130 um square.

The outline is derived the same way from the synthesized area. Scan flops, tap
cells, placement buffering and repair add about 14% to it, which the flow
allows for by sizing the core at 46.5% before placement for 53% after it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - W = 10
     - W = 12
     - Source
   * - synthesized cells
     - 46,342
     - 51,327
     - ``partition_idft_width``
   * - synthesized area with the register files (um²)
     - 6,958
     - 7,594
     - ``partition_idft_width``
   * - area after placement (um²)
     - 7,932 (+14%, estimate)
     - 8,682
     - ``partition_place_4``
   * - core area at 53% (um²)
     - 14,966
     - 16,381
     -
   * - core side (um)
     - 122.3
     - 128.0
     -
   * - outline with 1.08 um margins (um)
     - 124.5
     - 130.3
     - ``partition_place_4``

Every placement so far ran on the RTL of commit 8b2ee4e at ``IDFT_WIDTH`` 12,
and the fourth run placed a die of 130.256 um at 53% utilization. The figures
at 10 are derived and remain an estimate until that width is placed. At
``IDFT_WIDTH`` 10 the placed partition is 116.501 um square (run
``partition_place_5``), and the top below is derived from that abstract.

The samples enter on the north edge, 45 pins at a 0.576 um pitch spanning
25.3 um, centred. The three delay-line macros stand along the west edge in stage order
from north to south, pins facing east. Their heights (33.60, 28.00 and
16.80 um) with two 2.16 um gaps take 82.7 um of the 128.1 um core height. The
accumulator macro stands at the south end of the east edge, pins facing west.
The tap stream, configuration, clock and test pins are on the south edge, with
``clk`` at the centre. The 63 configuration and test pins lie within 36.3 um west of it,
and the 46 status and tap pins within 27.1 um east of it, toward the
accumulator.

Each macro has a 1.08 um halo and, on its pin side, a strip for about five
hold buffers (``BUFx2``) per input pin, which the placer may fill to half its
area:

====================== ============ ============ ===========
Macro                  Input pins   Strip (um)   Depth (um)
====================== ============ ============ ===========
fakeregfile_128x64     146          3.17         4.25
fakeregfile_64x64      144          3.75         4.83
fakeregfile_32x46      106          4.60         5.68
====================== ============ ============ ===========

The strip width is ``pins x 5 x 0.0729 / (height x 0.5)``, and the depth adds
the halo. Signals route on M2 to M6.

Top
---

The four partitions stand in one row along the north edge, in order from west
to east, over their sample ports. Partition origins sit on a grid common to
the routing tracks and the rows, 1.728 um across (the least common multiple of
the 0.036, 0.048, 0.054 and 0.064 um pitches) and 8.64 um up. A channel of
10 um is rounded up to that grid, so each channel between partitions is
10.44 um, inside the 12 um limit. The margins at the west and east edges carry
only the side ports' wires and are set at 8 um, which the grid rounds up to
8.64 um. With margins of 10.368 um the die was 136,655 um², over the goal of
136,000 um² (``top_signoff_3``).

A channel of about 6 um (22 rows) between the north edge and the partitions
holds the sample port buffers and the ``smpN_tready`` port registers. The
strip below the partitions sets the height. The strip is set at 135 um, which
the 8.64 um grid rounds up to 138.24 um. The flow derives the outline from the
partition abstract by these rules (partition abstract of
``partition_route_6``):

======================================================= ==========
Dimension                                               um
======================================================= ==========
partition, from its abstract                            117.431
partition pitch, 117.431 + 10 rounded up to 1.728       127.872
west and east margin, 8 rounded up to 1.728             8.64
channel between partitions                              10.441
width, 2 x 8.64 + 3 x 127.872 + 117.431                 518.327
strip, 135 rounded up to 8.64                           138.24
height, 138.24 + 117.431 + 6, rounded up to a row       261.9
die area (um²)                                          135,750
aspect ratio                                            1.98 : 1
======================================================= ==========

The previous outline had a strip of 103.68 um and measured 520.853 x
226.26 um (2.3 : 1). It is the outline of the routed runs up to
``top_route_1``.

The macros of the strip are placed by the data flow. The combiner sits at the
centre below partitions 1 and 2, where the four retimed tap streams meet, and
the window tracker below it in a channel 30 um wide between two columns of
history macros, centred on the die. Each column holds two macros with a 10 um
gap, is aligned with the top of the strip 10 um below the partitions, and
faces the channel. The noise floor stands 20 um east of the eastern column,
aligned with the top of the strip and facing west toward the tracker, and the
record formatting follows east of it. The report buffer stands on the east
edge, 20 um above the core's south edge, level with the report pins. The context table sits on the south edge 20 um west of the
western column, facing east, with the AHB-Lite slave around it. Every macro
faces the centre of the die.

The report stream and ``slot_strobe`` pins are on the east edge. AHB-Lite,
``fabric_clk`` and ``fabric_rst_n`` are on the south edge west of ``clk``, and
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[8]`` and the scan outputs
east of it. ``scan_in[7:0]`` sit on the south edge under partition 0's scan
inputs, since every core chain enters partition 0 first: from beside ``clk``
the path to partition 0 crossed about 360 um and missed func-mode setup by
77.2 ps at global route (``release_6``), while the port's budget and the
partition's clock pin leave it about 158 ps. The top routes signals up to M7,
over the partitions too, and M8 and M9 carry power only.

Power
=====

Grid
----

The partition grid has rails on M1 and M2 along the rows, straps on M5
(0.12 um wide, 2.7 um pitch) and on M6 (0.288 um wide, 4.32 um pitch). The M6
straps are the partition's supply pins. The register files' supply pins on M4
are reached from the M5 straps.

The top grid repeats the rails and the M5 and M6 straps in the strip. Over the
whole die it adds M7 straps 0.544 um wide, the widest that the layer allows,
at 5.4 um a rail, and an M8 and M9 mesh of straps 1.6 um wide and 0.8 um apart
at 7.2 um a rail. The M7 straps reach the partitions' M6 pins with a V6 array at
each crossing, so a partition's pin strap meets one every 5.4 um. The top's
straps stop 0.54 um from each partition, inside the 1.08 um row halo, so that
the outer rail of the last row below a partition has its vias to M5. Via
arrays above M6 are given explicit cut pitches (0.078 um on V6, 0.114 um on
V8), because the generator's default arrays break the V6 and V8 spacing rules.

The supply enters through bumps on 16 um pads, 43.2 um apart along a row and
50 um between rows, 60 a rail (see *Integration notes*, Power).
Each pad is centred on an M9 strap of its rail, and with the 7.2 um pitch the
straps of its rail on either side lie under the pad too, so each pad feeds
three straps over 16 um. Sign-off takes each pad as that footprint, points
1.6 um apart along the straps, written by ``scripts/gen_bump_sources.py``.

IR drop
-------

The static IR-drop limit of 2% per rail (12.6 mV at 0.63 V) is shared between
the levels, because their drops add. A partition may drop 0.5% (3.15 mV) from
its supply pins, and the top 1.5% (9.45 mV) from the bumps to the
partitions' pins, at the SS corner. The top's analysis must draw each
partition's workload current through its pins.

SRAMs count at fixed figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Figure
     - Total
   * - 1R1W register file, four in each partition
     - 0.8 mW each
     - 3.2 mW a partition, 12.8 mW for four
   * - 256-word single-port macro, seven in the top
     - 1.2 mW each
     - 8.4 mW

Sign-off adds these figures to what a macro's Liberty states, and the
platform's views charge 1.345 pJ on each clock edge, which would count several
milliwatts for each register file. The flow and sign-off therefore read
run-time copies of the macro Liberty files without their power groups and with
their timing untouched, written by a script in the flow.

At the workload's activity the top draws 117.3 mW with each partition at its
own run's 24.8 mW (run ``top_power_2``), 186 mA on each rail, or about 3.1 mA
a bump. On the first grid (M7 at 10.8 um, M8 and M9 at 21.6 um a rail, each
bump a single point) the top dropped 4.32% on VSS and 3.33% on VDD. Run
``top_grid_1`` took that drop apart on the routed database, with the layers
above M6 made ideal in turn and each cause removed alone. Of the drop at the
partitions' pins, about half built up on M9 between the bumps and its vias
to M8 (a fifth from taking each bump as a single point on the thin M9
straps), a quarter on M8, M7 and their vias, and a quarter in the V6 arrays,
10.8 um apart along the partitions' pin straps. The worst VSS point lay apart
from these, on the outer rail of the last row below each partition, which had
no via to M5 and dropped 27.2 mV. The current grid removes each cause:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Grid and feed
     - VDD
     - VSS
     - Run
   * - first grid, bumps as points
     - 3.33%
     - 4.32%
     - ``top_power_2``
   * - first grid, bumps as pad footprints
     - 2.61%
     - 3.37%
     - ``top_grid_1``, estimate
   * - current grid, bumps as pad footprints
     - 0.90%
     - 0.74%
     - ``top_grid_1``
   * - partition, from its own pins
     - 0.21%
     - 0.22%
     - ``partition_signoff_1``

The current grid's figures come from the routed database of ``top_route_1``
with its grid built again (outline 520.853 x 226.26 um, four bump rows), so
they are an estimate until the next routed top is signed off. On the placed
database of the current outline, with five bump rows, an own session with the
same instance power read 0.87% on VDD and 0.70% on VSS (run
``top_floorplan_1``). With the partition's own drop the two levels come to
1.12% on VDD and 0.96% on VSS, inside the 2% limit.

Scan
====

Scan is full. Each partition has eight chains on ``core_clk``. The top has
eight ``core_clk`` chains. Chain i enters at ``scan_in[i]``, passes chain i of
partitions 0 to 3 in turn, then its share of the top's core flops, and leaves
at ``scan_out[i]``. A ninth chain, from ``scan_in[8]`` to ``scan_out[8]``, holds
the ``fabric_clk`` flops. The reset synchronizer flops have asynchronous
clears and are not scan cells.

The RTL of the top connects the partitions' chains to each other, to
``scan_in[7:0]`` and to ``scan_out[7:0]``. The flow replaces each functional
flop by the scan flop of the same drive after the floorplan, and stitches the
top's own flops by location after global placement, north to south between the
last partition and the scan output. All scan outputs leave from the centre of
the south edge, so each chain then ends on the flop of its clock nearest its
scan output, which keeps the wire from the last flop to the pin within the
port budget in ``func`` mode. Stitching therefore rewires only the top's
flops and its scan outputs, and the partitions' pins are connected alike in
the synthesized and the final netlist. Each scan output is driven by a buffer
placed at its pin. The second stage of a synchronizer follows its first stage
in the chain, so that the first stage feeds only the next flop and no chain
ends on a first stage. A chain with an odd number of inverting flops ends on
an inverter, so that all chains pass their data upright. A shift simulation
through each chain checks them, and the run records give the chain lengths
and the simulations' results.

Once the clock tree is built, and before its hold repair, each of the top's
chains is ordered again by clock leaf. A QN-to-SI path has almost no delay of
its own, so two neighbours on leaves clocked more than about 10 ps apart at FF
need a hold buffer between them, and a chain ordered by location alone hops
between leaves at nearly every flop. The new order keeps each chain's flops,
length, first and last flop and synchronizer pairs. The flops of one leaf net
follow each other, nearest first. The chain runs north to south in bands of
20 um, by the centre of each leaf's flops in the chain, and within a band the
leaves follow their clock arrival at FF, in whichever direction starts
nearest the arrival that the chain has reached, so that each step between
leaves is a small change in arrival. The tree step writes the new chain list
in the stitch's form.

Verification
============

The self-checking testbench ``sme_tb`` plays vectors that the reference model
writes for each run and compares every record with the model's. The runs are
``workload``, ``core_reset``, ``fabric_reset``, ``stall``, ``framing``,
``context``, ``pucch16``, ``registers``, ``tracker``, ``block_queue``,
``reset_pulse`` and ``leakage``, chosen with ``+test=NAME``. The case
``leak_misuse`` is not one of them. It is the bad input of the leakage range
check (see `Leakage correction`_).
``reset_pulse`` asserts core resets in the middle of a segment, four in
functional mode (one that covers no clock edge, then one to three cycles) and
two in ``test_mode`` (one and two cycles), and checks that the segment after
each group is measured in full. The first functional pulse and both
``test_mode`` pulses come while ``rpt_tready`` is low and a whole segment's
records are held, and ``rpt_tready`` rises at the first edge after ``rst_n``
asserts, so those records must be lost. The run ends with a functional reset
between segments, after which the first sample of the next segment is offered
one cycle before the ports take samples again. That segment must be dropped by
every partition with a framing error. Each run prints ``BENCH PASS`` as its
last line. Together they took 61 s of simulation in function_checks_6
(commit e407fcc), more than the 40 s that the sign-off tool advises, which it
reports as a note.

Vectors
-------

All vector files are ``$readmemh`` text, one word a line. A sample set holds
16,384 words of 32 bits, in which line ``p·4096 + a·256 + k`` is subcarrier
``k`` of antenna ``a`` of partition ``p``. Each run has three op files
(stream, bus and control), played by three threads from time 0, and its
expected records. Times are core clock cycles, with cycle 0 the first rising
edge of ``clk`` at which ``rst_n`` is high. An op is one 128-bit word:
``[127:120]`` op, ``[119:96]`` a0, ``[95:64]`` a1, ``[63:32]`` a2 and
``[31:0]`` a3.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - Op
     - Name
     - Thread
     - Action
   * - 0x01
     - WAIT_UNTIL
     - any
     - Wait until the cycle count reaches a1.
   * - 0x02
     - WAIT_RECORDS
     - any
     - Wait until a1 records have been received in all.
   * - 0x03
     - END
     - any
     - The thread is finished.
   * - 0x10
     - SEGMENT
     - stream
     - Play sample set a1 with tag a2[3:0] on all four ports, 4,096 cycles
       from the cycle after the op, with fault word a3.
   * - 0x11
     - FALSE_STARTS
     - stream
     - Offer a1 single samples on each port whose bit in a3[3:0] is 0, each
       subcarrier 0 of antenna 0 with tag a2[3:0] and followed by one idle
       cycle, so that each starts a segment that the idle aborts. The other
       ports stay idle.
   * - 0x20
     - WRITE
     - bus
     - Write a2 to address a1. a0[1:0] is the expected response (0 OKAY,
       1 ERROR, 2 either) and a0[4:2] the ``hsize`` (0 means 2).
   * - 0x21
     - READ
     - bus
     - Read address a1 and, on OKAY, check it against a2 under mask a3.
   * - 0x22
     - READ_RETRY
     - bus
     - As READ, repeated while the response is ERROR, up to 64 times.
   * - 0x30
     - CORE_RESET
     - control
     - Hold ``rst_n`` low for a1 cycles, asserted between clock edges. With
       a1 = 0 the pulse covers no clock edge. The ports take samples again
       a2 cycles after the cycle in which ``rst_n`` asserts, as the model
       computes it.
   * - 0x31
     - FABRIC_RESET
     - control
     - Hold ``fabric_rst_n`` low for a1 fabric cycles.
   * - 0x32
     - TREADY
     - control
     - ``rpt_tready`` low (a1 = 0), high (1) or random (2, seed a2, a3 percent
       high).
   * - 0x33
     - SLOT
     - control
     - Pulse ``slot_strobe`` for one cycle.
   * - 0x34
     - TEST_MODE
     - control
     - Drive ``test_mode`` to 1 if a1 is not 0, else to 0.

The fault word of a segment gives the partition in [1:0], the kind in [4:2],
the antenna in [8:5] and the subcarrier in [16:9]. Kind 1 skips that sample
(the rest of the partition's stream moves one cycle earlier), 2 puts antenna
bits [5:4] of partition ``(p + 1) mod 4``, 3 puts tag ``(tag + 1) mod 16``,
4 adds ``smpN_tlast`` and 5 holds ``smpN_tvalid`` low for that cycle.

Checks and figures
------------------

Besides the records and ``rpt_tlast``, the testbench checks that no sample is
accepted and ``rpt_tvalid`` is low in every cycle in which ``rst_n`` is low,
that ``smpN_tready`` falls in the cycle in which ``rst_n`` asserts and stays
low until the partitions take samples again, so that no sample is accepted
and then dropped, that ``rpt_tvalid`` stays low until then as well, that
``hreadyout`` is low while ``fabric_rst_n`` is low, that a record does not
change while it waits for ``rpt_tready``, that every ERROR response takes two
cycles, and that no access hangs for 2,000 fabric cycles. After the last op it
waits up to 20,000 cycles for the expected records and 2,000 more in which no
record may arrive.

The workload run prints ``FIGURE segment_cycles`` and ``FIGURE
report_latency_cycles`` (see `Throughput and latency`_), and fails when they
exceed 4,096 and 700.

Mutants
-------

The sign-off tool draws mutants from the RTL as Yosys reads it, separately for
``sme`` and for ``sme_partition``, and counts a mutant as caught when one of
the runs fails or hangs. A mutant that survives a draw is answered by a case
in the runs above, by a proof, or it is listed below with the reason why no
port of ``sme`` can show it. The tool's own proof does not finish on a design
of this size.

The last draws at both levels are the runs sme.mutants_h and
sme_partition.mutants_h (``--only bench,mutants``, two threads, RTL and bench
of commit 2260f60). They drew the same mutants as the runs before them:

========================== ============== ==============
Run                        all            control
========================== ============== ==============
sme.mutants_h              28 of 30       18 of 20
sme_partition.mutants_h    29 of 30       17 of 20
========================== ============== ==============

A proof of a survivor is a miter of the module against a copy with the one
change, written by ``formal/mutants/mutants.py`` under ``build/`` and proved
by ``make mutant-proofs`` with SymbiYosys (k-induction with Yices). The miter
starts both copies from one state (from zeros where the module has many
registers, as the tool's own proofs do) and applies the power-on reset. A
macro is cut out: both copies read the same word, and the miter asserts that
they send the macro the same requests. Where the mutant changes only when the
macro is read, the miter instead holds one model of the macro's contents,
written by the original's requests, and each copy reads it at its own times.
It then asserts the module's outputs and the macro writes alone. The free
read word of a cut macro is declared in plain Verilog, because the
SystemVerilog reader drives it with x, which the zero start then ties to 0.
Each assumption about the module's
inputs is also checked by a checker bound to every instance of the module in
all runs of the bench (``make mutant-environment``). The same target runs each
checker miswired, with an input withheld or taken from the wrong signal, and
the run must stop on the message of the rule that the miswiring breaks. The
noise floor's read checker has one such run for each of its four rules. Each miter is
also run on a mutant that changes the ports, and must fail there. Where an
invariant needs a modulo by a table value, the proof is split into one run per
value of that table, read from the table's source so that the runs cover all
of it, and the modulo becomes a constant in each.

Two facts of the accumulator recur in the reasons. The block of a false
start, or the first block of a segment aborted before that block enters the
block queue, can be taken as the first antenna of a segment, which writes
without reading. The next segment's first antenna writes all 256 locations
before anything reads them, so nothing that such a block writes is ever read.
It is also the only block after which a write stays open while no block
follows. After antenna 15 the read-out start closes the write, and an abort
closes it or marks the rest of the segment in the queue. An energy marked
valid without a first flag between blocks is therefore written, if at all,
only where it is never read.

.. list-table::
   :header-rows: 1
   :widths: 24 9 49 18

   * - Mutant
     - Level
     - Why no port shows it
     - Status
   * - ``sme_noise_floor.sv:108``, ``read_pending`` inverted (survivor 9)
     - ``sme``
     - The tool inverts the register's output for every reader, its own hold
       included, so the macro is read in every free cycle but the one after a
       request and after a blocked one. ``read_addr_q`` still changes only on
       a request, so the floor registers reload the requested word until the
       next request. The tracker keeps that word unwritten from its request to
       the region's estimate and update. Regions close at least 16 cycles
       apart, no request comes within 12 cycles after a close, a region that
       uses the floor (``close_update`` set or no free tap) is requested after
       the previous close and before its own, and a request within 16 cycles
       after an updating close is for another region.
     - Proved by ``noise_floor_read_inverted`` at the module's ports and macro
       writes, with the macro's contents modelled. The four rules above are
       assumed and checked on every bench run. The miter fails on a mutant
       that reads the neighbouring word (``noise_floor_read_neighbour``).
   * - ``sme_noise_floor.sv:128``, ``read_addr_q`` loaded in every cycle
       (survivor 91)
     - ``sme``
     - The tracker holds ``floor_addr`` at ``{tag, p}`` in the two cycles
       after the request, and the read waits for at most one write, because
       regions close at least 16 cycles apart and the clearing sweep runs only
       while the tracker refuses segments. The register therefore holds the
       requested address when the read is issued, and in other cycles its value
       reaches only the idle macro.
     - Proved by ``noise_floor_address``, which assumes requests only after
       the clearing sweep, the request address held in the cycle after a
       request, and requests and region closes each at least two cycles
       apart. The miter fails on the clearing sweep's address with bit 0
       inverted (``noise_floor_sweep_bit``).
   * - ``sme_zc_phase.sv:134``, the wrap at m = N_zc never taken
       (survivor 100)
     - ``sme``
     - The tool names the condition in the logic of ``delta_minus_state``,
       but the netlist shares it with the other three state registers, so the
       mutant takes the incremental step at the wrap in all four, and
       ``remaining_state`` counts on from 0 through 255. The phase q m (m + 1) mod 2 N_zc
       is periodic in m with period N_zc, because N_zc is odd. At the wrap
       the incremental step therefore gives phase 0, delta equal to the step
       and ``delta_minus_state`` equal to the step less 2 N_zc, which are the
       values that the wrap loads, and nothing reads the count itself.
     - Proved by ``zc_wrap_skipped``, one run for each of the 14 primes of
       the correlator's table. Its invariants are that delta is k times the
       step and the phase is q r (r + 1), with r = ``remaining_state``, both
       modulo 2 N_zc. The miter fails on a mutant that loads
       ``delta_minus_state`` with the step itself (``zc_start_delta_minus``)
       for every prime.
   * - ``sme_pipe_delay.sv:18``, the reset of one stage of the first-flag
       delay line lost (survivors 20 and 107)
     - ``sme``, ``sme_partition``
     - In the netlist that the tool mutates, each stage of the correlator's
       ``u_first_delay`` has its own reset enable. The top's draw removes the
       one of stage 5 in ``u_part0``, and the partition's draw that of stage 7
       in every partition, so a first flag in that stage holds through a core
       reset. A few cycles after the release (five from stage 5) it leaves the
       line as a stale block. The correlator emits 256 points for it and pushes
       its descriptor with the sequence number, antenna and tag that the
       sideband delay line holds then. Every other register of the partition
       has been cleared, so the stale block is the first that the block queue
       and the accumulator see after the reset. With an antenna other than 0
       it is not accepted, since no segment is active. With antenna 0 it opens
       a segment, which writes without reading, as above, and the next antenna
       0 push takes its queue entry over. No later block can continue that
       segment, because every segment that the input framing opens after the
       reset begins with its own antenna 0 block, and it cannot count as an
       overtake, which needs a segment active at antenna 15. An antenna 15
       entry is never taken over, but it leaves the queue about 280 cycles
       after its push, while the false starts that follow take each other's
       entries over, so at most three entries are in use. Each partition is
       argued on its own, so a stale block in all four at once changes no port
       either.
     - Open. The core_reset case puts flags in stages 1, 3, 5, 7 and 9 at the
       reset and does not catch either draw, and neither do resets timed to
       hold a flag in stage 5 or 7 whose stale block takes antenna 0, 7 or 15,
       each followed by a whole segment, tried in scratch runs.
   * - ``sme_correlator.sv:315``, PUCCH buffer written in every cycle
       (survivor 5)
     - ``sme_partition``
     - The write pointer then also moves on the subcarriers from 12 N_prb on,
       and write index w overwrites entry w mod 64. Product r = 12p + n is
       written r cycles and read 16p + n + 1 cycles after the block's first
       flag, and the next write to its entry, at index r + 64, comes after that
       read for every p up to 15. Both pointers restart with each block, and
       SRS blocks do not read the buffer. A block with a missing sample is
       aborted by the input framing, and its products reach only the
       accumulator's handling of aborted segments, as above.
     - Open. Argued, not proved. PUCCH segments of 8 and 16 PRBs with an idle
       cycle, a skipped sample or an early ``smp_tlast``, each followed at once
       by the next segment, tried in scratch runs, do not catch it.
   * - ``sme_sdf_stage_mem.sv:183``, ``out_valid`` of the first butterfly of
       pair 0 stuck at 1 (survivor 103)
     - ``sme_partition``
     - The later delay-line rings then run without stopping and pass words
       marked valid between blocks. The first flags and every word inside a
       block are unchanged, because a ring delays by exactly its depth whether
       it runs on or stops after its flush. Inside a segment the blocks follow
       each other without a gap, so the extra valid energies arrive only
       between segments or after a false start, without a first flag, and are
       not written where they can be read, as above.
     - Open. Argued, not proved. A segment cut at subcarrier 3 of antenna 0,
       before its first block is pushed, and false starts right before a
       segment, tried in scratch runs, do not catch it.
   * - ``sme_accumulator.sv:236``, the first antenna also reads (survivor 106)
     - ``sme_partition``
     - The extra reads use the first antenna's write location, or the read-out
       location while the read-out runs. Their data reach no sum, because the
       first antenna adds its energy to zero. They change only the word that
       ``tap_tdata`` shows while ``tap_tvalid`` is low. The combiner adds the
       four tap words in every cycle, but the tracker reads the sum only at
       taps 0 to 255 of a segment that all four partitions mark valid. Its
       look-ahead (``prb_after``) and look-back (``prb_before``) stay inside the
       PRB wherever the leakage correction uses them, since a peak on one of a
       PRB's first four taps takes its earlier energies from the PRB's last two
       taps.
     - Open. Not equivalent at the accumulator's ports, and so not at the
       partition's. ``accumulator_first_antenna_reads`` fails at step 6, where
       the first block after reset reads the macro's power-up word and
       ``tap_tdata`` shows it with ``tap_tvalid`` low. By the reason given, no
       case at the ports of ``sme`` can see it, and a proof of that needs the
       top's tracker as well.
   * - ``sme_twiddle.sv:97``, ``valid_q`` of the pair 1 twiddle unit not
       reset
     - ``sme_partition``
     - Only a reset of one or two cycles leaves a valid bit in it. ``first_q``
       is cleared, so at most two valid words without a first flag leave the
       IDFT after such a reset, when no block write is open.
     - Not drawn by sme_partition.mutants_h.

Implementation targets
======================

====================================== ============================================
Target                                 Value
====================================== ============================================
setup uncertainty                      27 ps
hold uncertainty                       5 ps, 10 ps after the B0 ECO
maximum transition, data nets          150 ps, 100 ps after the B0 ECO
maximum transition, clock nets         80 ps
insertion delay                        350 ps in a partition, 595 ps from ``sme``
SLVT cells                             at most 25% of each level's cells
partition utilization                  53%, outline about square
top channels                           at most 12 um
static IR drop                         2% per rail, shared as above
hold buffers after the ECO             at most 10% of cell area
====================================== ============================================

These hold at SS, 0.63 V, 100 C, and hold is also checked at FF. Where the
sign-off tool does not measure a target, the project's scripts do.

B0 ECO
======

The B-stepping limits (hold uncertainty 10 ps, data transition 100 ps) arrive
after netlist freeze. A0 ships from the base database, which make rebuilds,
and B0 from an ECO on it. The ECO is a script on each level's routed A0
database. It adds or resizes at most 3% of that level's instances, leaves the clock tree as it is, moves
existing cells only to legalize them and keeps the netlist equivalent to the
frozen one. Hold buffers must stay under 10% of cell area after it. The cap
follows the A0 database: 1,271 of the partition's 42,378 instances
(partition_route_6).

A0 prepares for it in three ways. Data transitions are repaired to a margin
below 150 ps. Free sites are left near the macro input pins (the hold strips
of the floorplan) and in each row (placement density 0.62 against 53%
utilization). Each A0 sign-off also records the B0 work list of each level,
the endpoints with hold slack under 5 ps at FF and the data nets over 100 ps,
against 3% of its instances.

Both levels repair hold at SS and FF after the tree, to a margin of 10 ps,
and again after global routing, to 16 ps. Routing took up to 12.2 ps from a
few paths: gated PUCCH-buffer scan paths of the partition that had 10 ps at
global routing signed off at -2.2 ps at FF (partition_signoff_1). A margin of
20 ps at the tree took 6,367 hold buffers in place of 2,313
(partition_cts_2). On the global routing of that run, 200 endpoints had less
than 12 ps, 1,201 less than 16 ps and 3,557 less than 20 ps, so 16 ps after
global routing covers most of the routing loss for about a thousand buffers.
Flat timing reads hold inside a partition 4 to 6 ps worse than the partition
alone, so the last endpoints under 6 ps are repaired on the routed database
with the extracted parasitics, a stage that leaves the routing as it is when
there are none. The top repaired to 5 ps until then and left 804 endpoints
under 5 ps at FF (top_timing_3), and takes the same margins.

The same stage repairs, on the extracted wires, what routing broke and the
router does not report. Each macro pin that the routing of its net does not
reach gets a buffer beside it. The router had ended eight write-data nets of
one history memory short of its pins with no violation reported, and routed
again it missed seven of them (top_route_8 trial). Data nets over the slew
limit less 5% are repaired, since 22 pins of one net with 36 loads came out
at up to 159.2 ps (top_signoff_4), and setup is repaired ahead of hold.

The top's data nets are repaired with a slew margin of 35%, to 97.5 ps
against the A0 limit of 150 ps, so that a net meets the B0 limit of 100 ps
from the start. Without the margin, 375 data nets of the top were over
100 ps at SS (top_timing_3). The partition keeps the A0 limit: there the
margin buffered 94 nets at placement and took the setup slack from +49.5 ps
to +4.0 ps (partition_place_6), while its whole B0 work list was 378 entries
against 1,192 without it (partition_checks_1).

The B0 run has a separate sign-off configuration with the same limits, a
``[frozen]`` table and each clock named with the tighter hold uncertainty.
The ECO repairs data transitions with a 10% slew margin (90 ps) and hold with
a 3 ps margin, both on the Steiner estimate of the nets it changes, then
setup, and reroutes only the nets whose pins changed. On the partition a 5%
margin added or resized 365 cells and its B0 sign-off failed only on 12 pins
at up to 104.7 ps after routing (partition_b0_1). A 10% margin took 709 cells
and still left 17 pins at up to 101.9 ps (partition_b0_2), because a few
routed wires exceed their estimate by more than a margin can cover.

The partition's ECO therefore goes on with up to three rounds on the extracted
routing of that first round. There only the nets that a round changes carry an
estimate, so a 5% margin (95 ps) is enough, and it selects just the nets whose
routed slew is near the limit. Hold is mended to 1 ps. On the database of
partition_b0_2 one round buffered 4 nets with 6 cells, rerouted 10 nets and
left no pin over 100 ps (worst 94.5 ps at SS), with 715 of the 1,271 cells
used, setup slack of +54.7 ps and hold slack of +2.5 ps at FF
(partition_b0_3). The partition's B0 sign-off passes every check except the
record, which waits for a run with ``--record``.

The top's B0 runs the same first round and up to three rounds on the extracted
routing. On this machine the router does not close an incremental route on
the routed top (*Cavaillon-SME integration notes*, Routed repair of the top),
so each of the top's routes takes out the wires of every data net and routes
them again from their guides, while the clock nets keep theirs. That moves the
slack of unchanged endpoints: in top_b0_6, repaired to 3 ps, the rounds moved
hold at FF by up to 4.4 ps and setup at SS by 3.6 to 12.2 ps between placement
and routing, and the last round left one macro address pin at -0.4 ps of
hold. The top's rounds therefore mend hold to 6 ps and setup to 8 ps, and a
last step puts a hold buffer in front of each endpoint that the repair left
under 6 ps. In release_3 the top's B0 took its first round and three rounds on
the extracted routing to 1,000 cells added and 61 resized of the 1,239 allowed,
with setup +8.9 ps, hold +5.7 ps and the worst data slew at 96.2 ps, and its
B0 sign-off passed. Its second round had ended with 16 pins up to 4.3 ps over
the transition limit, which the third and last round mended: the full reroute
also moves data slew, by up to 9.4 ps against the rounds' 5% margin.
