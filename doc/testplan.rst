=======================
Rosefish-TXE Test Plan
=======================

Rosefish-TXE is verified at its ports by one self-checking testbench,
``txe_tb``, against a reference model written from the Rosefish-TXE Interface
Specification alone. The bench sees nothing inside the design, instantiates
it once with its default parameters, and takes no field position from the
RTL package, so a field placed wrongly in the RTL shows as a mismatch. It
runs in Verilator, which sign-off uses, and in the project's four-state
simulator. Section numbers below refer to the Interface Specification.
Where the bench depends on a cycle that no port shows, the cycle was read
off the RTL once with a probe outside the bench, and the run checks the port
events that follow from it (see 1.4 below).

1 Testbench
===========

1.1 Structure
-------------

The bench is built from the parts in the following table. Sources drive on
the falling clock edge and monitors sample on the rising edge, so no drive
races a sample in either simulator.

======================= ======================================================
Part                    Role
======================= ======================================================
clocks and resets       core_clk from ``+period_ns`` (0.6779 ns by default)
                        and fabric_clk at 2.0 ns, with scan_clk held low and
                        both resets held for 30 ns at the start; in the
                        capture-mode phase core_clk and fabric_clk are held
                        low and scan_clk runs at 2.5 ns
descriptor source       presents descriptor trains, with random gaps where a
                        run asks for them
retransmit requester    presents requests, never more than two unfinished
DMA responder           answers each request in order after a set latency,
                        with optional gaps, and sends stray beats on demand;
                        in the workload it is a host of Interface
                        Specification, section 4.2 (D = 14, dma_ready low
                        above 48 owed beats), on which the bench sets its own
                        limit: a response that starts more than 48 cycles
                        after its request fails the run
segment sink            takes segment beats with seg_tready held high,
                        random, or low in the first cycle that each beat is
                        offered
AHB-Lite master         single and pipelined transfers, with the slave's own
                        ready as the bus ready
host traffic source     allocates tags, keeps TCP connections within eight
                        unacknowledged fragments, picks retransmit ranges
reference model         holds context words, FRAG rows and reply records, and
                        predicts every segment, DMA request and header beat
scoreboard              matches egress, DMA requests and header beats against
                        the model, and counts what the status registers count
======================= ======================================================

1.2 Reference model
-------------------

The model takes a descriptor train when its last word is transferred. A
set-up writes the context word and fills the connection's FRAG row. An
indirect context write stores the word and fills the FRAG row with the
written next_seq in the same way (section 8). A TCP
reply takes the next sequence number and FRAG slot from the context, writes
the start of each fragment to its slot and advances both, and is cut into
segments of ``mss`` bytes whose bytes, ``seg_tkeep``, ``seg_tlast`` and
``seg_tuser`` fields are predicted exactly. An RDMA reply is placed in its
chunk segments as RDMA Writes, followed by the Send. Each segment carries the
DMA requests that fetch its payload bytes. A retransmit request is looked up
in the model's FRAG row by modular distance, which gives the header beat and,
unless it is an error, the regenerated range.

The engine may write a fragment's start into FRAG at any time up to the
egress of its marker (section 3.2), and the model writes it when the reply
is taken. The host traffic source keeps every retransmitted fragment within
the connection's last eight, so both orders give the same lookup. Requests
that are meant to miss every slot are made only on a connection with nothing
in flight.

Host memory holds a hash of each byte address, so the responder needs no
storage. Bytes past the end of a response in its last beat are filled with a
different value, so a lane that uses them shows a data mismatch.

1.3 Checks
----------

The bench checks the rules in the following table on every run.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Check
     - Section
   * - every beat on ID 0: all data bytes (zero outside ``seg_tkeep``),
       ``seg_tkeep``, ``seg_tlast`` and every ``seg_tuser`` field
     - 3, 5.1, 5.2, 9
   * - segments of a job contiguous and in stream order, replies of a
       connection in descriptor order, Writes ahead of the Send, chunk
       segments in order
     - 5.3, 9.4
   * - every DMA request exact, with spare bits zero, in the order in which
       its segments leave, never more than 64 beats requested and not yet
       arrived, and never more than 95 beats in the requests outstanding
     - 4.1, 4.2
   * - header beats exact, in request order, each ahead of the first
       regenerated segment of its request, and within 11 cycles of the
       request while ``seg_tready`` stays high
     - 6.2, 6.3, 6.4
   * - no RDMA Write for a chunk segment that takes no bytes
     - 9.1, 9.2
   * - valid held and payload stable until ready on ``seg_*`` and ``dma_*``
       (assertions), and ``seg_tvalid`` and ``dma_valid`` unchanged when
       their ready changes between clock edges
     - 1.2
   * - ``pay_tready`` high outside core reset, and ``rtx_ready`` high
       whenever at most one entry of the retransmit queue can be held or at
       most one retransmit is unfinished
     - 4.2, 6.1
   * - ready outputs low, and ``seg_tvalid`` and ``dma_valid`` low, while
       ``core_rst_n`` is held (from the fourth core_clk edge)
     - 10.2
   * - no descriptor started while CTRL.enable is 0 in the core, and the
       Send's credit a value that CREDIT held while the reply was in flight
     - 2.2, 7.2, 9.3
   * - register map, reset values, read-only and unlisted addresses, ERROR
       for other sizes and misaligned addresses, and the AHB-Lite two-cycle
       ERROR response
     - 7.1
   * - status counters equal to the bench's own counts at the end of every
       run
     - 7.2
   * - context words read through CTX_CMD, and the outcome of an indirect
       access racing a reply
     - 7.3, 8
   * - ``ahb_hreadyout`` high and OKAY while ``fabric_rst_n`` is held (from
       the third fabric_clk edge)
     - 10.3
   * - ``scan_out`` 0 in functional mode
     - 11
   * - in capture mode (``test_mode`` 1, ``scan_en`` 0, every domain on
       scan_clk) the checks above, with the bench's monitors and sources on
       scan_clk
     - 11
   * - after a scan load and both resets, a connection's context word,
       FRAG row, payload descriptor and header image as before the load
       (ahb and both_reset runs)
     - 10.2, 11
   * - no unknown valid, ready or response output after reset, and no unknown
       bit in a transferred beat
     - four-state only
   * - watchdog: no progress for 6,000 cycles with work waiting, a descriptor
       word waiting 40,000 cycles, or the run's cycle limit
     - --

The bench models the two-entry retransmit queue from the ports, with each
entry freed on its own. An error request's entry counts as held until its
header beat has left, and a valid request's entry until its first
regenerated beat has left, since its job is taken before that. Header beats
and regeneration jobs go in request order, so an entry is freed no later
than a newer one, except a valid entry followed only by errors. A high
``rtx_ready`` shows that at most one entry is held, so the bench then drops
every entry that is freed no later than a newer one it still holds. The job
take itself is not visible at the ports, so a valid entry released late by
less than the segments already cut is not seen. The rtx_mixed run measures
that margin where the queue is held.

In the workload the DMA responder is one host of Interface Specification,
section 4.2: it starts each response 14 cycles after its request's transfer,
or right behind the response before it where that one ends later, and holds
``dma_ready`` low while it owes more than 48 beats (``+response_queue``).
The bench sets its own limit on this responder: a response that starts more
than 48 cycles after its request's transfer fails the run
(``dma_first_beat_worst_cycles``, ``+round_trip``). Section 4.2 sets no such
limit, since a response of its hosts may queue behind the one before it.
The engine asks for up to 64 beats ahead of the stream, at the start of a
burst two beats a cycle, while the payload stream returns one beat a cycle,
so with ``dma_ready`` held high the responses queue on the stream: in hand
runs with ``+round_trip=0 +response_queue=0`` some started 56 cycles after
their request at every responder latency tried (6, 10 and 14 cycles,
Verilator). With the limit of 48 owed beats every response of the workload
starts within the bench's 48 cycles; with a limit of 49 beats one starts
after 49 cycles and the bench's check fails the run. The other runs keep
their own latencies and ``dma_ready`` patterns (see 2 Runs).

The specification bounds a configuration write at 40 core cycles but states
no bound for the copy after a reset. The bench allows 80 core cycles after a
reset ends for that copy, and checks ``rtx_ready`` only from 150 cycles after
either reset. A descriptor started within those windows may see either the
old or the new configuration. The enable is checked on the first word of a
train only, since a train that has started must be taken whole.

1.4 Retransmits at a job boundary
---------------------------------

A regeneration job waits for the scheduler's next job boundary (sections 5.3,
6.1 and 6.4), and no port shows when that comes. The rtx run therefore ends
with a sweep of trials that each run the same way from an idle engine. A
trial sends a TCP reply of 8,156 bytes on connection 16 (mss 256), then job A,
then TCP replies B (8,000 bytes) and C (988 bytes) on connection 18 (mss
1,460). Job A is a TCP reply of 988 bytes on connection 16, or an RDMA_MSG
reply with no data on connection 24, whose only job is its Send. A retransmit
of 600 bytes of a reply on quiet connection 14 is transferred at a set cycle,
counted from the transfer of the first reply's last descriptor word.

The cycles of job A's end and of job C's take were read off the RTL with the
probe of the Rosefish-TXE Testbench, section 6, on the rtx run at seed 1 in
Verilator. They are given in the following table, with the port events that
the run checks in a trial without a request before each sweep. A trial whose
port events differ fails the run, since the windows would then no longer lie
around the boundary.

============================================ ======= ======
Event (cycles from the last descriptor word) TCP A   Send A
============================================ ======= ======
scheduler takes job A                        111     111
scheduler cuts A's last segment              126     114
scheduler takes job B                        127     115
A's last segment is dispatched to a lane     189     177
scheduler takes job C                        224     212
A's last DMA request transferred (port)      132     --
first beat of A's last segment (port)        196     184
first beat of B (port)                       200     188
first beat of C (port)                       327     315
============================================ ======= ======

For each kind of job A, the request is transferred at every cycle from 4
before to 4 after the cut of A's last segment and from 4 before to 4 after
its dispatch, and once 40 cycles before B is taken. Each of these 19 trials
runs with ``seg_tready`` high and again with ``seg_tready`` low in the first
cycle that the header beat is offered, 76 trials in all. A trial checks that

- the header beat leaves within 11 cycles of the request's transfer, or 12
  with the low cycle, which holds the beat in the output register,
- the regenerated range leaves after A's last segment where the request came
  after A was taken,
- it leaves ahead of job C where the request came more than 40 cycles
  before C was taken, so no more than one job that the scheduler took after
  the request goes first,
- it leaves ahead of B where the request came 40 cycles before B was taken.

The last two rules follow from section 6.4, which gives at most 40 cycles
from a request to its regeneration job being ready, and from the cycles in
the table (see 5 Open points).

1.5 Lanes holding two segments
------------------------------

A lane takes its next segment while the last beats of its current one are
still on the chain to the egress, so it can hold two segments. No port shows
this, so two cases drive the ports into that state, and the bench checks
what follows at the ports against the reference model.

At the end of the tcp run, 64 replies of 200 to 1,500 bytes are sent in turn
on connections of mss 64, 128, 256 and 536, which cut them into back-to-back
segments of 1, 2, 4 and 9 beats. The segment sink holds ``seg_tready`` low in
the first cycle that each beat is offered, so the egress takes a beat every
other cycle and the lanes run ahead of it. Every beat is checked as in 1.3.
The run also fails where a beat leaves without a low cycle in front of it, or
where fewer than 600 beats leave in this way.

The core_reset run ends with a fourth core reset in traffic. Replies of 400
to 1,200 bytes alternate on connections of mss 64 and 256 with the same
pacing of ``seg_tready``. Once 40 beats have left so and the first beat of a
4-beat segment has left, ``seg_tready`` is held low. The lane sending that
segment keeps its last beat on the chain and takes its next segment behind
it. ``core_rst_n`` falls 60 cycles later for 20 ns, with a set-up, an error
retransmit and stray payload beats presented as in the other resets. The run
fails where the reset does not fall inside that packet. The checks are those
of every core reset in the run (section 10.2): readies and valids low while
it is held, nothing presented taken before it ends, the stray beats dropped
and counted, the quiet connection's context word unchanged, and the cut
packet never completed, since a later beat of it matches no job of the model.
Both connections are then set up again and carry eight replies and two
retransmits with ``seg_tready`` high, and the status counters are compared at
the end of the run.

The probe of the Rosefish-TXE Testbench, section 6, counted the lane states
in the following table at seed 1, in hand runs of both simulators. The
sign-off bench does not count them.

=================================================== =========== =========
Count                                               Four-state  Verilator
=================================================== =========== =========
tcp: paced cycles                                   2,287       2,287
tcp: paced cycles with lane 0 holding two           472         472
tcp: paced cycles with lane 1 holding two           475         475
tcp: paced cycles with both lanes holding two       193         193
core_reset: segments held by lanes 0 and 1 at the   2 and 2     2 and 1
fourth reset in traffic
=================================================== =========== =========

1.6 Bad cases
-------------

Each check added for the cases above was seen to fail once on a bad input,
made in a copy of the RTL or of the bench outside the repository. The cases
are listed in the following table. The first five rows were made before the
lane change and the next ten on the changed RTL, in the four-state
simulator. The last four were made in Verilator, on the current RTL or on
the RTL before the repair of the retransmit queue.

============================= ============================================= ===========
Check                         Bad input                                     Run failed
============================= ============================================= ===========
no Write for a chunk segment  chunk placer sends a Write for every chunk    rdma
that takes no bytes           segment, with or without bytes
range ahead of job C          scheduler takes a regeneration job only when  rtx
                              no other job waits
range ahead of B, 40 cycles   bench's lead set to 30 cycles                 rtx
header beat within 11 cycles, ``seg_tready`` held low four cycles under the rtx
12 with the low cycle         header beat
macros kept through a scan    CTX wrapper writes in shift                   ahb,
load                                                                        both_reset
probed port events            bench's cycle for job C's first beat set to 0 rtx
egress bound of 1,000         lane and top from before the lane change      workload
                              (800 beats)
no egress bound below two     bench takes LANES as 1                        workload
lanes
responder start limit of 48   ``+response_queue=49``                        workload
cycles (the bench's own)
no descriptor started while   intake takes descriptors with CTRL.enable 0   fabric_reset
CTRL.enable is 0
one low cycle in front of     bench leaves ``seg_tready`` high in the low   tcp
every paced beat              cycle
600 paced beats or more       8 paced replies instead of 64                 tcp
beats with ``seg_tready``     lane reads the FIFO without the room check of tcp (stalls
low in front of each          its beat queue                                in the paced
                                                                            phase)
reset inside a four-beat      bench leaves ``seg_tready`` high in the 60    core_reset
packet                        cycles before the reset
traffic after a reset with a  lane keeps ``fresh`` through a reset          core_reset
lane holding two              (stalls), or keeps ``merge_first`` through a  with only
                              reset (wrong ``seg_tuser``)                   the fourth
                                                                            reset
at most 64 beats requested    bench's bound set to 63                       tcp
and not yet arrived
at most 95 beats in the       bench's bound set to 90 (the runs reach 91)   tcp
requests outstanding
``rtx_ready`` high with at    queue that frees only its head entry (RTL     rtx_queue,
most one entry held or one    before the repair)                            rtx_mixed
retransmit unfinished
no rtx_mixed round holds the  as above, with the ready check of the row     rtx_mixed
queue                         above taken out (21 of 42 rounds held it)
============================= ============================================= ===========

The two lane faults of the last row are also caught by the earlier resets of
core_reset and both_reset, so they were run on a copy of the bench that
makes only the fourth reset. That copy passes on the unchanged RTL. The lane
without the room check passes the tcp run without its paced phase, and also
fails the stress run.

1.7 Cases at the bounds
-----------------------

Four cases drive the ports to a bound that the runs above meet only with
margin. Each checks what the specification states at the ports and runs
to its end before it fails the run, so that every trial or host is
printed.

- Egress cases (end of the tcp run, and the egress run alone). The DMA
  responder gives each first beat one cycle after its request and holds
  ``dma_ready`` low while it owes more than 48 beats. A reply of 153,600
  bytes on a connection of mss 2,048 and fexp 18 must put at least 1,000
  beats on egress in the 1,000 cycles after its first beat (section 12,
  Rosefish-TXE Design Specification 1.2), since each 32-beat segment
  streams through the 64-beat FIFO. A reply of 800 x 64 bytes on a
  connection of mss 64 must give at most 6 lane cycles per segment, LANES
  times the mean cycles between segment starts, compared at two decimals.
- Hold sweep (end of the rtx run). Once 4,000, 9,000 or 15,000 bytes of a
  reply of 30,000 to 40,000 bytes (mss 536, 1,460 or 4,096, fexp 18) have
  left, a valid request inside them and an error request on quiet
  connection 42 are offered back to back. When both header beats have
  left, the valid one is still unfinished (its job waits for the reply's
  end, which the trial checks), and a third valid request is offered. It
  must be taken in the cycle in which it is first offered, and its header
  beat must leave within 11 cycles of that offer (sections 6.1 and 6.3).
- Indirect stream (ahb run). A connection is set up with seq x, mss 1,000
  and fexp 8, and a reply of 1,000 bytes fills FRAG slots 0 to 4. CTX_CMD
  then writes {x+100, mss 1,000, fexp 8, slot 0, TCP}, and a reply of 220
  bytes starts at x+100. A retransmit of x+300, 50 bytes, must give the
  header beat of slot 0 and regenerate that reply's bytes 200 to 249 as
  first sent (section 6.4).
- DMA hosts (dma_hosts run). The workload runs eight times, with both
  resets and CTRL written again between passes, each with another DMA
  host of Interface Specification, section 4.2, as shown in 2 Runs. Every
  bound of the workload is checked on every pass. Each pass gives the
  egress figure of the workload run alone with the same host.

Every check of these cases was seen to fail on the design before the
repair of its fault, which is its bad input, and passes on the current
design. The checks that guard the trials themselves (a hold trial whose
valid request is regenerated too early, a reply A without five fragments)
have not been seen to fail.

2 Runs
======

The runs are listed in the following table. A run is selected by its
plusargs, and sign-off adds ``+period_ns``. Review findings are those of the
Rosefish-TXE Design Review. Every run also prints ``FIGURE cycles``.
Sign-off takes at most twelve runs. Its list holds each run below with seed
1 except egress, ``+test=stress +seed=2 +long_latency``, ``+test=rtx_queue``
in place of rtx_errors and rtx_mixed, and ``+test=reset_sweep_fabric`` in
place of reset_sweep and fabric_reset. rtx_queue runs its two one after the
other in one simulation and prints the figures of both. reset_sweep_fabric
runs the sweep first, so that it draws the same stimulus as reset_sweep
alone, then takes both resets and runs fabric_reset. The other seeds in the
table are run by hand. The bench builds the design with its own LANES
(2), since sign-off lets no bench override a parameter. The egress run is
built with ``TB_LANES`` defined as 5 instead, which only the Makefile's
``bench`` target does (and CI with it, see the Rosefish-TXE Testbench,
section 3).

.. list-table::
   :header-rows: 1
   :widths: 20 46 16 18

   * - Plusargs
     - Covers
     - Answers
     - Figures
   * - ``+test=workload``
     - Three phases with seg_tready high. The DMA responder is a host of
       Interface Specification, section 4.2, with D = 14 and dma_ready low
       above 48 owed beats, and the bench fails a response that starts more
       than 48 cycles after its request, a limit of its own on this
       responder (1.3). 110 TCP replies of four 256-byte segments (mss 256) on
       eight connections, then 64 replies of eight 64-byte segments (mss
       64), then 140 replies of 256-byte segments with retransmits of up to
       768 bytes interleaved, two unfinished at most. Fails when a bound of
       section 12 is missed or a response starts past the bench's limit.
     - DR-1, DR-2, DR-3, DR-4, DR-12
     - ``egress_beats_per_kcycle``, ``lane_cycles_per_segment``,
       ``retransmit_latency_cycles``, ``heavy_start_ns``,
       ``heavy_end_ns``, ``dma_first_beat_worst_cycles``
   * - ``+test=tcp +seed=1``
     - About 130 TCP replies on eight connections with mss 64, 536, 1,460,
       4,096, 9,000 and 16,383, fexp 8 to 18, payloads of 0 bytes to 60 KB,
       one of 1,048,575 bytes, one connection starting just before the
       sequence wrap, connection 511. Then 64 replies in turn on
       connections of mss 64, 128, 256 and 536 with seg_tready low in the
       first cycle that each beat is offered (1.5). Then the egress cases
       of 1.7. Context words read at the end.
     - DR-2 (segments above the FIFO credit), LO-5
     - ``credit_egress_beats_per_kcycle``,
       ``small_lane_cycles_per_segment``
   * - ``+test=rdma +seed=1``
     - 160 replies: RDMA_MSG and RDMA_NOMSG on six RDMA connections (mss 64
       to 9,000) beside two TCP connections. One to eight chunk segments of
       lengths that are mostly not multiples of 64, with data beyond the
       chunks, chunks beyond the data, and zero-length chunks. CREDIT
       written in mid-traffic. Then five replies whose chunk segments take
       no bytes: zero lengths first, between others and last, data that
       ends at a chunk boundary, and a reply with no data. Exactly five
       RDMA Writes must leave for them.
     - --
     - --
   * - ``+test=rtx +seed=1``, ``+test=rtx +seed=2``
     - Retransmits across fragments and markers and across the 2^32 wrap.
       Requests in the cycle after a segment holding a new fragment's marker
       leaves (mss 64). Requests older than the eight-fragment ring and
       ahead of the first byte, which get error beats. A request with the
       payload FIFO full and egress held. Six 32 KB retransmits, two
       unfinished, beside 1,460-byte traffic. Four rounds with seg_tready
       held low: a one-beat segment waits on egress, an error request and
       then a valid request are taken, and seg_tready rises 300 cycles later,
       so the valid request's header beat must still leave before its
       segments. Six rounds of four replies on two connections of the upper
       bank, with mss 1,460 and fexp 8 and with mss 4,096 and fexp 9, so
       that several fragment starts are written back to back. Even rounds
       add six set-ups of other connections and a request after each new
       fragment's marker leaves. Odd rounds add error requests, one at a
       time, on a quiet connection of the same bank. After each round one
       request lands in each of the last eight fragments of both
       connections that are not yet acknowledged. Ends with the
       job-boundary sweep of 1.4 and the hold sweep of 1.7 (nine trials).
     - DR-2, DR-3, DR-6, R2-1, R2-4
     - ``rtx_boundary_header_worst_cycles``,
       ``rtx_boundary_regen_worst_cycles``,
       ``rtx_boundary_behind_next_job``,
       ``rtx_hold_taken_worst_cycles``,
       ``rtx_hold_header_worst_cycles``
   * - ``+test=rtx_errors +seed=1`` to ``+seed=5``
     - Error requests on quiet connection 312 of the upper bank, kept two
       unfinished: a new one is queued whenever fewer than two are open.
       Starts are 1 to 1,000,000 bytes ahead of the connection's first
       byte, one byte ahead, or 2^31 past it, and counts are 1 to 1,000 or
       65,535. First 360 requests run with nothing else, in three groups
       of 120 in which each request is held back by nothing, by up to 3
       and by up to 14 cycles. Then eight rounds of four replies on
       connections 300 and 302 (mss 1,460 and fexp 8, mss 4,096 and fexp
       9) with six set-ups of other upper-bank connections, during which
       the requests go on. After each round one request lands in each of
       the last eight fragments of both connections. The first request
       waits until the context of 312 reads back over AHB, which is later
       than the five cycles after a set-up that section 6.1 gives.
       rtx_ready rises in the cycle after a header beat leaves, so the
       ready check counts a retransmit as unfinished through the cycle in
       which its header beat leaves. Fails when no request is taken beside
       another unfinished one.
     - --
     - ``rtx_error_pairs_alone``, ``rtx_error_pairs_contended``,
       ``rtx_two_unfinished_cycles``
   * - ``+test=rtx_mixed +seed=1`` to ``+seed=3``
     - Replies of 40 to 64 KB on connection 20 (mss 1,460, fexp 15) are
       kept queued, so the scheduler is nearly always cutting one. In 42
       rounds a valid request on connection 257 and an error request on
       quiet connection 312 follow each other, valid first in even rounds
       and error first in odd ones, with every gap from 0 to 20 cycles in
       both orders and a random wait of up to 300 cycles ahead of each
       round. With at most one retransmit unfinished the queue has room
       (section 6.1), so ``rtx_ready`` must stay high. Cycles in which it is
       low with at most one unfinished are counted with the rounds that
       hold them, and each rise of ``rtx_ready`` is compared with the first
       regenerated beat of a valid holder, whose figures print only where a
       round holds the queue. Fails when any round holds it.
     - --
     - ``rtx_mixed_queue_held_cycles``, ``rtx_mixed_held_rounds``,
       ``rtx_mixed_longest_hold_cycles``, ``rtx_mixed_bound_slack_min``,
       ``rtx_mixed_bound_slack_max``
   * - ``+test=stress +seed=1``
     - 110 TCP (mss 64 to 9,000) and RDMA replies with retransmits, one
       connection starting near the sequence wrap. seg_tready is 60% high,
       dma_ready 70% high, the payload stream and the descriptor words have
       20% gaps, and DMA latency is 30 to 120 cycles, a host outside
       Interface Specification, section 4.2.
     - DR-2, R2-1
     - --
   * - ``+test=stress +seed=2 +long_latency``
     - As above with 60 replies and DMA latency 150 to 400 cycles, far
       above the latency of at most 48 cycles of the hosts of Interface
       Specification, section 4.2.
     - DR-4
     - --
   * - ``+test=ahb``
     - Reset values of every register, all unlisted addresses, writes to
       read-only and unlisted addresses, ERROR for each other size and each
       misaligned offset, transfers to another slave, pipelined read-back,
       CTRL.enable gating and its 40-cycle latency, CREDIT in Sends, indirect
       context writes and reads, the indirect stream of 1.7, an indirect
       write racing a reply on the same
       connection at 20 offsets (both orders must occur), indirect reads
       racing a reply, stray payload beats and STAT_DROP, an error header and
       STAT_ERR, CTX_CMD during a core reset. Ends with the capture-mode
       phase and its scan load.
     - DR-7
     - --
   * - ``+test=core_reset +seed=1``
     - Three core resets of 20 ns in mid-traffic with DMA reads outstanding,
       after two, three and four configuration writes. While each is held, a
       set-up, a retransmit and stray beats are presented and must not be
       taken. They are taken in the first cycle the engine allows after it,
       and the stray beats are dropped and counted. A CTX_CMD read is cut by
       one reset, a CTX_CMD write inside another gets ERROR, and a context
       read starts in the first fabric cycle after each. A fourth reset
       cuts a packet while a lane holds two segments (1.5), followed by
       set-ups, replies and retransmits on the cut connections.
     - DR-5, DR-8, R2-2, R2-6, LO-6
     - --
   * - ``+test=fabric_reset +seed=1``
     - Two fabric resets of 20 ns in mid-traffic, while the core keeps
       sending. An AHB write and reads start in the first fabric cycle after
       each, and CTRL and CREDIT read their reset values. No descriptor is
       started once those values reach the core. A train already started
       is taken whole, so a set-up of an idle connection is queued once the
       values have landed, and it must wait until CTRL is written again.
       Later Sends carry CREDIT 0x20 where it was not written again.
     - DR-8, R2-2
     - --
   * - ``+test=both_reset +seed=1``
     - Both resets of 20 ns together, and with the fabric one 0.9 ns and
       7.3 ns later, in mid-traffic, with the same presented transfers as the
       core reset run and a CTRL write in the first fabric cycle after. Ends
       with the capture-mode phase and its scan load.
     - DR-5, DR-8, R2-2
     - --
   * - ``+test=reset_sweep +seed=1``
     - 144 resets of 20 ns, core alone, fabric alone and both, with the edge
       swept over every core cycle from 0 to 47 after a CTRL or CREDIT
       write. Afterwards an RDMA Send must carry the written CREDIT after a
       core reset alone, and the reset values after the others.
     - DR-8, R2-2, R2-6
     - --
   * - ``+test=reset_sweep_fabric +seed=1``
     - reset_sweep, both resets, then fabric_reset, in one simulation.
     - as both
     - --
   * - ``+test=dma_hosts +seed=1``
     - The workload eight times (1.7), with DMA hosts that answer 14, 1 or
       20 cycles after each request or right behind the response before,
       and hold ``dma_ready`` low while they owe more than 48, 18 or 34
       beats: 48 and 14 (the workload's own host), 18 and 14, 34 and 14, 18
       and 1, 34 and 1, 48 and 1, 34 and 20, 48 and 20. A latency of 20
       does not run with 18, since a host that owes fewer beats than its
       latency idles the stream itself and is not a host of Interface
       Specification, section 4.2. Every pass keeps the bench's own limit
       of 48 cycles from a request to its response (1.3). Fails, after the
       last pass, where
       any pass misses a bound of section 12.
     - --
     - ``host_q48_l14_egress_beats_per_kcycle`` and the same for each
       other host
   * - ``+test=egress +seed=1``, built with ``TB_LANES`` 5
     - The egress cases of 1.7 alone, on a design of five lanes. At two
       lanes the small-segment case sits at 6.00 whatever the close
       register does, since two lanes start a segment only every 3 cycles.
     - --
     - ``credit_egress_beats_per_kcycle``,
       ``small_lane_cycles_per_segment``

The capture-mode phase runs at the end of the ahb and both_reset runs. The
engine is drained, core_clk and fabric_clk stop low, and ``test_mode`` rises
with ``scan_en`` left at 0. Every domain then runs on scan_clk at 2.5 ns, and
the bench's monitors and sources follow scan_clk. Both resets are held for
30 ns. CTRL is enabled and CREDIT written, and a TCP and an RDMA connection
are set up. Three TCP and three RDMA replies follow, then two retransmits,
a context read and the status counters.

A scan load follows. Both resets are taken, ``scan_en`` is held high for 163
scan_clk edges and then low, and the resets are released after 12 more edges.
The ports carry chain data while ``scan_en`` is high in the netlist, so the
port checks and the bench's readies are off from the start of the load until
the resets have acted. CTRL is enabled again, the TCP connection's context
word must read back unchanged, and a retransmit of its newest reply from the
first byte must find its fragment and send the same bytes again. This shows
that the macros (CTX, FRAG, CHUNK and HDR) kept their contents through the
shift. The run stays in capture mode to its end.

The workload figures are measured as shown in the following table. Beats on
both IDs count towards the first figure.

============================== ======== ======================================
Figure                         Bound    Measurement
============================== ======== ======================================
egress_beats_per_kcycle        >= 1000  beats in the 1,000 cycles starting at
                                        the first beat of the first phase,
                                        with two or more lanes (Interface
                                        Specification, section 12). The run
                                        fails where LANES reads less than 2.
lane_cycles_per_segment        <= 16    LANES, read over AHB, times the mean
                                        cycles between segment starts in the
                                        second phase
retransmit_latency_cycles      <= 11    worst cycles from a request's transfer
                                        to its header beat's, third phase
heavy_start_ns, heavy_end_ns   --       first and last beat of the third
                                        phase, the window for power
dma_first_beat_worst_cycles    <= 48    worst cycles from a DMA request to its
                                        first payload beat, the bench's own
                                        limit on its responder (1.3), not one
                                        of Interface Specification, section
                                        4.2
============================== ======== ======================================

The rtx run prints the figures of its job-boundary sweep and its hold sweep,
as shown in the following table.

================================= ==================================================
Figure                            Measurement
================================= ==================================================
rtx_boundary_header_worst_cycles  worst cycles from a request to its header beat,
                                  trials with ``seg_tready`` held high
rtx_boundary_regen_worst_cycles   worst cycles from a request to its first
                                  regenerated beat
rtx_boundary_behind_next_job      trials with the request transferred at or before
                                  the cut of A's last segment whose range left
                                  behind job B
rtx_hold_taken_worst_cycles       hold sweep, worst cycles from the third request's
                                  first offer to its transfer (bound 0)
rtx_hold_header_worst_cycles      hold sweep, worst cycles from that offer to its
                                  header beat (bound 11)
================================= ==================================================

The egress cases print ``credit_egress_beats_per_kcycle`` (bound 1,000) and
``small_lane_cycles_per_segment`` (bound 6), and the dma_hosts run prints the
workload's egress figure for each host, named by its owed-beat limit and
latency (bound 1,000).

The runs with this bench give the results in the following table, each from
the run named in its first column at seed 1, in hand runs in Verilator on
the current design. The sign-off bench check (``signoff run signoff/txe.toml
--only lock,design,bench,coverage,mutants``) passed all twelve runs of its
list in 11.3 s together, with the same values. In the four-state simulator
the workload, tcp, rtx, rtx_queue, dma_hosts and ahb runs and the five-lane
egress run passed with the same values.

================================= ======================================= ========
Run                               Figure                                  Value
================================= ======================================= ========
``+test=workload``                ``egress_beats_per_kcycle``             1000
``+test=workload``                ``lane_cycles_per_segment``             5.99
``+test=workload``                ``retransmit_latency_cycles``           9
``+test=workload``                ``dma_first_beat_worst_cycles``         48
``+test=rtx``                     ``rtx_boundary_header_worst_cycles``    9
``+test=rtx``                     ``rtx_boundary_regen_worst_cycles``     207
``+test=rtx``                     ``rtx_boundary_behind_next_job``        20
``+test=rtx``                     ``rtx_hold_taken_worst_cycles``         0
``+test=rtx``                     ``rtx_hold_header_worst_cycles``        9
``+test=rtx_queue``               ``rtx_mixed_queue_held_cycles``         0
``+test=tcp``                     ``credit_egress_beats_per_kcycle``      1000
``+test=tcp``                     ``small_lane_cycles_per_segment``       6.00
``+test=dma_hosts``               ``host_*_egress_beats_per_kcycle``      1000
``+test=egress``, five lanes      ``credit_egress_beats_per_kcycle``      1000
``+test=egress``, five lanes      ``small_lane_cycles_per_segment``       6.00
================================= ======================================= ========

On the lane and top from before the lane change, the same workload gives 800
beats and 6.99 cycles a segment, and fails its bound (1.6).

3 Coverage and surviving mutants
================================

The sign-off run of the bench, coverage and mutant checks on the current
RTL (``signoff run signoff/txe.toml --only
lock,design,bench,coverage,mutants``) gave the scores in the following
table. The mutant check runs every bench run with no mutant on first and
passed. The draw follows the netlist of the current RTL, so its numbers are
not those of earlier draws. Two further mutants of the draw of all modules
were proved equivalent.

================================ ======================= =========
Score                            Value                   Bar
================================ ======================= =========
line coverage                    99.5 % (1,463 of 1,470) 90 %
branch coverage                  97.8 % (611 of 625)     90 %
mutants, all modules             27 of 30                26 of 30
mutants, control logic           18 of 20                14 of 20
================================ ======================= =========

The five surviving mutants are listed in the following table.

======= ============================================================ ==================================================
Draw    Mutant                                                       Why no run sees it
======= ============================================================ ==================================================
all 1   test enable of the intake's CTX read-flag gate stuck at 1    the flag is clocked on every cycle, but reloads its
                                                                     own value (0) wherever the gate would be off
all 22  drain term of FRAG macro 3's chip enable stuck at 1          the macro reads on every idle cycle, but lookups
                                                                     and the write pipeline use the data on fixed
                                                                     cycles, which the extra reads do not change
all 11  clear condition of the shift-phase counter stuck at 1        changes only the gates that pulse while scan_en is 1
ctl 90  one gate's phase bit inverted in its test enable             as mutant 11
ctl 108 shift term of the fset flag gate's functional enable stuck   as mutant 11
        at 1
======= ============================================================ ==================================================

Mutants 1 and 22 change clock and macro activity, which no port shows. A
check of the gate enables and chip enables by their names is not open to the
bench, because sign-off does not let a bench reach inside the design, and it
runs the mutants on a flattened netlist in which the RTL's instance names are
gone.

Mutants 11, 90 and 108 change only which scan groups are clocked while
``scan_en`` is 1. The RTL has no chains, since they are stitched in the
layout, so a shift edge there makes a group's registers take their functional
next state, which the specification does not define at the ports. In the
netlist the ports carry chain data instead. The scan load of the capture-mode
phase therefore checks only what holds in both, that the macros keep their
contents and that the engine works after the resets, and those resets clear
what the three mutants change. The counter and the group phases are covered on
the layout netlist by the scan shift simulation, which loads and unloads every
chain and whose bad case is a counter fault. That simulation has not been run
on these mutants.

4 Not covered
=============

The following are not checked by the bench.

- The scheduler's choice between jobs of different connections. Taking TCP
  and RDMA jobs in turn is not checked (section 5.3), and taking a waiting
  regenerated range first is checked only in the job-boundary sweep. Only
  the watchdog would see a class of jobs left waiting elsewhere.
- Status counters wrapping at 2^32.
- Scan shift beyond the one scan load of the capture-mode phase, the
  shift-phase counter and the group phases (section 11), and a return from
  capture mode to functional mode. The bench cannot see the chains, so these
  belong to the scan shift simulation of the layout netlist.
- Whether an access that gets ERROR for its size or alignment leaves the
  register unchanged, reads of CTX_CMD, CTRL bits 31:1 and CREDIT bits 31:16,
  since the specification does not say what they hold.
- AHB-Lite bursts (SEQ and BUSY transfers) and other slaves driving the bus
  ready low.
- Dependence of seg_tvalid or dma_valid on inputs other than their own
  ready.
- Retransmits on a connection whose replies were lost in a core reset before
  it is set up again. The bench sets every such connection up again.
- The figures of section 12 under hosts of Interface Specification, section
  4.2 other than the eight of the dma_hosts run: other latencies, and
  owed-beat limits other than 18, 34 and 48. The bench's responder does not
  run limits above 48 beats, or none, since their responses can start more
  than the bench's 48 cycles after their requests (1.3). Apart from the
  egress cases of 1.7, whose responder is a host of section 4.2 with D = 1
  and ``dma_ready`` low above 48 owed beats, the other runs print no figure
  of section 12: most answer 32 cycles after each request with
  ``dma_ready`` high, and stress uses random latencies of 30 to 120 or 150
  to 400 cycles with gaps, outside section 4.2.
- Lane counts other than 2 and 5. The egress run is built with five lanes
  only, and every other run with two. Builds with ``TB_LANES`` 3 and 4 have
  run the egress cases by hand only. No run other than egress has been made
  on a five-lane build.
- Random start states of the design's registers and memories. Sign-off
  runs the bench on netlists from random and all-ones starts.
- A valid retransmit entry freed up to about 90 cycles late, since the
  bench frees it at its first regenerated beat (the margin that rtx_mixed
  prints).
- A request that comes within four cycles of its connection's set-up, which
  reads the previous context (section 6.1). The rtx_errors run waits for the
  context to read back first.
- Sign-off's netlist runs with this bench. By hand, the ahb and both_reset
  runs (with the scan load, where the ports carry chain data) and the rtx,
  rdma and workload runs passed on the flattened netlist of layout run 16,
  from random starts and, for ahb and both_reset, from all ones. The rtx
  run there takes 32 s instead of 7 s.
- The job-boundary windows rest on cycles probed on the RTL. The run checks
  the port events of a trial without a request against them, but a change of
  the design that moved the boundary without moving those events would move
  the windows unseen.
- Requests outstanding at the bound of 95 beats. The runs reach 64 beats
  requested and not yet arrived, but at most 91 beats in the requests
  outstanding (tcp), so no run drives the engine to the outstanding bound
  itself.
- The order of a regenerated range against job C in the trials around the
  dispatch of A's last segment. Each of those requests comes within 40
  cycles of the cycle in which C is taken, so section 6.4 lets the range
  wait behind C, and those trials check only the header beat and the order
  after A.
- Whether a lane holds two segments in the paced phase of tcp and at the
  fourth reset of core_reset. The ports do not show it, and only the probe
  counts it (1.5). A change of the lanes' timing could leave either case
  without a lane holding two, unseen by the sign-off bench. At the fourth
  reset both lanes held two in the four-state simulator but only lane 0 in
  Verilator, whose process order differs.
- The order of a set-up and an indirect write that meet on one connection
  (Interface Specification, section 7.3). No run sends the write while the
  set-up waits in the intake's operation register: with the intake's
  interlock for that case removed, the ahb run at seeds 1 to 3 still passes
  (design review, RV-1).
- A full payload FIFO. No run fills it: its level reached 57 in dma_hosts,
  so a slot written again right after it is read is not exercised (design
  review, RV-4).
- A core reset with both lanes holding two and ``seg_tready`` pacing the
  egress at the moment the reset acts. The bench holds ``seg_tready`` low for
  60 cycles first, so that no further beat leaves before the reset.

5 Open points
=============

Every run of the sign-off list passes on the current design in Verilator,
and so does the egress run of the five-lane build (seed 1). The behaviour
of the design recorded below is there because the specification does not
decide it.

A sweep of ``+response_queue``, the owed beats above which the workload's
responder holds ``dma_ready`` low (1.3), from 4 to 64 beats (hand runs,
Verilator, seed 1) gave the results in the following table.

=============== ======================= ========================================
Limit (beats)   egress_beats_per_kcycle Run
=============== ======================= ========================================
4 to 13         448 to 942              fails the bound: fewer beats owed than
                                        the 14 cycles of latency, so the stream
                                        idles (not a host of Interface
                                        Specification, section 4.2)
14 to 48        1000                    passes
49 to 64        --                      the testbench's responder does not run
                                        them
=============== ======================= ========================================

Every host of the dma_hosts run gives 1,000. A host that answers after 20
cycles and holds ``dma_ready`` low above 18 owed beats gives 910, since it
owes fewer beats than its latency and idles the stream itself. Section 4.2
does not count it among its hosts.

Section 6.4 gives at most 40 cycles from a request to its regeneration job
being ready, and the scheduler takes the job at its first job boundary after
that. In the rtx run the design sent the range behind job B in all 20 trials
whose request was transferred at or before the cut of job A's last segment,
with the first regenerated beat up to 207 cycles after the request. A hand
run with ``+boundary_early=50`` (Verilator, seed 1) shows where
this starts. A request transferred 34 or more cycles before the scheduler
takes its next job was sent at that boundary, and one transferred 33 cycles
before waited for one further job. In the cycles of 1.4 these are the
requests at 93 and 94 for a TCP job A, and at 81 and 82 for a Send. The
bench checks that the range leaves ahead of the second job after the
request where that job is taken more than 40 cycles after it, and ahead of
the first where the request came 40 cycles before it was taken.
