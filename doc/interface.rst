=======================
Cavaillon-SME interface
=======================

This document specifies what is seen at the ports and registers of ``sme`` and
``sme_partition``. The function behind them is given in *Cavaillon-SME
specification*. All buses are little-endian and multi-bit fields are
unsigned unless stated.

Ports of sme
============

Timing budgets are external delays in ``func`` mode, counted from the mean
clock arrival at the block's registers. An input budget is the latest arrival
after the clock edge (the earliest is 0), and an output budget is the time the
outside needs before the next edge (the hold requirement is 0). Inputs are
driven by a ``BUFx2`` and outputs see 10 fF. In ``shift`` mode all ports
have 4.0 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 11 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``smpN_tdata``
     - in
     - 32
     - ``core_clk``
     - 400 ps
     - Subcarrier of partition N (N = 0 to 3), I in [15:0] and Q in [31:16],
       two's complement.
   * - ``smpN_tvalid``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - A subcarrier is offered.
   * - ``smpN_tuser``
     - in
     - 10
     - ``core_clk``
     - 400 ps
     - Antenna in [5:0], segment tag in [9:6].
   * - ``smpN_tlast``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - Last subcarrier (255) of an antenna.
   * - ``smpN_tready``
     - out
     - 1
     - ``core_clk``
     - 400 ps
     - High while partition N is out of reset and takes samples. Launched
       from a port register beside the port, which ``rst_n`` clears
       asynchronously and which ``test_mode`` bypasses (see `Resets at the
       ports`_).
   * - ``slot_strobe``
     - in
     - 1
     - ``core_clk``
     - 480 ps
     - One-cycle pulse at the start of a slot.
   * - ``rpt_tdata``
     - out
     - 64
     - ``core_clk``
     - 445 ps
     - Record (see `Record`_).
   * - ``rpt_tvalid``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     - A record is offered.
   * - ``rpt_tlast``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     - Last record of a segment, equal to record bit 0.
   * - ``rpt_tready``
     - in
     - 1
     - ``core_clk``
     - 445 ps
     - The sink takes the record.
   * - ``hsel``
     - in
     - 1
     - ``fabric_clk``
     - 1.0 ns
     - AHB-Lite slave select.
   * - ``haddr``
     - in
     - 16
     - ``fabric_clk``
     - 1.0 ns
     - Byte address (see `Register map`_).
   * - ``htrans``
     - in
     - 2
     - ``fabric_clk``
     - 1.0 ns
     - A transfer starts when bit 1 is set (NONSEQ or SEQ).
   * - ``hwrite``
     - in
     - 1
     - ``fabric_clk``
     - 1.0 ns
     - Write when high.
   * - ``hsize``
     - in
     - 3
     - ``fabric_clk``
     - 1.0 ns
     - Must be 2 (word).
   * - ``hburst``
     - in
     - 3
     - ``fabric_clk``
     - 1.0 ns
     - Ignored. Each beat is a separate access.
   * - ``hprot``
     - in
     - 4
     - ``fabric_clk``
     - 1.0 ns
     - Ignored.
   * - ``hwdata``
     - in
     - 32
     - ``fabric_clk``
     - 1.0 ns
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - ``fabric_clk``
     - 1.0 ns
     - The previous transfer on the bus has completed.
   * - ``hrdata``
     - out
     - 32
     - ``fabric_clk``
     - 1.0 ns
     - Read data, valid in the last cycle of an OKAY read.
   * - ``hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - 1.0 ns
     - Low while the slave extends a data phase.
   * - ``hresp``
     - out
     - 1
     - ``fabric_clk``
     - 1.0 ns
     - ERROR when high.
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.125 GHz.
   * - ``rst_n``
     - in
     - 1
     - none
     - 888.89 ps
     - Core reset, active low, asserted asynchronously. The budget bounds the
       path to the synchronizer.
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 400 MHz.
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - 888.89 ps
     - Fabric reset, active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan enable, 1 in ``shift``, 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode, 1 in ``shift``, 0 in ``func``.
   * - ``scan_in``
     - in
     - 9
     - see meaning
     - 400 ps
     - Scan inputs, bits [7:0] on ``core_clk``, bit 8 on ``fabric_clk``.
   * - ``scan_out``
     - out
     - 9
     - see meaning
     - 400 ps
     - Scan outputs, bits [7:0] on ``core_clk``, bit 8 on ``fabric_clk``.

The sample buses are on the north edge in partition order from west to east,
the report stream and ``slot_strobe`` on the east edge, and AHB-Lite, clocks,
resets and test ports on the south edge with ``clk`` at the centre.

Ports of sme_partition
======================

Budgets are those of the partition's constraints, counted from the mean
clock arrival at the partition's registers. Each output leaves a flip-flop,
and each input reaches a flip-flop through at most one gate.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk``, pin at the centre of the south edge.
   * - ``rst_n``
     - in
     - 1
     - 400 ps
     - Synchronous reset, active low, already synchronized in the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - 400 ps
     - Eight scan chains.
   * - ``smp_tdata``
     - in
     - 32
     - 450 ps
     - As ``smpN_tdata``. The top's 400 ps plus 50 ps for the port buffer and
       the north channel.
   * - ``smp_tvalid``
     - in
     - 1
     - 450 ps
     - ``smpN_tvalid`` gated in the top by ``smpN_tready``, so the partition
       takes only the samples that are transferred at the top's port.
   * - ``smp_tlast``
     - in
     - 1
     - 450 ps
     - As at the top.
   * - ``smp_tuser``
     - in
     - 10
     - 450 ps
     - As at the top.
   * - ``smp_tready``
     - out
     - 1
     - 460 ps
     - Registered, 0 in reset and 1 otherwise. Taken by the top's
       ``smpN_tready`` port register.
   * - ``tap_tdata``
     - out
     - 32
     - 500 ps
     - Accumulated tap energy, natural tap order.
   * - ``tap_tvalid``
     - out
     - 1
     - 500 ps
     - A tap is offered. The top takes each tap, and there is no ready.
   * - ``tap_tlast``
     - out
     - 1
     - 500 ps
     - Tap 255.
   * - ``tap_tuser``
     - out
     - 4
     - 500 ps
     - Segment tag.
   * - ``cfg_wen``
     - in
     - 1
     - 400 ps
     - Configuration write strobe, one cycle.
   * - ``cfg_addr``
     - in
     - 8
     - 400 ps
     - 0x00 to 0x0F write descriptor A of that tag, 0x10 clears the status,
       others are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     - 400 ps
     - Configuration data.
   * - ``slot_start``
     - in
     - 1
     - 400 ps
     - One-cycle pulse, clears the status.
   * - ``part_id``
     - in
     - 2
     - 400 ps
     - Partition number, tied off in the top.
   * - ``status``
     - out
     - 8
     - 400 ps
     - Sticky flags (see `Partition status`_).

Samples enter on the north edge. The tap stream, configuration, status, clock
and test pins are on the south edge.

Sample streams
==============

Each sample port is an AXI4-Stream slave. Partition N carries antennas 16N to
16N + 15. A segment occupies 4,096 consecutive cycles on each port: 16
antennas in order, 256 subcarriers each, with ``smpN_tvalid`` high throughout,
the same tag on each sample and ``smpN_tlast`` on subcarrier 255. Segments may
follow each other with no idle cycle. All four ports carry a segment in the
same cycles.

The source does not stall. A sample offered while ``smpN_tready`` is low is
lost, and so is the segment it belongs to. The partition resumes at the next
segment start, which is the first subcarrier of its first antenna (antenna bits
[3:0] zero) after an idle cycle or after a sample with ``smpN_tlast``. A segment
with a framing error or a wrong antenna group is dropped whole and flagged in
``STATUS``. The framing rules are given in *Cavaillon-SME specification*,
Framing and drop rules. A segment that reaches the top from fewer than four
partitions, or with differing tags, is dropped whole and counted in
``SEG_DROPS``.

Report stream
=============

The report port is an AXI4-Stream master. A record is transferred in a cycle
with ``rpt_tvalid`` and ``rpt_tready`` both high. ``rpt_tvalid`` stays high and
``rpt_tdata`` stays unchanged until the transfer. ``rpt_tlast`` marks the last
record of a segment and always closes a whole segment. A segment with no
record sends nothing.

With ``rpt_tready`` held high, the last record of a segment leaves at most 700
cycles after the segment's last subcarrier is taken, for every SRS list and for
PUCCH lists of at most 16 users a PRB. Records leave one a cycle, so a PUCCH
list with more users in its last PRBs can end later. While ``rpt_tready`` is low,
records wait in a 256-entry buffer behind the output register, so 257 records
can wait in all. A segment is
admitted only if all its user entries fit. Otherwise all its records are
discarded and ``RPT_DROPS`` counts one. The admission rule is given in
*Cavaillon-SME specification*, Report buffer.

Slot strobe
===========

A pulse on ``slot_strobe`` adds one to ``SLOT_COUNT``, copies ``STATUS`` to
``SLOT_STATUS`` and clears the sticky status of the four partitions. Copy and
clear divide the events at one cycle, so each event either shows in
``SLOT_STATUS`` after the strobe that ends its slot or stays in ``STATUS``. An
error that a sample carries belongs to the slot that a strobe in the cycle in
which the sample is offered, or later, ends.

AHB-Lite slave
==============

Transfers
---------

A transfer starts in a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high
while ``hreadyout`` is high. A master may pipeline its accesses as AHB-Lite
allows: the next address phase is offered during the data phase of the
current access and taken in the cycle in which that access completes. IDLE and BUSY transfers complete with OKAY and no
wait state. Accesses are 32-bit words. An access ends with a two-cycle
ERROR (``hreadyout`` low with ``hresp`` high, then both high) and changes
nothing when:

* ``hsize`` is not 2 or ``haddr[1:0]`` is not 0,
* the address is not in the register map,
* it writes a read-only register (``ID``, ``STATUS``, ``SLOT_STATUS`` or
  ``SLOT_COUNT``),
* it addresses a core-domain register or table while the core domain is in
  reset (see `Resets at the ports`_).

These errors are decided on the fabric side, and the access does not cross
into the core.

A read of ``ID`` completes with no wait state. An access to any other register
or table crosses into ``core_clk``, and ``hreadyout`` stays low until the core
has applied it. Writes are not posted. The number of wait states depends on the
phase of the two clocks and, for the context table, on the tracker's reads. In
the RTL unit test of the top's register side, the data phase of a register
access lasted 6 ``fabric_clk`` cycles and that of a context-table read 7 while
the tracker was not reading.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x534D_4501. Served on the fabric side.
   * - 0x0100 + 4t, t = 0 to 15
     - ``SEG_A[t]``
     - RW
     - Descriptor A of tag t (see `Descriptor A`_). A write is also sent to
       the four partitions.
   * - 0x0140 + 4t, t = 0 to 15
     - ``SEG_B[t]``
     - RW
     - Descriptor B of tag t (see `Descriptor B`_).
   * - 0x0180
     - ``STATUS``
     - RO
     - Status bytes of partitions 3 to 0 in [31:24] to [7:0] (see
       `Partition status`_).
   * - 0x0184
     - ``SLOT_STATUS``
     - RO
     - ``STATUS`` as it was at the last slot strobe.
   * - 0x0188
     - ``SEG_DROPS``
     - RO, write clears
     - Segments dropped in the combiner or the tracker. Saturates at
       0xFFFF_FFFF. A write of any value clears it.
   * - 0x018C
     - ``RPT_DROPS``
     - RO, write clears
     - Segments refused by report admission. Saturates at 0xFFFF_FFFF. A
       write of any value clears it.
   * - 0x0190
     - ``SLOT_COUNT``
     - RO
     - Slot strobes since the core reset, wrapping at 2^32.
   * - 0x0194
     - ``CONTROL``
     - WO
     - Bit 0 = 1 clears the sticky status of the four partitions. Other bits
       are ignored. Reads return 0.
   * - 0x1000 + 4i, i = 0 to 255
     - ``CONTEXT[i]``
     - RW
     - User context i (see `User context`_).

All registers except ``ID`` are in the core domain and reads 0 after a core
reset, apart from the context table, which keeps its contents.

Partition status
----------------

One byte per partition, cleared by a slot strobe, by ``CONTROL`` bit 0 and by a
core reset. An event in the cycle of a clear is kept.

========== ==================================================================
Bits       Field
========== ==================================================================
[0]        framing error
[1]        antenna-group error (antenna bits [5:4] differ from the partition)
[2]        overflow (a segment start overtook the previous segment)
[3]        segment dropped
[7:4]      tag of the last dropped segment
========== ==================================================================

``STATUS`` follows the partitions one cycle late.

Descriptor A
------------

One word per segment tag, read by each partition at the first sample of a
segment and by the window tracker when port 0 takes the segment's last
subcarrier. The top keeps the whole word as written and returns it on a read.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - format
     - 0 SRS, 1 PUCCH format 0/1.
   * - [1]
     - reserved
     - Ignored.
   * - [3:2]
     - comb
     - SRS comb code: 0 for K = 1, 1 for K = 2, 2 for K = 4, and 3 is taken
       as 2.
   * - [11:4]
     - start
     - SRS first subcarrier, 0 to 255.
   * - [16:12]
     - length
     - SRS: L_rb, the sequence being 12 L_rb long. Values below 3 are taken
       as 3 and above 16 as 16. PUCCH: N_prb, with 0 taken as 1 and values
       above 16 as 16.
   * - [24:17]
     - q
     - SRS Zadoff-Chu root, 1 to N_zc − 1. PUCCH uses [21:17] as the group u,
       0 to 29, and groups 30 and 31 are taken as 0 and 1.
   * - [25]
     - leak
     - PUCCH: 1 enables the leakage correction of the noise estimate (see
       *Cavaillon-SME specification*, Leakage correction). Ignored for SRS and
       by the partitions.
   * - [31:26]
     - reserved
     - Ignored.

Descriptor B
------------

One word per segment tag, read by the window tracker when port 0 takes the
segment's last subcarrier. The top keeps the whole word as written and returns it on a read, and the
count is clamped where the tracker uses it.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - base
     - Context index of the first user.
   * - [15:8]
     - count
     - Number of context entries, clamped to 48 for SRS and 192 for PUCCH.
       The entries are base to base + count − 1, modulo 256.
   * - [27:16]
     - cs_step
     - Taps per cyclic shift, Q4.8.
   * - [31:28]
     - ext_thr
     - Extension threshold in units of 64 of the Q8.8 profile (0.25 of a
       factor of two).

User context
------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - enable
     - A disabled entry gives no record.
   * - [4:1]
     - cs
     - Cyclic shift index, 0 to 15, in tap order (see *Cavaillon-SME
       specification*, Users).
   * - [8:5]
     - prb
     - PUCCH PRB. An entry whose PRB is not below N_prb gives no record.
   * - [10:9]
     - pre
     - Taps of the window before the nominal start.
   * - [14:11]
     - len_m1
     - Base window length minus one.
   * - [18:15]
     - ext_max
     - Most taps of extension, SRS only (PUCCH takes 0).
   * - [31:19]
     - reserved
     - Stored and read back, otherwise ignored.

Within each region (the SRS period, or one PUCCH PRB) software lists the
enabled users in order of nominal start. A PUCCH list gives its enabled
entries in increasing PRB order.

Record
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [63:56]
     - user
     - Context index of the user.
   * - [55:52]
     - tag
     - Segment tag.
   * - [51:44]
     - toff
     - Timing offset in taps, signed: strongest tap minus nominal start,
       modulo 256.
   * - [43:30]
     - sinr
     - signal_log − noise_log, signed, clamped to −8192 to 8191, 1/256 of a
       factor of two.
   * - [29:16]
     - signal_log
     - L(signal energy), 8 fraction bits.
   * - [15:2]
     - noise_log
     - L(mean noise energy of a tap), 8 fraction bits.
   * - [1]
     - format
     - 0 SRS, 1 PUCCH.
   * - [0]
     - last
     - Last record of the segment, equal to ``rpt_tlast``.

A user whose window is empty gets a record with signal_log 0 and toff 0.

Shared resources and ordering
=============================

Where two requests can meet on one register, address or macro, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Context table, AHB-Lite against the tracker
     - The tracker's reads come first. An AHB-Lite access waits for a cycle
       with no tracker read and is then applied whole. The tracker takes a
       segment's descriptors when port 0 takes the segment's last
       subcarrier, and reads its contexts in list order from then on. A list
       with more than 144 users that can get a window has entries read again
       during the tap read-out. A context written while its segment is
       processed may be used by that segment or not, and an access waits at
       most until the tracker's reads of the list end. Software therefore
       writes the contexts of a segment between segments. A read returns the
       word last written.
   * - History macros
     - Used by the tracker only, with no access from the bus.
   * - Report buffer
     - Written by the tracker and read toward the report port. A write takes
       the port in its cycle and a read waits for a free cycle. Records leave
       in the order produced.
   * - Descriptors A and B during a segment
     - Descriptor A is read by each partition at the segment's first sample,
       and both descriptors by the tracker when port 0 takes the segment's
       last subcarrier, about 4,096 cycles later. A write between those two points gives
       the segment a mix of old and new settings. Software writes a tag's
       descriptors only while no segment of that tag is in flight.
   * - ``SEG_DROPS`` and ``RPT_DROPS`` against a drop
     - A drop in the cycle in which a clearing write is applied is counted
       after the clear, and the counter reads 1.
   * - Partition status against a clear
     - An event in the cycle of a clear is kept.
   * - ``STATUS``, ``SLOT_STATUS``, ``SLOT_COUNT`` against a slot strobe
     - The order is free. A read near a strobe returns the value before or
       after it.
   * - Bus accesses
     - The slave takes one access at a time and holds ``hreadyout`` low until
       it completes.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.
``smpN_tready``, ``rpt_tvalid`` and ``hreadyout`` fall in the cycle in which
their reset asserts.

Core reset alone
----------------

While ``rst_n`` is low:

* ``smpN_tready`` and ``rpt_tvalid`` are low, and offered samples are lost.
* Records not yet transferred are lost.
* Accesses to ``ID`` complete normally.
* Accesses to other addresses end with ERROR once the fabric side has
  seen the reset, which takes two ``fabric_clk`` cycles after the top's core
  logic enters reset. An access that the fabric side has not completed when it
  sees the reset ends with ERROR, and a write caught in this way is applied in
  full or not at all.

After ``rst_n`` rises, the logic is released through the core synchronizer,
two distribution stages and each partition's local stage. The partition's
``smp_tready`` rises next, and the port register one cycle after it, in the
same cycle on all four ports. Counting the first rising edge of ``clk`` that
sees ``rst_n`` high as cycle 0, the first sample is taken at cycle 7. A
sample offered at cycle 6 or earlier is lost, because the partition receives
``smpN_tvalid`` only while ``smpN_tready`` is high. A slot strobe at cycle 4
or later is counted in functional mode, and one at cycles 0 to 3 is not. The
partitions then wait for the next segment start. Core-domain accesses keep ending with ERROR until the fabric
side has seen the core leave reset, two ``fabric_clk`` cycles after the top's
core logic leaves it, or three after a core reset shorter than one
``fabric_clk`` cycle. An access made in the first cycle after the reset ends
therefore completes either with ERROR or with OKAY and its own data, not
with stale data. Software retries on ERROR.

After a core reset the registers read as follows: descriptors, ``STATUS``,
``SLOT_STATUS``, the drop counters and ``SLOT_COUNT`` read 0, and the context
table keeps its contents. The averaged histories restart, so the first segment
of each tag uses no history.

In ``test_mode`` the synchronizers pass ``rst_n`` through and the partitions'
local stage is bypassed, so the partitions leave reset two cycles after
``rst_n`` rises. The port registers are bypassed as well, and ``smpN_tready``
rises in the same cycle as the partition's ``smp_tready``. Counting as above,
the first sample is taken at cycle 3.

In both modes ``smpN_tready`` stays low from the cycle in which ``rst_n``
asserts until the partitions take samples again, however short the reset
pulse, so no sample is accepted and then dropped. ``rpt_tvalid`` stays low
from the same cycle until the top's core logic has left reset, so a record
that was waiting when the reset asserted is never transferred.

Fabric reset alone
------------------

While ``fabric_rst_n`` is low, ``hreadyout`` is low and no transfer is
accepted. An access in progress when the reset asserts is abandoned, and a
write caught in this way is applied in full or not at all. The core domain
keeps its configuration and the sample, tap and report streams go on
unchanged.

``hreadyout`` rises when the fabric synchronizer releases the slave, two
``fabric_clk`` cycles after ``fabric_rst_n`` rises. The first transfer is
accepted in the first cycle with ``hreadyout`` high. The first core-domain
access after the reset waits until the synchronized acknowledge is low, so an
acknowledge left by an access caught in the reset is waited out, and the
access returns its own data.
