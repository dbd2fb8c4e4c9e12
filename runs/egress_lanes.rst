.. ------------------------------------------------------------------
..  egress_lanes.rst   Two lanes at one egress beat a cycle
.. ------------------------------------------------------------------

======================================
Two lanes at one egress beat a cycle
======================================

With two lanes the workload run gave 800 egress beats in 1,000 cycles of
back-to-back 256-byte segments, against the specification's goal of 1,000.
Each lane spent 10 cycles on a 4-beat segment and took the next one only
after its last beat had left. The lane now takes its next segment as soon as
the current one's last beat has been rotated, which brings a 4-beat segment
down to 8 cycles a lane and the workload to 1,000.

1 Trace
=======

The workload run was traced in the four-state simulator with a probe bound
into the testbench from the build folder, which prints lane 0's stage valids,
FIFO reads and token, the HDR response and the egress take on every core
cycle. The following table gives one 4-beat segment of lane 0 on the frozen
RTL, dispatched in core cycle 297. The segment dispatched in cycle 307 starts
with the header image and has the same timing, with its HDR response in
cycle 309.

=====  ==========  =====================================================
Cycle  Run cycle   Step
=====  ==========  =====================================================
0      297         dispatch, taken because busy fell with the last take
1      298         first FIFO read (token held since 296), beat 0 walked
2      299         FIFO macro access, second read
3      300         read data registered in the wrapper, lands at the end
4      301         beat 0 rotated by the 32- to 4-byte shifts
5      302         beat 0 merged (2- and 1-byte shifts, marker bytes)
6 - 9  303 - 306   beats 0 to 3 on the chain, taken by the egress
=====  ==========  =====================================================

One cycle goes to the dispatch, three to the FIFO read and its latency, one
to the rotation, one to the marker merge and four to the hand-over of the
beats. The HDR read is requested with the dispatch and lands in cycle 2,
inside the FIFO latency, and the read token is already at the lane, so
neither adds a cycle. The lane's front stages are idle from cycle 8, and the
six set-up cycles were spent while no beat of the lane was on the chain::

    T 305|... L0 ld=0 bsy=1 tok=0 fch=0 ... wa=0 sv=0 cv=0 rf=0 av=1 mf=1 ov=1 tk=1
    T 306|... L0 ld=0 bsy=1 tok=1 fch=0 ... wa=0 sv=0 cv=0 rf=0 av=0 mf=0 ov=1 tk=1 lst=1
    T 307|... L0 ld=1 bsy=0 tok=1 fch=0 ... wa=0 sv=0 cv=0 rf=0 av=0 mf=0 ov=0 tk=0

2 Change
========

The lane is split into a set-up part (walk, shape, control stage, FIFO reads
and the beat queue) and a beat part (aligned and output registers).
``seg_ready`` is high when the set-up part is free, that is when no beat is
waiting to be walked, shaped or rotated, the read token has been passed on
for the segment, and its first beat has been merged. The chain takes its
metadata from a new copy in the beat part, loaded from the set-up part's
descriptor on the edge at which a segment's first beat enters the output
register, so a segment taken behind it cannot change the metadata of beats
still on the chain. The busy flag is gone, and the state gate now opens on
the OR of the stage valids. The copy's clock gate is placed in the scan group
before the lane's own (group 3 for lane 0 and group 0 for lane 1), because in
the lane's group it widened the spread of the groups' flops to 4.9 %, close
to the 5 % limit. No port of ``txe`` changed, and no new gate enable depends
on a port.

The traced lane now takes segments in cycles 299, 307 and 315, eight cycles
apart, with the next dispatch in the cycle after the last rotation::

    T 307|... L0 ld=1 sr=1 fr=0 tok=0 fch=0 ... wa=0 sv=0 cv=0 rf=0 av=1 mf=1 ov=1 tk=1

The message model's lanes hold two segments in the same way, and a new
broken variant (BUG 5) lets a lane take a segment before the current one has
read its payload.

3 Figures
=========

The following table compares the frozen RTL with the change. Bench figures
are from the sign-off bench run (``signoff run signoff/txe.toml --only
bench``), which builds the testbench in Verilator. Synthesis is ``make synth``
on cores 8 and 9, the frozen RTL through ``SOURCES`` with its own lane file.

===================================  ===============  ===============
Figure                               Frozen RTL       Change
===================================  ===============  ===============
egress_beats_per_kcycle              800              1,000
lane_cycles_per_segment              6.99             6.00
retransmit_latency_cycles            9                9
bench runs passing, sign-off bench   12 of 12         11 of 12
bench runs passing, four-state       12 of 12         12 of 12
mutants, full draw                   26 of 30         26 of 30
mutants, control draw                18 of 20         18 of 20
synthesized cells                    73,161           73,680
flops                                22,170           22,462
cell and macro area (um2)            34,083.5         34,171.7
scan group flop spread               4.1 %            1.7 %
layout estimate slack (ps)           +17.1            +5.0
message model states                 5,582,062        6,390,077
===================================  ===============  ===============

The cell count rises by 519 (0.71 %) and the area by 0.26 %. The flops rise
by 146 a lane, 145 of them the metadata copy. The group spread is the
difference between the largest and smallest group over their mean, counted
from the synthesized register record. The size figure of 72,457 cells in the
sign-off record of layout run 16 is counted by sign-off, and ``make synth``
gives 73,161 for the same RTL here. At the frozen outline the added area
moves the starting utilization from about 63.0 % to about 63.2 %, estimated
from the synthesized area and not placed. The estimate's worst path is the
scheduler's queue head to ``lane_seg`` in both runs, logic that the change
does not touch, and its slack moved between +5.0 and +17.1 ps across the
three syntheses made here.

The frozen RTL's mutant scores are those of the layout run 16 sign-off. The
change's scores in this table were first taken on a run list without
fabric_reset; section 5 gives those of the full list. The frozen RTL's model count is that of the message model
before the change, and the change's is from ``make model``, which passes
both models and whose run is now recorded in Rosefish-TXE Protocol Models,
section 1. ``make -C model model-bad`` fails every variant, BUG 5 included
(a lane reads a FIFO beat of another segment).

4 Review cases
==============

The probe for the cases of the design review (Rosefish-TXE Design Review,
section 3) counts, in every bench run, loads of a 64-byte segment behind
another in the beat part, markers at the first byte of a segment, cut by its
end or begun before it, segments that end inside a fragment, loads where the
retransmit flag changes with beats on the chain, and header beats taken
while a segment beat waits. It was run in the four-state simulator at seed 1
and is not part of the repository.

It also counted cycles with ``seg_tready`` low and resets while the set-up
part was busy and a beat was in the beat part, which can be a single
segment. A second probe counts a lane as holding two segments from the load
of the second until the last beat of the first is taken, and it gave the
counts of LO-5 and LO-6. It also measured the cycles from each load to the
next ``seg_ready``, as in these lines of the stress run::

    HOLD A payload N=1 reads=1 entry=0 hold=6 rot=4 merge=5 : 454
    HOLD A payload N=4 reads=4 entry=0 hold=8 rot=7 merge=5 : 6
    HOLD B nopayload kind=2 N=1 entry=1 fetch=0 token_late=0 hold=5 rot=3 merge=4 : 11
    OVERLAP resets=1 reset_two=0 reset_active=0 ready_low=5659 ready_low_two=606 forced_low=0 two_cycles=1551

The following table gives what the second probe found over the twelve runs
at seed 1.

=====================================  ===========================================
Case                                   Runs
=====================================  ===========================================
``seg_tready`` low with a beat         stress 5,659 (606), stress ``+long_latency``
waiting (with a lane holding two)      2,144 (265), rtx 1,849 (0), others 0
core resets with a lane holding two    none. core_reset and both_reset reset 3
                                       times each while a lane is busy.
set-up time with the payload in the    max(N + 4, 6) cycles for all 6,760 such
FIFO, the token held and the egress    segments, N from 1 to 64
keeping up
set-up time without a FIFO beat,       5 cycles for all 392 such segments
token held
=====================================  ===========================================

The other 5,893 segments waited for the token, for FIFO data or for the
egress. With the second probe holding ``seg_tready`` low for one cycle in
front of every beat, all twelve runs passed the bench's checks, and the
workload gave 500 beats in its window. Across seeds 2 to 8 of core_reset and
both_reset, only both_reset at seed 3 reset while a lane held two segments,
and it passed. These are probe runs from the build folder, not bench runs.

The runs do see the hazards of these cases. A copy of the lane that puts the
set-up part's metadata on the chain, as before the change, fails workload,
tcp and stress with a wrong ``seg_tuser``. A copy that reads the FIFO
without checking its beat queue's room passes tcp with ``seg_tready`` high,
and fails it with the low cycle in front of every beat::

    BENCH FAIL at 204.078 ns, core cycle 301, test tcp seed 1: seg_tdata
    byte 0 of beat 5 is 06, expected fb, in segment kind 0 rtx 0 last 1 ...

5 Bench, placement and open items
=================================

The fabric_reset run first failed in the sign-off bench::

    BENCH FAIL at 1145.820 ns, core cycle 1690, test fabric_reset seed 1:
    testbench: no descriptor was waiting across the fabric reset

This was the testbench's own check that its stimulus reached the intended
state. An RDMA train had begun before CTRL.enable fell, and a train already
started is taken whole (Interface Specification, section 2.2, which now
says so), so no whole descriptor waited. The testbench now queues a whole
set-up on an idle connection once the reset values have landed. The
workload's responder also changed: the engine can request two payload beats
a cycle against the stream's one, so with ``dma_ready`` held high no
responder kept every response within 48 cycles (worst 54). It now holds
``dma_ready`` low while it owes more than 48 beats (Interface Specification,
section 4.2). The testbench checks the two-lane bound as 1,000, drives
``seg_tready`` low for one cycle at every beat in the tcp run and resets
the core in core_reset while a lane holds two segments.

The following table gives the results on the change.

===================================  ===============================
Check                                Result
===================================  ===============================
bench, 12 runs, both simulators      12 pass
egress beats per 1,000 cycles        1,000
retransmit latency                   9 cycles
mutants                              26 of 30 and 18 of 20
line and branch coverage             99.5 % and 97.8 %
placed WNS at SS (layout run 22)     +21.4 ps
starting utilization (run 22)        63.9 % of the core, placed
===================================  ===============================

Two workload variants outside the sign-off list, with the responder queue
set to 18 and 34 beats, give 999 beats. The lost cycle is a dispatch that
waits for the HDR port behind the intake's header write (design review
LO-7 and LO-10). They stay in the Test Plan as listed misses. The workload
reaches 1,000 exactly, so any lost cycle in its window fails the bound.

6 Decision
==========

The change meets the egress goal with every bench run passing, keeps the
mutant scores and the retransmit latency, places with +21.4 ps at SS at
the frozen outline, and adds 0.71 % of cells. It is kept. Its layouts are
recorded in ``closure_lanes.rst``.
