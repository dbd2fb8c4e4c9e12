-- ----------------------------------------------------------------------
--  txe_messages.m   Ordering and replay among the TXE units
-- ----------------------------------------------------------------------

const
  LANES      : 2;
  FIFO_BEATS : 4;
  DMA_BEATS  : 2;
  SEG_SLOTS  : 2;
  RTX_QUEUE  : 2;
  RTX_JOBS   : 2;
  RTX_LIMIT  : 2;
  RTX_TOTAL  : 3;
  REPLIES    : 3;
  MAX_SEGS   : 2;
  MAX_BEATS  : 5;
  SERIALS    : 16;

  -- Broken variants for the model-bad target
  --   1  regeneration job dispatched ahead of fetched segments
  --   2  DMA requests not capped at DMA_BEATS
  --   3  one regeneration job entry in the scheduler
  --   4  egress takes whichever lane is ready
  --   5  lane takes its next segment before the current one has read
  BUG        : 0;

type
  reply_t  : 0..REPLIES-1;
  lane_t   : 0..LANES-1;
  beats_t  : 0..MAX_BEATS;
  serial_t : 0..SERIALS-1;
  segs_t   : 0..MAX_SEGS;
  index_t  : 0..MAX_SEGS-1;
  req_t    : 0..RTX_TOTAL-1;
  fill_t   : 0..FIFO_BEATS;
  credit_t : 0..FIFO_BEATS;

  job_kind : enum { TcpJob, WriteJob, SendJob, RegenJob };

  job_rec : record
    kind  : job_kind;
    reply : reply_t;
    next  : segs_t;
    req   : req_t;
  end;

  seg_rec : record
    serial : serial_t;
    kind   : job_kind;
    reply  : reply_t;
    index  : index_t;
    beats  : beats_t;
    last   : boolean;
    req    : req_t;
  end;

  slot_rec : record
    seg   : seg_rec;
    asked : beats_t;
    sent  : boolean;
  end;

  dma_rec : record
    serial : serial_t;
    first  : beats_t;
    beats  : beats_t;
  end;

  beat_rec : record
    serial : serial_t;
    index  : beats_t;
  end;

  -- Part 0 is the segment whose beats leave next, part 1 the segment
  -- taken behind it
  part_rec : record
    seg       : seg_rec;
    read      : beats_t;
    read_done : boolean;
    out       : beats_t;
    buffered  : boolean;
  end;

  part_t : 0..1;

  lane_rec : record
    held : 0..2;
    part : array [part_t] of part_rec;
  end;

  rtx_rec : record
    req         : req_t;
    reply       : reply_t;
    first       : index_t;
    failed      : boolean;
    header_sent : boolean;
  end;

  request_state : enum { Unused, Open, Closed };

var
  -- intake and chunk placer
  desc_next    : 0..REPLIES;
  tj           : record valid : boolean; job : job_rec; end;
  rj           : record valid : boolean; reply : reply_t; end;
  chunk_step   : 0..2;
  cj           : record valid : boolean; job : job_rec; end;

  -- scheduler
  current      : record valid : boolean; job : job_rec; end;
  store        : array [0..RTX_JOBS-1] of job_rec;
  stored       : 0..RTX_JOBS;
  rdma_turn    : boolean;
  slots        : array [0..SEG_SLOTS-1] of slot_rec;
  filled       : 0..SEG_SLOTS;
  credit       : credit_t;
  dispatch     : lane_t;
  serial       : serial_t;

  -- DMA and payload FIFO
  dma          : record valid : boolean; req : dma_rec; end;
  pending      : array [0..FIFO_BEATS-1] of dma_rec;
  pending_count : fill_t;
  answered     : beats_t;
  fifo         : array [0..FIFO_BEATS-1] of beat_rec;
  fifo_count   : fill_t;

  -- lanes and egress
  lanes        : array [lane_t] of lane_rec;
  read_turn    : lane_t;
  out_turn     : lane_t;
  mid_packet   : boolean;

  -- locator and requester
  rtx_queue    : array [0..RTX_QUEUE-1] of rtx_rec;
  rtx_count    : 0..RTX_QUEUE;
  lj           : record valid : boolean; job : job_rec; end;
  hb           : record valid : boolean; req : req_t; failed : boolean; end;
  requests     : array [req_t] of request_state;
  next_req     : 0..RTX_TOTAL;
  unfinished   : 0..RTX_LIMIT;

  -- observer at egress
  next_out     : serial_t;
  left         : array [reply_t] of segs_t;
  next_hb      : 0..RTX_TOTAL;
  hb_left      : array [req_t] of boolean;

-- ----------------------------------------------------------------------
--  Workload
-- ----------------------------------------------------------------------

function is_tcp(reply : reply_t) : boolean;
begin
  return reply != 1;
end;

function job_segs(kind : job_kind; reply : reply_t) : segs_t;
begin
  switch kind
  case TcpJob, RegenJob:
    if reply = 0 then return 2; else return 1; end;
  case WriteJob, SendJob:
    return 1;
  end;
end;

-- Reply 2 carries one jumbo segment larger than the FIFO credit
function seg_beats(kind : job_kind; reply : reply_t; index : index_t) : beats_t;
begin
  switch kind
  case TcpJob, RegenJob:
    if reply = 0 then
      if index = 0 then return 2; else return 1; end;
    else
      return 5;
    end;
  case WriteJob:
    return 1;
  case SendJob:
    return 0;
  end;
end;

function out_beats(seg : seg_rec) : beats_t;
begin
  if seg.beats = 0 then return 1; else return seg.beats; end;
end;

-- ----------------------------------------------------------------------
--  Helpers
-- ----------------------------------------------------------------------

function next_lane(l : lane_t) : lane_t;
begin
  if l = LANES-1 then return 0; else return l+1; end;
end;

function live_owners(owner : serial_t) : 0..SEG_SLOTS+2*LANES;
var count : 0..SEG_SLOTS+2*LANES;
begin
  count := 0;
  for i := 0 to SEG_SLOTS-1 do
    if i < filled then
      if !slots[i].sent & slots[i].seg.serial = owner then
        count := count + 1;
      end;
    end;
  end;
  for l : lane_t do
    for p : part_t do
      if p < lanes[l].held then
        if lanes[l].part[p].seg.serial = owner then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function pending_beats() : 0..FIFO_BEATS*MAX_BEATS;
var count : 0..FIFO_BEATS*MAX_BEATS;
begin
  count := 0;
  for i := 0 to FIFO_BEATS-1 do
    if i < pending_count then count := count + pending[i].beats; end;
  end;
  if dma.valid then count := count + dma.req.beats; end;
  return count - answered;
end;

function first_unasked() : 0..SEG_SLOTS;
var i : 0..SEG_SLOTS;
begin
  i := 0;
  while i < filled & slots[i].asked = slots[i].seg.beats do i := i + 1; end;
  return i;
end;

function ask_beats(i : 0..SEG_SLOTS-1) : beats_t;
var beats : beats_t;
begin
  beats := slots[i].seg.beats - slots[i].asked;
  if BUG != 2 & beats > DMA_BEATS then beats := DMA_BEATS; end;
  return beats;
end;

function open_requests() : 0..RTX_TOTAL;
var count : 0..RTX_TOTAL;
begin
  count := 0;
  for r : req_t do
    if requests[r] = Open then count := count + 1; end;
  end;
  return count;
end;

procedure drop_slot(i : 0..SEG_SLOTS-1);
begin
  for k := 0 to SEG_SLOTS-2 do
    if k >= i & k+1 < filled then slots[k] := slots[k+1]; end;
  end;
  filled := filled - 1;
  undefine slots[filled];
end;

-- Scheduler takes a regeneration job from the locator
procedure take_regen(job : job_rec);
begin
  if stored >= RTX_JOBS | (BUG = 3 & stored >= 1) then
    error "regeneration job with no free job entry";
  end;
  store[stored] := job;
  stored := stored + 1;
end;

-- Payload beat arrives at the FIFO
procedure fifo_push(beat : beat_rec);
begin
  if fifo_count = FIFO_BEATS then
    error "payload beat with the FIFO full";
  end;
  fifo[fifo_count] := beat;
  fifo_count := fifo_count + 1;
end;

-- A lane takes its next segment once the current one has read all its
-- payload, while that segment's beats may still wait for egress
function lane_free(l : lane_t) : boolean;
begin
  return lanes[l].held = 0 |
         (lanes[l].held = 1 & (lanes[l].part[0].read_done | BUG = 5));
end;

-- The part that reads: the newer one once the older has read everything
function reading_part(l : lane_t) : part_t;
begin
  if lanes[l].held = 2 & (lanes[l].part[0].read_done | BUG = 5) then
    return 1;
  else
    return 0;
  end;
end;

-- Lane takes a segment from the scheduler
procedure lane_take(l : lane_t; seg : seg_rec);
var p : part_t;
begin
  if !lane_free(l) then
    error "segment dispatched to a busy lane";
  end;
  p := lanes[l].held;
  lanes[l].part[p].seg := seg;
  lanes[l].part[p].read := 0;
  lanes[l].part[p].read_done := false;
  lanes[l].part[p].out := 0;
  lanes[l].part[p].buffered := false;
  lanes[l].held := lanes[l].held + 1;
end;

-- Egress observer for the end of a segment on ID 0
procedure segment_left(seg : seg_rec);
begin
  if seg.kind = SendJob & left[seg.reply] = 0 then
    error "RDMA Send left before the Writes of its reply";
  end;
  if seg.serial != next_out then
    error "segment left out of segment order";
  end;
  next_out := next_out + 1;

  switch seg.kind
  case TcpJob, WriteJob:
    left[seg.reply] := left[seg.reply] + 1;
  case SendJob:
  case RegenJob:
    if !hb_left[seg.req] then
      error "regenerated segment left before its header beat";
    end;
    if seg.last then
      if requests[seg.req] != Open then
        error "regenerated range finished twice";
      end;
      requests[seg.req] := Closed;
      unfinished := unfinished - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------
--  Start
-- ----------------------------------------------------------------------

startstate
begin
  desc_next := 0;
  tj.valid := false; undefine tj.job;
  rj.valid := false; undefine rj.reply;
  chunk_step := 0;
  cj.valid := false; undefine cj.job;

  current.valid := false; undefine current.job;
  undefine store;
  stored := 0;
  rdma_turn := false;
  undefine slots;
  filled := 0;
  credit := FIFO_BEATS;
  dispatch := 0;
  serial := 0;

  dma.valid := false; undefine dma.req;
  undefine pending;
  pending_count := 0;
  answered := 0;
  undefine fifo;
  fifo_count := 0;

  for l : lane_t do
    undefine lanes[l];
    lanes[l].held := 0;
  end;
  read_turn := 0;
  out_turn := 0;
  mid_packet := false;

  undefine rtx_queue;
  rtx_count := 0;
  lj.valid := false; undefine lj.job;
  hb.valid := false; undefine hb.req; undefine hb.failed;
  for r : req_t do requests[r] := Unused; hb_left[r] := false; end;
  next_req := 0;
  unfinished := 0;

  next_out := 0;
  for r : reply_t do left[r] := 0; end;
  next_hb := 0;
end;

-- ----------------------------------------------------------------------
--  Intake and chunk placer
-- ----------------------------------------------------------------------

rule "intake takes a reply"
  desc_next < REPLIES &
  (is_tcp(desc_next) -> !tj.valid) &
  (!is_tcp(desc_next) -> !rj.valid)
==>
begin
  if is_tcp(desc_next) then
    tj.valid := true;
    tj.job.kind := TcpJob;
    tj.job.reply := desc_next;
    tj.job.next := 0;
    undefine tj.job.req;
  else
    rj.valid := true;
    rj.reply := desc_next;
  end;
  desc_next := desc_next + 1;
end;

rule "chunk placer sends a job"
  rj.valid & !cj.valid
==>
begin
  cj.valid := true;
  cj.job.reply := rj.reply;
  cj.job.next := 0;
  undefine cj.job.req;
  if chunk_step = 0 then
    cj.job.kind := WriteJob;
    chunk_step := 1;
  else
    cj.job.kind := SendJob;
    chunk_step := 0;
    rj.valid := false;
    undefine rj.reply;
  end;
end;

-- ----------------------------------------------------------------------
--  Scheduler
-- ----------------------------------------------------------------------

rule "scheduler takes a regeneration job"
  lj.valid
==>
begin
  take_regen(lj.job);
  lj.valid := false;
  undefine lj.job;
end;

rule "scheduler starts a job"
  !current.valid & (stored > 0 | tj.valid | cj.valid)
==>
begin
  current.valid := true;
  if stored > 0 then
    current.job := store[0];
    for i := 0 to RTX_JOBS-2 do
      if i+1 < stored then store[i] := store[i+1]; end;
    end;
    stored := stored - 1;
    undefine store[stored];
  elsif cj.valid & (rdma_turn | !tj.valid) then
    current.job := cj.job;
    cj.valid := false;
    undefine cj.job;
    rdma_turn := false;
  else
    current.job := tj.job;
    tj.valid := false;
    undefine tj.job;
    rdma_turn := true;
  end;
end;

rule "scheduler cuts a segment"
  current.valid & filled < SEG_SLOTS
==>
var seg   : seg_rec;
    place : 0..SEG_SLOTS;
begin
  alias job : current.job do
    seg.serial := serial;
    seg.kind := job.kind;
    seg.reply := job.reply;
    seg.index := job.next;
    seg.beats := seg_beats(job.kind, job.reply, job.next);
    seg.last := job.next + 1 = job_segs(job.kind, job.reply);
    if job.kind = RegenJob then seg.req := job.req; else undefine seg.req; end;
    serial := serial + 1;

    -- Variant 1 puts the range ahead of fetched segments
    place := filled;
    if BUG = 1 & job.kind = RegenJob then
      for i := SEG_SLOTS-1 to 0 by -1 do
        if i < filled & !slots[i].sent then place := i; end;
      end;
      for i := SEG_SLOTS-1 to 1 by -1 do
        if i > place & i <= filled then slots[i] := slots[i-1]; end;
      end;
    end;
    slots[place].seg := seg;
    slots[place].asked := 0;
    slots[place].sent := false;
    filled := filled + 1;

    if seg.last then
      current.valid := false;
      undefine current.job;
    else
      job.next := job.next + 1;
    end;
  end;
end;

rule "scheduler issues a DMA request"
  !dma.valid & first_unasked() < filled & ask_beats(first_unasked()) <= credit
==>
var i     : 0..SEG_SLOTS;
    beats : beats_t;
begin
  i := first_unasked();
  beats := ask_beats(i);
  alias entry : slots[i] do
    credit := credit - beats;
    dma.valid := true;
    dma.req.serial := entry.seg.serial;
    dma.req.first := entry.asked;
    dma.req.beats := beats;
    entry.asked := entry.asked + beats;
    if entry.sent & entry.asked = entry.seg.beats then drop_slot(i); end;
  end;
end;

ruleset l : lane_t do
  rule "scheduler dispatches a segment"
    l = dispatch & lane_free(l) &
    exists i : 0..SEG_SLOTS-1 do i < filled & !slots[i].sent end
  ==>
  var i : 0..SEG_SLOTS;
  begin
    i := 0;
    while slots[i].sent do i := i + 1; end;
    lane_take(l, slots[i].seg);
    slots[i].sent := true;
    if slots[i].asked = slots[i].seg.beats then drop_slot(i); end;
    dispatch := next_lane(l);
  end;
end;

-- ----------------------------------------------------------------------
--  DMA responder
-- ----------------------------------------------------------------------

rule "DMA takes a request"
  dma.valid
==>
begin
  if pending_count = FIFO_BEATS then
    error "DMA request with no room to track it";
  end;
  pending[pending_count] := dma.req;
  pending_count := pending_count + 1;
  dma.valid := false;
  undefine dma.req;
end;

rule "DMA sends a payload beat"
  pending_count > 0
==>
var beat : beat_rec;
begin
  beat.serial := pending[0].serial;
  beat.index := pending[0].first + answered;
  fifo_push(beat);
  answered := answered + 1;
  if answered = pending[0].beats then
    for i := 0 to FIFO_BEATS-2 do
      if i+1 < pending_count then pending[i] := pending[i+1]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
    answered := 0;
  end;
end;

-- ----------------------------------------------------------------------
--  Lanes
-- ----------------------------------------------------------------------

ruleset l : lane_t do
  rule "lane reads a payload beat"
    lanes[l].held > 0 & read_turn = l &
    !lanes[l].part[reading_part(l)].buffered &
    lanes[l].part[reading_part(l)].read < lanes[l].part[reading_part(l)].seg.beats &
    fifo_count > 0
  ==>
  begin
    alias lane : lanes[l].part[reading_part(l)] do
      if fifo[0].serial != lane.seg.serial then
        error "lane read a FIFO beat of another segment";
      end;
      if fifo[0].index != lane.read then
        error "lane read its payload beats out of order";
      end;
      for i := 0 to FIFO_BEATS-2 do
        if i+1 < fifo_count then fifo[i] := fifo[i+1]; end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      credit := credit + 1;
      lane.read := lane.read + 1;
      lane.out := lane.out + 1;
      lane.buffered := true;
      if lane.read = lane.seg.beats then
        lane.read_done := true;
        read_turn := next_lane(l);
      end;
    end;
  end;

  -- A segment without payload still passes the read turn
  rule "lane composes a beat without payload"
    lanes[l].held > 0 & read_turn = l &
    !lanes[l].part[reading_part(l)].buffered &
    lanes[l].part[reading_part(l)].seg.beats = 0 &
    lanes[l].part[reading_part(l)].out = 0
  ==>
  begin
    alias lane : lanes[l].part[reading_part(l)] do
      lane.out := 1;
      lane.buffered := true;
      lane.read_done := true;
      read_turn := next_lane(l);
    end;
  end;
end;

-- ----------------------------------------------------------------------
--  Egress
-- ----------------------------------------------------------------------

ruleset l : lane_t do
  rule "egress sends a segment beat on ID 0"
    lanes[l].held > 0 & lanes[l].part[0].buffered &
    (l = out_turn | (BUG = 4 & !mid_packet))
  ==>
  begin
    alias lane : lanes[l].part[0] do
      lane.buffered := false;
      if lane.out = out_beats(lane.seg) then
        if !lane.read_done then
          error "segment left before its payload was read";
        end;
        segment_left(lane.seg);
        if lanes[l].held = 2 then
          lanes[l].part[0] := lanes[l].part[1];
          undefine lanes[l].part[1];
        else
          undefine lanes[l].part[0];
        end;
        lanes[l].held := lanes[l].held - 1;
        mid_packet := false;
        out_turn := next_lane(l);
      else
        mid_packet := true;
        out_turn := l;
      end;
    end;
  end;
end;

rule "egress sends a header beat on ID 1"
  hb.valid
==>
begin
  if hb.req != next_hb then
    error "header beats left out of request order";
  end;
  next_hb := next_hb + 1;
  hb_left[hb.req] := true;
  if hb.failed then
    requests[hb.req] := Closed;
    unfinished := unfinished - 1;
  end;
  hb.valid := false;
  undefine hb.req;
  undefine hb.failed;
end;

-- ----------------------------------------------------------------------
--  Retransmit requester and locator
-- ----------------------------------------------------------------------

ruleset reply : reply_t; first : index_t; failed : boolean do
  rule "requester sends a retransmit"
    is_tcp(reply) & left[reply] = job_segs(TcpJob, reply) &
    first < job_segs(TcpJob, reply) &
    next_req < RTX_TOTAL & unfinished < RTX_LIMIT & rtx_count < RTX_QUEUE
  ==>
  begin
    rtx_queue[rtx_count].req := next_req;
    rtx_queue[rtx_count].reply := reply;
    rtx_queue[rtx_count].first := first;
    rtx_queue[rtx_count].failed := failed;
    rtx_queue[rtx_count].header_sent := false;
    rtx_count := rtx_count + 1;
    requests[next_req] := Open;
    next_req := next_req + 1;
    unfinished := unfinished + 1;
  end;
end;

rule "locator sends a header beat"
  rtx_count > 0 & !rtx_queue[0].header_sent & !hb.valid
==>
begin
  hb.valid := true;
  hb.req := rtx_queue[0].req;
  hb.failed := rtx_queue[0].failed;
  rtx_queue[0].header_sent := true;
end;

-- The header beat has left once egress has taken it
rule "locator hands on the retransmit"
  rtx_count > 0 & rtx_queue[0].header_sent & !hb.valid &
  (!rtx_queue[0].failed -> !lj.valid)
==>
begin
  if !rtx_queue[0].failed then
    lj.valid := true;
    lj.job.kind := RegenJob;
    lj.job.reply := rtx_queue[0].reply;
    lj.job.next := rtx_queue[0].first;
    lj.job.req := rtx_queue[0].req;
  end;
  for i := 0 to RTX_QUEUE-2 do
    if i+1 < rtx_count then rtx_queue[i] := rtx_queue[i+1]; end;
  end;
  rtx_count := rtx_count - 1;
  undefine rtx_queue[rtx_count];
end;

-- ----------------------------------------------------------------------
--  Properties
-- ----------------------------------------------------------------------

function quiet() : boolean;
begin
  return desc_next = REPLIES & !tj.valid & !rj.valid & !cj.valid &
         !current.valid & stored = 0 & filled = 0 & !dma.valid &
         pending_count = 0 & fifo_count = 0 &
         (forall l : lane_t do lanes[l].held = 0 end) &
         rtx_count = 0 & !lj.valid & !hb.valid & unfinished = 0;
end;

-- Every other rule moves work forward, so only a quiet state may stop
rule "all work drained"
  quiet()
==>
begin
end;

invariant "FIFO credit covers the FIFO and every outstanding beat"
  credit + fifo_count + pending_beats() = FIFO_BEATS;

invariant "every FIFO beat belongs to exactly one segment"
  forall i : 0..FIFO_BEATS-1 do
    i < fifo_count -> live_owners(fifo[i].serial) = 1
  end;

invariant "no FIFO beat is held twice"
  forall i : 0..FIFO_BEATS-1 do forall k : 0..FIFO_BEATS-1 do
    (i < k & k < fifo_count) -> fifo[i] != fifo[k]
  end end;

invariant "FIFO beats stay in segment order"
  forall i : 0..FIFO_BEATS-2 do
    i+1 < fifo_count -> fifo[i].serial <= fifo[i+1].serial
  end;

invariant "unfinished retransmits are counted"
  unfinished = open_requests();

invariant "every reply sent once the engine is quiet"
  quiet() ->
    ((forall r : reply_t do !is_tcp(r) | left[r] = job_segs(TcpJob, r) end) &
     left[1] = job_segs(WriteJob, 1));


cover "FIFO full while a retransmit waits"
  fifo_count = FIFO_BEATS & rtx_count > 0;

cover "jumbo segment waits for credit"
  exists i : 0..SEG_SLOTS-1 do
    i < filled & slots[i].seg.beats > FIFO_BEATS &
    slots[i].asked > 0 & slots[i].asked < slots[i].seg.beats & credit < DMA_BEATS
  end;

cover "both regeneration job entries held"
  stored = RTX_JOBS;

cover "regeneration job waits behind fetched segments"
  stored > 0 &
  exists i : 0..SEG_SLOTS-1 do i < filled & slots[i].asked > 0 & !slots[i].sent end;

cover "header beat between beats of a segment"
  hb.valid & mid_packet;

cover "retransmit of the jumbo segment"
  exists l : lane_t do exists p : part_t do
    p < lanes[l].held & lanes[l].part[p].seg.kind = RegenJob &
    lanes[l].part[p].seg.beats > FIFO_BEATS
  end end;

cover "a lane reads its next segment while the current one waits for egress"
  exists l : lane_t do
    lanes[l].held = 2 & lanes[l].part[1].read > 0
  end;
