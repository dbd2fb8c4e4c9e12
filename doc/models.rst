===============================
Rosefish-TXE Protocol Models
===============================

1 Running the models
====================

Two Murphi models in ``model/`` check the ordering and replay protocol and
the FRAG and CTX read-modify-write pipelines. They are checked with rumur,
which is installed from the Debian package ``rumur`` (``make -C model tools``
runs ``apt-get install -y rumur``). ``model/run_model.sh`` generates each
verifier with ``rumur --threads 2 --deadlock-detection stuck``, compiles it
with ``cc -O2 -mcx16 -lpthread`` and runs it for at most 300 s. A missing
tool, a failed build or a run without a verdict within that time fails the
target. Outputs and logs go to ``build/model/``.

``make -C model`` runs both models and passes only when neither finds an
error. ``make -C model model-bad`` builds each broken variant listed in
section 5 by setting one constant of a model, and passes only when every
variant fails with the expected message. Every ``cover`` statement of a
model must be reached, or the run counts as an error.

The runs in the following table were made with ``make -C model`` on the
shared 15-core machine while other jobs were running.

============== ========= ========== ========
Model          Verdict   States     Time
============== ========= ========== ========
txe_messages   no error  6,390,077  108 s
txe_rmw        no error  1,294,290  50 s
============== ========= ========== ========

``make -C model model-bad`` took 124 s for all eleven variants, builds
included. Both were run on cores 8 and 9.

2 Message model
===============

2.1 Coverage
------------

``txe_messages.m`` follows the messages among the intake, chunk placer,
scheduler, lanes, DMA requester and responder, payload FIFO, egress,
retransmit requester and locator. Descriptors become TCP jobs, or RDMA Write
and Send jobs through the chunk placer. The scheduler takes a waiting
regeneration job first at each job boundary and otherwise takes TCP and RDMA
jobs in turn. It cuts segments into a short window, issues DMA requests in
segment order while the FIFO credit covers the whole request, and dispatches
segments round-robin to the lanes. The responder answers requests in order,
one beat at a time, and the FIFO is never back-pressured. Lanes read the FIFO
in dispatch order by passing a read turn. A lane holds up to two segments. It
takes the next one once its current segment has read all its payload, while
that segment's beats may still wait for egress, and the newer segment reads
only after the older one has finished. Egress takes whole segments from the
lanes in dispatch order, the older segment of a lane first. The locator keeps
a two-entry queue, sends one header beat on ID 1 per request and hands a
regeneration job to the scheduler, which holds two job entries. The requester
keeps at most two retransmits unfinished.

A message that arrives where its receiver has no room or is in the wrong
state stops the model with an error. This covers a regeneration job with no
free job entry, a payload beat into a full FIFO, a DMA request the responder
cannot track and a segment dispatched to a lane that is not free.

The checks are listed in the following table.

================ ============================================================
Property         Check
================ ============================================================
ownership        the credit equals the free FIFO room less the beats still
                 owed by DMA, each FIFO beat belongs to exactly one live
                 segment, and no beat is held twice
data             a lane reads only beats of its own segment, in beat order,
                 and a segment leaves only after all its payload was read
order            segments leave ID 0 in segment order, which is the DMA
                 request order, FIFO beats stay in segment order, the Send
                 of a reply leaves after its Write, header beats leave in
                 request order and before their regenerated segments
deadlock         a state with no enabled rule is an error unless all work
                 has drained, and every rule moves work forward, so a
                 reachable state that cannot drain is reported
================ ============================================================

The covers show that the run reaches a full FIFO while a retransmit waits,
a jumbo segment waiting for credit, both regeneration job entries in use, a
regeneration job waiting behind fetched segments, a header beat between two
beats of a segment, a retransmit of the jumbo segment and a lane reading its
next segment while the current one waits for egress.

2.2 Size
--------

The model is scaled down as shown in the following table.

===================== ========== ===========================================
Item                  Model      Engine
===================== ========== ===========================================
lanes                 2          LANES, 2 to 5
segments in a lane    2          2
FIFO credit           4 beats    64 beats
DMA request cap       2 beats    32 beats
scheduler window      2 segments not specified
retransmit queue      2          2
regeneration entries  2          2
unfinished limit      2          2
===================== ========== ===========================================

The workload is fixed. Reply 0 is a TCP reply of two segments with 2 and 1
payload beats, reply 1 is an RDMA reply with one Write of 1 beat and a Send,
and reply 2 is a TCP reply of one jumbo segment of 5 beats. The requester
makes at most three retransmit requests, each naming a TCP reply that has
left, from any of its segments to its end, and each may be an error.

2.3 Left out
------------

Segments are counted in payload beats. Bytes, record markers, header bytes,
metadata, chunk lists beyond one Write segment and the FRAG lookup are not
modeled. A model lane is free once its segment has read all its payload,
while the RTL also waits for the last beat's rotation and the first beat's
merge (Design Specification, section 1.2). The model's rule is the weaker
one, so it allows every order of messages that the RTL's rule allows. Whether
a request is an error is chosen by the requester. Timing is not modeled, so
the 11-cycle header bound and ``seg_tready`` appear only as free
interleaving. Resets, configuration, status counters and dropped beats are
not modeled.

3 Pipeline model
================

3.1 Coverage
------------

``txe_rmw.m`` steps the FRAG and CTX pipelines one clock cycle per rule
firing. Each table is one single-port macro shared by two connections, with
read data two cycles after the access. In each cycle the locator's read has
priority, a pending write-back comes next and a read-modify-write read comes
last. A pipeline has an input stage, a read stage and a merge stage. The
input stage takes a new operation in any cycle in which it is empty or its
operation reads the macro.

Each write-back is forwarded to every later read of the same row still
waiting for its data, the locator's reads included. The locator's data stage
also merges the fragment starts that are still in the FRAG pipeline, and the
CTX words of indirect writes anywhere in the CTX pipeline, and of a reply in
the merge stage. The locator reads FRAG and CTX in the same cycle, compares
two cycles later and answers in the third cycle.

Connection 0 takes replies of one or two fragments, AHB indirect writes
(one at a time) and lookups. A lookup names a start inside an unacknowledged
fragment whose FRAG write was transferred at least four cycles before the
lookup's read. The locator may read in every cycle, with two lookups in
flight. The oldest fragment may be acknowledged from the same point on.
Connection 1 only adds port traffic. Its FRAG writes carry one fixed start,
and its CTX read-modify-writes store its word unchanged.

The checks are listed in the following table.

=================== =========================================================
Property            Check
=================== =========================================================
no write lost       when no operation of a connection is pending, its FRAG
                    row and CTX word equal the result of every write in the
                    order of transfer
RMW read            each reply's read, after forwarding, equals the CTX word
                    with every earlier write applied
FRAG visibility     a lookup sees the write of its fragment, transferred
                    four or more cycles before the read
slot choice         the slot chosen by modular distance holds the start of
                    the fragment named by the lookup
CTX for the locator the mss field includes every indirect write that
                    entered before the request, and slot agrees with
                    next_seq
=================== =========================================================

The covers show a FRAG write held off by a locator read, two FRAG writes of
one row in flight, a reply reading before an indirect write of its
connection is stored, a lookup of a fragment whose write is still in the
pipeline, a lookup across the sequence wrap, and lookups while the next
fragment or an indirect write of the same connection is in flight.

3.2 Size
--------

The model is scaled down as shown in the following table. Two
unacknowledged fragments of period 2 span exactly half the sequence space,
so the modular compare works at its limit. In the engine eight fragments
span far less than 2^31.

====================== ========== ===========================================
Item                   Model      Engine
====================== ========== ===========================================
connections per macro  2          256 per bank
FRAG slots             2          8
sequence space         8          2^32
candidate limit        4          2^31
fragment period        2          F + 4
unacknowledged limit   2          8
lookups in flight      2          2
initial sequence       1          any
====================== ========== ===========================================

The initial sequence of 1 places a fragment across the wrap, from 7 to 0.

3.3 Left out
------------

The model leaves out the set-up fill of FRAG and the set-up write of CTX,
indirect CTX reads, the CHUNK and HDR tables, the header beat and the
regeneration job. Every fragment has the full period, so a reply never ends
in a short fragment. The values of connection 1 are not checked beyond
forwarding by row. The FRAG visibility check covers the slot of the named
fragment only. Core reset is not modeled.

With ``FRAG_LAG`` set to 1 in a copy of the model, run the same way, no
error was found in 1,630,216 states. The pipeline above therefore shows
every FRAG write transferred before the read's cycle, and the four cycles of
the unit contract hold with margin.

4 Decisions for the specification
==================================

The models rely on the following rules. The first column names the section
each rule belongs to, in the Rosefish-TXE Interface Specification (IS) or
the Rosefish-TXE Unit Interfaces (UI).

========== ==================================================================
Section    Rule
========== ==================================================================
IS 6.3     The header beat of a request leaves before the first regenerated
           segment of that request. The locator hands on the regeneration
           job only after egress has taken the header beat.
IS 6.4     A regenerated range is cut behind every segment already cut, so
           its DMA requests follow those of segments already fetched, and
           segment order, DMA request order and ID 0 order stay one order.
IS 4.2     FIFO credit is returned beat by beat as the lanes read, so a
           segment whose payload exceeds the FIFO streams through it.
IS 5.3     Taking TCP and RDMA jobs in turn does not wait for an empty
           class. The other class is taken when one has no job waiting.
UI 3.7     The scheduler holds one regeneration job entry for each
           retransmit the requester may keep unfinished, two in all, and
           takes ``lj`` without waiting.
UI 3.12    Egress takes whole segments from the lanes in dispatch order,
           never from whichever lane is ready first.
UI 3.11    Lanes read the FIFO in dispatch order by passing a read turn. A
           segment without payload passes the turn without reading. A lane
           takes its next segment only once its current one has read all
           its payload, so it holds two segments at most and reads for one
           segment at a time.
UI 3.2     The locator's CTX word includes every write that entered the
           pipeline before the request for mss, fexp and kind, which only
           set-up and indirect writes change. next_seq and slot may be stale
           by any number of cycles while lookups keep the macro busy, and
           the locator does not use them.
UI 3.4     The FRAG pipeline forwards each write-back to every later read of
           the row still waiting for data, and the locator's data stage
           merges every fragment start still in the pipeline. Both are
           needed for the four-cycle visibility.
UI 3.1     Indirect CTX writes enter the same pipeline, one at a time, and
           their word is forwarded from every stage.
UI 3       Each macro serves one access per cycle with the locator first,
           then the write-back, then the read of the next operation.
IS 8       A set-up sets the next FRAG slot to 0, so among slots that still
           hold the set-up sequence the lowest-slot rule picks slot 0, the
           slot of the first fragment.
========== ==================================================================

5 Counterexamples
=================

5.1 Found while writing the models
----------------------------------

The first run of the message model failed with a regenerated segment that
left before the header beat of its request. The locator had handed on the
regeneration job while the header beat still waited at egress. The rule of
IS 6.3 in section 4 removes it. The testbench case holds ``seg_tready`` low
from a retransmit request until the regenerated segment is ready, then
checks that the header beat leaves first.

The pipeline model with ``SEQ_CHECK`` set, the unit contract for the
locator's CTX read as written, fails. A reply enters the CTX pipeline and
the locator reads in each of the following cycles. The reply cannot read the
macro before the answer to the first of those reads is due. With ``CTX_LAG`` set to 6 in a copy of
the model the check still fails, because lookups in every cycle hold the
reply off. This led to the rule for UI 3.2 in section 4. The unit test for
``txe_locate`` drives a reply one cycle before a lookup of the same
connection and checks that the header beat and the regeneration job do not
depend on next_seq or slot.

5.2 Broken variants
-------------------

Each variant in the following table is run by ``make -C model model-bad``
and fails with the message shown. The variant sets the constant named in the
first column, and the last column is the testbench case it should become.

=============== ============================== ===============================
Variant         Change and failure             Testbench case
=============== ============================== ===============================
messages BUG 1  The regenerated range is       A retransmit while segments
                dispatched ahead of segments   already fetched wait for
                already fetched. A lane reads  dispatch, with the payload
                a FIFO beat of another         checked byte for byte.
                segment.
messages BUG 2  DMA requests are not capped.   A jumbo MSS run with more than
                A 5-beat segment never gets    64 payload beats in one
                its credit of 4 beats and the  segment.
                model deadlocks.
messages BUG 3  The scheduler has one          Two retransmits back to back
                regeneration job entry. The    while a long job is being cut.
                second job finds no free
                entry.
messages BUG 4  Egress takes any ready lane.   Back-to-back TCP and RDMA
                A segment leaves out of        replies with slow DMA, with
                segment order.                 the order of Writes, Send and
                                               TCP segments checked.
messages BUG 5  A lane takes its next segment  Back-to-back segments with
                before the current one has     slow DMA responses, so that a
                read its payload, and the      lane still waits for payload
                newer one reads at once. A     when its next segment comes,
                lane reads a FIFO beat of      with the payload checked byte
                another segment.               for byte.
rmw BUG 1       A write-back is not forwarded  Fragment starts of one
                to the next write of its row.  connection in consecutive
                A FRAG write is lost.          cycles, then a retransmit of
                                               each fragment.
rmw BUG 2       An AHB write is stored         An indirect CTX write racing
                straight into CTX. The reply   a reply on the same
                in flight writes the old word  connection.
                back and the AHB write is
                lost.
rmw BUG 3       The source allows one          Eight unacknowledged
                fragment more than there are   fragments and a retransmit of
                slots. The lookup misses the   the oldest.
                start of the oldest
                unacknowledged fragment.
rmw BUG 4       The locator compares by        A retransmit inside a fragment
                magnitude. No fragment is      that starts before the 2^32
                found for a start just after   wrap and ends after it.
                the wrap.
rmw BUG 5       The locator takes no FRAG      Two retransmits back to back
                forwarding. A lookup misses a  just after a new fragment
                write transferred four cycles  start, with FRAG writes of
                before its read.               another connection queued.
rmw SEQ_CHECK   The locator's next_seq is      The unit test of section 5.1.
                checked as the unit contract
                states. A reply that entered
                before the request is missing.
=============== ============================== ===============================
