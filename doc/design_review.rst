=============
Design review
=============

Each row is a failing case found by working concrete cases through the plan
before design work (R1 to R11), in a second reading of the plan (S1 to S6),
or in the runs and design changes that followed (S7 to S24, S15 and S16 from
a review of the window tracker's list fetch), with its
severity, its fix and the testbench run or flow run that covers it.
A status of "fixed" means that the fix is in the design and the covering run
passes. Whether that run would fail without the fix has been shown only where
the status says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Back-to-back segments with the accumulator in tap order. The first
       antenna of the next segment writes in bit-reversed order during the
       natural-order read-out, so tap 128 is overwritten at about cycle 296
       and read at 422, and 120 of the 256 taps are lost in every segment.
     - serious
     - The address map follows the arrival order, so that each word is
       rewritten only after it has been read. The first antenna writes
       without reading.
     - workload
     - fixed
   * - R2
     - An SRS segment followed at once by a PUCCH segment. With PUCCH skipping
       the first four IDFT stages, both segments need stage 5 for 240 cycles,
       two samples a cycle, with no way to stall.
     - serious
     - PUCCH passes all eight stages, the first four acting as pure delays, so
       both formats have the same latency.
     - workload
     - fixed
   * - R3
     - One subcarrier a cycle, but each PUCCH PRB padded from 12 to 16 IDFT
       points. With 16 PRBs the IDFT falls four points behind per PRB with no
       place for the backlog.
     - serious
     - Every antenna takes 256 stream cycles. The correlator drops subcarriers
       outside the comb or PRBs and buffers at most 64 products to insert the
       zeros.
     - pucch16
     - fixed
   * - R4
     - Partitions 1 to 3 never see antenna 0, so a rule to resume at antenna 0
       leaves them idle after a reset. A sample lost in one partition, or one
       partition released a cycle late, makes the combiner sum three
       partitions' taps, 1.25 dB low, with no flag.
     - serious
     - Each partition resumes at its own first antenna and checks antenna bits
       [5:4] against ``part_id``. One synchronizer releases all partitions
       through equal stages. The combiner drops and counts any segment whose
       four tags or valids differ.
     - framing
     - fixed
   * - R5
     - A fabric reset clears a context-table read that waits in the core for
       a free cycle. The core still completes it, and an access in the first
       cycle after the reset takes the stale acknowledge and returns the old
       address's data.
     - serious
     - Four-phase handshake. The core abandons an unapplied request when its
       synchronized request falls, and the slave raises no new request until
       the synchronized acknowledge is low.
     - fabric_reset
     - fixed
   * - R6
     - ``rpt_tready`` low. The buffer fills after one 192-record PUCCH segment
       and 64 records of the next, records are lost with no rule and a cut
       segment loses its ``rpt_tlast``. Writing and reading the single-port
       buffer in alternate cycles also puts the last SRS record near 672
       cycles.
     - serious
     - Records pass straight to the output register while it is free, and the
       buffer is written only while the output is held. A segment is admitted
       only if all its records fit, otherwise it is dropped whole and counted.
     - stall, workload
     - fixed
   * - R7
     - Sign-off adds the specified macro power to the Liberty power, and the
       platform's views charge 1.345 pJ on each clock edge. A register file
       with both clocks running counts about 6.2 mW against 0.8 mW, and the
       partitions' SRAMs about 99 mW against 12.8 mW.
     - serious
     - The flow and sign-off read run-time copies of the macro Liberty files
       without power groups and with timing untouched, so each macro counts
       only its specified figure.
     - each level's sign-off power figure
     - fix in the flow; the power figure is not measured yet
   * - R8
     - An end partition's tap retiming register launches at up to 595 ps and
       a combiner on a short branch near 200 ps captures about 400 ps earlier.
       170 um of wire and a 34-bit add then miss by about 240 ps.
     - serious
     - Every ``core_clk`` register and macro of the top is balanced to the
       partitions' leaves.
     - top flat timing run, insertion-delay check, top whole sign-off run
     - fixed. In release_5 (release 1.1) flat timing of both final A0
       netlists with their parasitics meets setup (+2.4 ps at SS) and hold
       in both modes (+2.1 ps at FF), and of both final B0 netlists, with
       10 ps of hold uncertainty, setup +1.9 ps and hold +3.7 ps at FF. The
       top sign-off passes with setup +2.4 ps and hold +6.1 ps (A0) and
       +1.9 ps and +6.0 ps (B0), and the insertion-delay check reads
       519.5 ps from the ``clk`` pin against 595 ps. In release_4 the B0
       flat hold had missed by 1.2 ps on ``u_smp1_ready.ready_q``, because
       the B0 rounds read the partition's output through its fast view,
       which states the latest arrival; the rounds now derate the view
       (partition_view_hold, top_b0_9). Whether the top would fail without
       the balancing was shown only on the earlier trees (top_timing_3,
       hold -30.6 ps flat at SS)
   * - R9
     - Energies rounded to 32 bits and summed over 16 antennas into a 32-bit
       half word overflow 12 dB below full scale.
     - minor
     - Energies are rounded to 28 bits, the accumulator keeps 32 and the
       combiner 34.
     - workload (full-scale tone)
     - fixed; the tone's energy per antenna tap stays far below the 28-bit
       range at ``IDFT_WIDTH`` = 10, so the run does not reach the overflow
       and the fix rests on the width arithmetic
   * - R10
     - A reset asserts asynchronously but functional flops clear at the next
       edge, so a ready output can stay high into a cycle whose logic is in
       reset.
     - minor
     - ``smpN_tready`` leaves a port register that ``rst_n`` clears
       asynchronously. ``rpt_tvalid`` and ``hreadyout`` are gated by the
       outputs of their reset synchronizers.
     - core_reset, fabric_reset
     - fixed, short core reset pulses under S7 and S9
   * - R11
     - Hold repaired only to the 5 ps uncertainty leaves about a third of the
       top's 550 macro input pins under 10 ps at FF, about 190 of the 480
       cells that 3% of the top allows, before any transition or boundary
       repair.
     - minor
     - Each A0 sign-off counts the B0 work list of each level against 3% of
       its instances, and the A0 repair margins are set from that count.
     - A0 sign-off, B0 ECO run
     - fixed: the A0 repair margins bring the work lists to 109 of 1,271
       at the partition and 180 of 1,212 at the top, and the B0 ECO passes
       the level sign-off runs with 717 and 1,050 cells added or resized
       (release_5). The first
       lists, 378 of 1,192 and 1,179 of 952 (partition_checks_1,
       top_timing_3), show the case without the margins
   * - S1
     - Mixed SRS and PUCCH segments. An address map that only alternates
       between tap order and arrival order is wrong when the two segments
       have different arrival orders, and the next segment overwrites taps
       not yet read out.
     - serious
     - The next map is derived from the previous map and the new segment's
       arrival order, so each arriving tap takes the location read in the
       same read-out cycle. The write mask keeps the other half word.
     - workload (both orders, both parities)
     - fixed
   * - S2
     - After back-pressure, a new record that goes straight to the output
       overtakes records still in the buffer.
     - serious
     - Records bypass the buffer only when it is empty. Writes have priority
       on the port and reads use free cycles.
     - stall
     - fixed
   * - S3
     - PUCCH noise taken from every unused tap of a PRB includes the
       leakage of the users' own energy around their windows.
     - serious
     - Noise comes only from the PRB's taps 0, 4, 8 and 12 that lie in no
       window, else from the noise-floor history. With descriptor A bit 25
       set, the leakage of each PRB's strongest user, predicted from the five
       energies around its peak, is removed from those taps.
     - pucch16, leakage, the model's bound test
     - fixed at commit 3efce40; the leakage run passes with the nine
       earlier runs (leak_func_4) and failed on the RTL without the fix
       (leak_bench_old, leak_func_1). The bound holds in the model (at most
       1.6 dB up to 22 dB and 4.3 dB up to 30 dB, against 12.1 dB without
       it)
   * - S4
     - A core reset held ``hreadyout`` low through the core domain, so the
       ERROR response could not complete.
     - serious
     - ``hreadyout`` comes only from ``fabric_clk`` flops. The core reset
       reaches the fabric side through a synchronizer, and core-domain
       accesses end with a two-cycle ERROR.
     - core_reset
     - fixed
   * - S5
     - The top's IR-drop analysis draws no current through the partitions,
       so the top's share of the drop is understated.
     - serious
     - The sign-off configuration gives each partition its workload power.
     - first whole top run
     - confirmed: with each partition at the 24.8 mW of its own run
       (partition_signoff_1) the top draws 117.3 mW, and the drop rose to
       4.32% on VSS and 3.33% on VDD against 1.5% (top_power_2). The grid
       was changed and the bumps taken as their pads: on the routed
       database with the new grid, 0.74% and 0.90% (top_grid_1). Fixed: the
       top of release_5 drops 0.90% at A0 and 0.91% at B0, and the
       partition 0.30%, within the 2% budget with the partition's share
   * - S6
     - ``rpt_`` outputs and ``smpN_tready`` launched from the late leaves that
       the top is balanced to cannot meet their output delays.
     - serious
     - ``rpt_`` outputs and ``smpN_tready`` leave from top registers beside
       their ports (commit 9c6c915), clocked on the balanced register tree.
       The constraints count every port budget from the registers' mean clock
       arrival (the sign-off tool's ``at_mean_arrival``), so the output delays
       start at the balanced leaves, not at the ``clk`` pin, and the case does
       not hold for them. An early branch was built in the top trees
       top_cts_1 to top_cts_4 and taken out again: the sign-off clock check
       holds registers on port paths within 5% of the period of the mean, and
       the early capture cost the ``rpt_tready`` input path 25 ps.
     - top whole sign-off run top_signoff_1 (port budgets and port-register
       skew)
     - wrong for the built constraints. In release_5 every port budget is
       met in both modes at every corner of the A0 and B0 sign-off runs, and
       the port registers lie within 33.0 ps (A0) and 32.9 ps (B0) of the
       mean against 44.4 ps. In top_signoff_1 one of the 80 port registers
       had been 46.5 ps from the mean at the fast corner
   * - S7
     - The ``smpN_tready`` port register follows ``rst_n`` directly in test
       mode, but the two distribution stages still delay the partitions'
       reset, so ``smpN_tready`` is high on the three edges after every
       release while the partitions are in reset or not yet ready. In
       functional mode a pulse of one to three cycles releases the register
       while the partition's ready is still high, before the reset reaches
       the partition. Samples are accepted and dropped in both cases.
     - minor
     - The port register's input is gated by the core synchronizer output
       and both distribution stages, and in test mode the port is the AND of
       those terms and the partition's ready.
     - reset_pulse, core_reset (test-mode resets)
     - fixed; both runs fail without the fix
   * - S8
     - The partition synthesizes to 46,342 cells at ``IDFT_WIDTH`` 10, the
       smallest allowed width, 1.7 times the 27,000 of the plan. The planned
       96.7 um outline cannot hold it at 53% utilization, and a top outline
       derived from it is too small.
     - serious
     - The flow sizes the partition from its synthesized area and derives the
       top outline from the partition abstract. The partition is about
       130 um square and the top about 576 x 240 um, 2.4 : 1 against about
       2 : 1 in the requirements.
     - partition_idft_width, partition_place_4, top_place_2
     - fixed in the flow. The cell count against the estimate is listed as
       an open item of sign-off. The aspect ratio is 2.00 : 1 since the
       strip below the partitions grew to 138.24 um (520.853 x 260.82 um,
       top_floorplan_1)
   * - S9
     - ``rpt_tvalid`` is gated by the core synchronizer output alone, which
       rises again before the report output register clears. After a core
       reset of one or two cycles in test mode, or one that covers no clock
       edge in functional mode, a record held there is transferred two or
       three edges after ``rst_n`` asserts, although the interface has it
       lost.
     - minor
     - ``rpt_tvalid`` is also gated by both distribution stages to the top's
       core logic, as the sample ready ports are since S7.
     - reset_pulse
     - fixed; the run fails without the fix
   * - S10
     - In functional mode the partition's own ready rises one cycle before
       the ``smpN_tready`` port register after a core reset, and stays high
       until the fourth edge after ``rst_n`` asserts. A sample offered at cycle 6
       after the release is taken by the partition while the port shows it
       refused, so a segment that starts there is measured although the
       interface has it lost.
     - minor
     - The partition's ``smp_tvalid`` is ``smpN_tvalid`` gated by
       ``smpN_tready`` in the top.
     - reset_pulse
     - fixed; the run fails without the fix
   * - S11
     - A user followed by disabled entries or by users that share its start,
       or a PRB with 15 or more users: the hold stage released a user only
       when the next eligible entry reached it, and the fetch held at most
       eight users in the queue and in decode, so such users reached the
       queue after their start tap had passed and got an empty window, with
       their taps counted as noise.
     - serious
     - The tracker reads the list from the segment's last subcarrier at the
       ports, about 300 cycles before tap 0 reaches the classifier. Users
       that can still get a window wait in a queue of 144; users whose window
       is empty take no place. Entries that find no place are marked in a map
       and read again as places free, and results wait in 128 slots.
     - tracker
     - fixed; the run fails without the fix
   * - S12
     - A segment whose list holds no user (count 0, or one disabled entry)
       closed at its list end marker before the classifier started, so it
       updated neither the noise floor nor the power-delay profile and set
       no valid flag.
     - serious
     - The segment stays open until both the records and the classifier
       are done.
     - pucch16
     - fixed; the run fails without the fix
   * - S13
     - A status event in the three cycles between the top's copy of
       ``STATUS`` to ``SLOT_STATUS`` and the partitions' clear was in
       neither register.
     - minor
     - The copy takes the partitions' status as it stood in the cycle of
       their clear, and ``SLOT_COUNT`` counts with it.
     - registers
     - fixed; the run fails without the fix
   * - S14
     - A core reset shorter than one ``fabric_clk`` cycle during a crossing
       access: the fabric side could miss it, and the core applied the
       still-held request a second time after the reset, so the next read
       ended OKAY with another access's data.
     - serious
     - A flop that the core reset clears asynchronously, synchronized into
       ``fabric_clk``, catches every reset; the core's request synchronizer
       leaves reset showing a request, so a held request is waited out.
     - reset_pulse
     - fixed; the run fails without the fix
   * - S15
     - Descriptors read at two times: the list fetch took the format, the
       PRB count, ``cs_step``, base and count at the last subcarrier, while
       the report admission count, ``ext_thr``, the leak bit and the record
       format were taken at the first combined tap. A descriptor B rewritten
       in between made a segment produce more records than it reserved.
     - minor
     - Every descriptor field that a segment uses is taken when its list
       fetch starts and held until the segment closes.
     - tracker (no case rewrites a descriptor between the two points)
     - fixed in the RTL; not shown by a failing case
   * - S16
     - 48 one-tap users in PRBs 0 to 3, then 100 users of PRB 4 on one start
       and one user on tap 80: the queue is full before tap 0, every later
       entry is read again as places free, and each empty user takes a place
       and a read, so the owner of the shared start and the next user reach
       the queue after their start taps and lose their windows.
     - serious
     - The queue holds 144 users, so deferral starts only behind at least
       140 queued users with distinct starts, at most 48 entries are read
       again, and the last of them reaches the head at least 28 taps before
       its start.
     - tracker
     - fixed; the run fails without the fix
   * - S17
     - The top's placement of the redesigned tracker read -227 ps of setup
       on the record formatter's release path (a 128:1 select of the result
       table between two registers), -135 ps on the tracker's queue head and
       -130 ps on ``list_start``, and -92.7 ps after repair.
     - serious
     - The release reads a result word, ready bits and scan bits selected a
       cycle ahead; the next user of the queue is a register; port 0 is
       sampled in plain flops before ``list_start`` is formed.
     - rebuild_5 (placement), tracker
     - fixed in the RTL; the top's placement reads +1.4 ps, its routing has
       not run
   * - S18
     - The top's global route read -77.2 ps of func-mode setup from
       ``scan_in[1]`` to partition 0's scan input, and -43.9 to -14.6 ps on
       five more of its scan inputs, which the repair could not mend. The
       ports stood beside ``clk`` at the centre of the south edge, about
       360 um from partition 0's pins, and the port's budget leaves the path
       about 158 ps once the partition's views time scan data in one period.
     - serious
     - ``scan_in[7:0]`` sit on the south edge under partition 0's scan
       inputs, where every core chain enters.
     - release_6 (global route, then placement of the moved ports)
     - fixed in the floorplan; the placement reads 105 to 109 ps from port
       to pin, and the global route's setup repair ends at +0.15 ps with no
       violating endpoint; routing and sign-off have not run
   * - S19
     - SRS users queued after a user whose start an extension may take, that
       start at or below a queued user's start (starts 0, 10, 9, 20, 19, 20,
       19, 20 on comb code 1): each took a cycle at the head of the queue as
       a missed user, so the last user reached the head after its start tap
       and lost its window, with its taps counted as noise.
     - serious
     - A queued user raises the cursor's low bound past its start, so later
       users at or below it are settled as empty at decode and queued starts
       rise within a region.
     - tracker
     - fixed; the run fails without the fix (tracker_queued_below_1)
   * - S20
     - Release_7's A0 top: the list start's registers of port 0 sample input
       ports, and they stood 65.6 ps from the mean clock arrival at SS
       against 44.4 ps. Separately, 111 clock pins of detoured gated leaves
       of the result table were over 60 ps at TT (120.6 ps).
     - serious
     - The top's routed clock hook moves each input-port register that is
       more than 25 ps off the mean to the clock net nearest the mean with
       the same ungated polarity. It also copies a leaf buffer for its
       registers over 55 ps at SS, one copy for each group within 20 um,
       driven from the leaf's output, and the routed repair repeats on its
       extracted wires while a clock pin is over 60 ps at SS, up to three
       more rounds.
     - release_7_top_signoff_1, top_clock_slew_1, release_7 (fourth routed
       repair), release_7_top_signoff_2
     - open: release_8's routed repair made 33 copies driven from the
       leaves' outputs and ended with one clock pin over 60 ps at SS. A
       copy driven from the output delays every register behind a clock
       gate that it takes: it put the gated row 123 of the result table
       37.3 ps later at FF, and the hold repair of the next round mended
       the -12.40 ps that this left (release_8). The split does not yet
       keep clock gates on their leaf
   * - S21
     - Release_7's first B0 round of the top repaired slew to a 10% margin,
       which touched 1,255 nets of which 509 were over the limit. It needed
       2,026 cells against the cap of 1,929.
     - moderate
     - The first round repairs slew to 5%, the extracted rounds' margin, and
       leaves routed leftovers to those rounds.
     - top_b0_margin_1
     - open: 1,252 cells placed in a scratch round; no B0 with it has been
       routed or signed off
   * - S22
     - Release_7's top carries hold buffers over the specification's 10% of
       cell area: 10.11% after the fourth routed repair (12,974 buffers).
       The tree step's hold repair inserts 6,225 of them, and the routed
       repair's leaf-buffer copies clock their registers earlier than the
       leaves they leave, which costs more.
     - serious
     - The tree step orders each chain by clock leaf before its hold
       repair (flow/scripts/top_scan_order.tcl). On the same placement the
       tree step's hold repair then inserts 2,216 buffers for 1,492
       endpoints, where it inserted 6,225 for 4,496, and the buffers that
       lead to scan inputs fall from 4,834 counts to 573.
     - release_7 (fourth routed repair), top_split_cmp, top_hold_kinds_1,
       release_8
     - open: release_8's final A0 holds 3,586 hold buffers, 3.20% of its
       cell area (own check by hand); the share after its B0 ECO has not
       been measured
   * - S23
     - Each level's constraints drive the clock ports with a BUFx2, as the
       locked limits do. A port that drives the wire to its tree's roots
       puts their inputs over the constraints' 80 ps on clock paths: a
       sign-off that applies that limit read up to 87.7 ps at SS at the
       partition's roots and up to 100.7 ps at the top's fabric_clk root in
       a clean-checkout build of d38e608 on another machine. This machine's
       timer keeps set_max_transition -clock_path but leaves it out of its
       slew checks, so neither the sign-off tool nor flat timing showed it.
     - serious
     - The partition's clk pin and the top's fabric_clk port each drive one
       buffer beside them, in front of every load; the clk port of the top
       drives the trunk's root and the register tree's delay chain beside
       the port, and a strong buffer after the chain drives the wire to the
       register tree's root. The top's routed repair takes every clock
       buffer or gate input over 76 ps at SS on the extracted wires, by a
       copy of a heavily loaded buffer or a repeater half-way. The own
       check clock_slew applies the
       constraints' clock-path limit to every clock-path pin of each level,
       in both modes at SS, TT and FF; its self-test (20 ps) fails.
     - check-clock_slew, release_9
     - fixed in the partition: A0 and B0 of release_9 at 62.0 ps worst at
       SS on sign-off's parasitics. Open at the top: release_9's A0, whose
       routed repair ran without the repair of clock buffer inputs, has no
       fabric_clk pin over but 13 core_clk pins over at SS, up to 101.5 ps;
       that repair, run in a scratch variant on the same detailed route,
       left none over 73.7 ps (release_9_top_clkfix). No top B0 has been
       checked
   * - S24
     - The top's B0 of a clean-checkout build of d38e608 on another machine
       failed its sign-off on data slew (138.6 ps at SS on two loads of one
       net, against 100 ps), setup (-6.3 ps from rpt_tready) and
       shift-mode hold (-10.7 ps from rst_n to core_reset_stage_n). Its setup repairs held every register
       dont_touch, which also bars buffers in front of register pins, and
       its rounds did not ask the reset inputs for the extra hold that the
       A0's routed repair asks.
     - serious
     - The rounds keep the registers' masters by dont_use of every
       sequential master, and ask rst_n and fabric_rst_n for 15 ps more
       hold after each read of the constraints. The slew miss has no fix
       yet.
     - signoff sme_b0
     - open: no top B0 has been built since

