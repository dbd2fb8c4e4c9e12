// ------------------------------------------------------------------
//  txe_lane.sv   Segment builder lane
// ------------------------------------------------------------------

module txe_lane
  import txe_pkg::*;
  import txe_dp_pkg::*;
#(
  parameter int INDEX      = 0,
  parameter int GROUP      = 0,
  parameter int META_GROUP = GROUP
) (
  input  logic                  clk,
  input  logic                  rst,
  input  dft_t                  dft,

  // segment from the scheduler
  input  logic                  seg_valid,
  output logic                  seg_ready,
  input  lane_seg_t             seg,

  // header image
  input  logic                  hr_rsp_valid,
  input  logic [2:0]            hr_rsp_id,
  input  logic [255:0]          hr_rsp_data,

  // payload FIFO, read by one lane at a time in dispatch order
  input  logic                  token_in,
  output logic                  token_pass,
  input  logic                  fifo_avail,
  output logic                  fifo_read,
  input  logic [BEAT_W-1:0]     fifo_data,

  // segment chain to egress
  input  logic                  turn,
  input  logic                  egress_ready,
  input  chain_t                chain_in,
  output chain_t                chain_out
);

  // Two beats under rotation and two reads in flight
  localparam int QUEUE_DEPTH   = 4;
  localparam int QUEUE_COUNT_W = 3;
  localparam int SELECT_COPIES = 4;
  localparam int PART_BYTES    = 67;

  // ----------------------------------------------------------------
  //  Declarations
  // ----------------------------------------------------------------
  logic                     load;
  logic                     active;
  logic                     fresh;
  seg_meta_t                meta;
  logic                     tcp;
  logic                     send;
  logic                     fetch;
  logic [RLEN_W-1:0]        fragment;

  logic                     walk_active;
  logic                     walk_fire;
  logic [MSS_W-1:0]         left;
  logic [COUNT_W-1:0]       beat_count;
  logic                     beat_last;
  logic signed [GAP_W-1:0]  gap;
  logic [RLEN_W-1:0]        mark_rem;
  logic                     mark_due;
  logic [31:0]              mark_word;

  logic                     shape_valid;
  logic                     shape_fire;
  logic [COUNT_W-1:0]       shape_count;
  logic                     shape_last;
  logic [COUNT_W-1:0]       shape_data_bytes;
  logic [COUNT_W-1:0]       shape_mark_first;
  logic [2:0]               shape_mark_bytes;
  logic [1:0]               shape_mark_phase;
  logic [31:0]              shape_mark_word;

  logic [5:0]               position;

  logic                     token;
  logic                     fetching;
  logic [PBEAT_W-1:0]       reads;
  logic [1:0]               inflight;

  logic [BEAT_W-1:0]        queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_full;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic                     entry_wait;

  logic                     ctl_valid;
  logic [5:0]               ctl_position [SELECT_COPIES];
  logic                     ctl_need_lo;
  logic                     ctl_need_hi;
  logic                     ctl_pop;
  logic [COUNT_W-1:0]       ctl_count;
  logic                     ctl_last;
  logic [COUNT_W-1:0]       ctl_mark_first;
  logic [2:0]               ctl_mark_bytes;
  logic [1:0]               ctl_mark_phase;
  logic [31:0]              ctl_mark_word;

  logic                     aligned_valid;
  logic [PART_BYTES*8-1:0]  aligned_data;
  logic [1:0]               aligned_shift [SELECT_COPIES];
  logic [COUNT_W-1:0]       aligned_count;
  logic                     aligned_last;
  logic [COUNT_W-1:0]       aligned_mark_first;
  logic [2:0]               aligned_mark_bytes;
  logic [1:0]               aligned_mark_phase;
  logic [31:0]              aligned_mark_word;

  logic                     out_valid;
  logic [BEAT_W-1:0]        out_data;
  logic [COUNT_W-1:0]       out_count;
  logic                     out_last;

  logic                     rotate_fire;
  logic                     merge_fire;
  logic                     merge_first;
  logic                     take;

  // ----------------------------------------------------------------
  //  Segment acceptance
  // ----------------------------------------------------------------
  lane_walk_t  seg_walk;
  seg_meta_t   seg_meta;

  // The next segment is taken while this one's last beats are still on
  // the chain. Only the beat part and its metadata copy hold them then.
  assign seg_ready = !(walk_active || shape_valid || ctl_valid || fetching || fresh);
  assign load = seg_valid && seg_ready;
  assign active = walk_active || fetching || shape_valid || ctl_valid || aligned_valid || out_valid;
  assign seg_walk = seg.info[$bits(lane_walk_t)-1:0];

  always_comb begin
    seg_meta.kind = seg.head.kind;
    seg_meta.rtx = seg.head.rtx;
    seg_meta.last = seg.head.last;
    seg_meta.conn = seg.head.conn;
    seg_meta.tag = seg.head.tag;
    seg_meta.bytes = seg.head.bytes;
    seg_meta.addr = seg.head.addr;
    seg_meta.rkey = (seg.head.kind == SEG_RDMA_WRITE) ? seg.info[31:0] : '0;
    seg_meta.marker = (seg.head.kind == SEG_TCP) ? seg_walk.marker : NO_MARKER;
  end

  assign take = turn && out_valid && egress_ready;
  assign tcp = (meta.kind == SEG_TCP);
  assign send = (meta.kind == SEG_RDMA_SEND);

  // ----------------------------------------------------------------
  //  Beat shape
  // ----------------------------------------------------------------
  // One marker at most touches a beat, because a fragment period is
  // at least 260 bytes. Its bytes are cut out of the data bytes, which
  // run on from the previous beat's end.
  logic                     walk_mark;
  logic [COUNT_W-1:0]       walk_mark_first;
  logic [COUNT_W-1:0]       walk_mark_end;
  logic [2:0]               walk_mark_bytes;
  logic signed [GAP_W-1:0]  walk_gap_end;
  logic                     walk_mark_passed;
  logic signed [GAP_W-1:0]  walk_gap_next;
  logic [GAP_W-1:0]         mark_period;
  logic [MSS_W-1:0]         left_next;

  assign left_next = left - MSS_W'(64);
  assign walk_gap_end = gap + GAP_W'(4);

  // A marker in the beat lies between -3 and 63, so its place needs
  // only the low bits of gap
  always_comb begin
    logic signed [COUNT_W:0] near;
    logic signed [COUNT_W:0] near_end;
    near = gap[COUNT_W:0];
    near_end = near + (COUNT_W+1)'(4);
    walk_mark = tcp && (gap[GAP_W-1] || ((gap[GAP_W-2:COUNT_W] == '0) && (gap[COUNT_W-1:0] < beat_count)));
    walk_mark_first = COUNT_W'(64);
    walk_mark_end = COUNT_W'(64);
    if (walk_mark) begin
      walk_mark_first = near[COUNT_W] ? '0 : COUNT_W'(near);
      if (near_end > $signed({1'b0, beat_count}))
        walk_mark_end = beat_count;
      else
        walk_mark_end = COUNT_W'(near_end);
    end
  end

  assign walk_mark_bytes = 3'(walk_mark_end - walk_mark_first);

  // Next marker one period on
  assign mark_period = GAP_W'(mark_word[30:0]) + GAP_W'(4);
  assign walk_mark_passed = walk_mark && (walk_gap_end <= $signed(GAP_W'(64)));
  assign walk_gap_next = walk_mark_passed ? gap + $signed(mark_period) - $signed(GAP_W'(64))
                                          : gap - $signed(GAP_W'(64));

  assign walk_fire = walk_active && (!shape_valid || shape_fire);

  logic shape_clk;

  txe_clock_gate #(.GROUP(GROUP)) u_shape_gate (
    .clk    (clk),
    .enable (walk_fire),
    .dft    (dft),
    .gclk   (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    shape_count <= beat_count;
    shape_last <= beat_last;
    shape_data_bytes <= beat_count - COUNT_W'(walk_mark_bytes);
    shape_mark_first <= walk_mark_first;
    shape_mark_bytes <= walk_mark_bytes;
    shape_mark_phase <= gap[1:0];
    shape_mark_word <= mark_word;
  end

  // ----------------------------------------------------------------
  //  Beat position
  // ----------------------------------------------------------------
  // position is the byte of entry 0 where the beat's data bytes start
  logic [COUNT_W-1:0]  shape_end;
  logic                ctl_clk;

  assign shape_end = COUNT_W'(position) + shape_data_bytes;
  assign shape_fire = shape_valid && (!ctl_valid || rotate_fire);

  txe_clock_gate #(.GROUP(GROUP)) u_ctl_gate (
    .clk    (clk),
    .enable (shape_fire),
    .dft    (dft),
    .gclk   (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    for (int c = 0; c < SELECT_COPIES; c++)
      ctl_position[c] <= position;
    ctl_need_lo <= (shape_data_bytes != '0);
    ctl_need_hi <= (shape_end > COUNT_W'(64));
    ctl_pop <= shape_end[6];
    ctl_count <= shape_count;
    ctl_last <= shape_last;
    ctl_mark_first <= shape_mark_first;
    ctl_mark_bytes <= shape_mark_bytes;
    ctl_mark_phase <= shape_mark_phase;
    ctl_mark_word <= shape_mark_word;
  end

  // ----------------------------------------------------------------
  //  Payload reads
  // ----------------------------------------------------------------
  // The lane holding the token reads its segment's beats, then passes
  // the token on with the last read, so reads follow dispatch order.
  // Read data lands two cycles after the read.
  logic                      pop_now;
  logic                      land;
  logic [QUEUE_COUNT_W-1:0]  allocated;
  logic [QUEUE_COUNT_W-1:0]  land_index;
  logic                      room;

  assign pop_now = rotate_fire && ctl_pop;
  assign land = inflight[1];
  assign allocated = queue_count + QUEUE_COUNT_W'(inflight[0]) + QUEUE_COUNT_W'(inflight[1]);
  assign room = (allocated < QUEUE_COUNT_W'(QUEUE_DEPTH)) || pop_now;
  assign land_index = queue_count - QUEUE_COUNT_W'(pop_now);

  assign fifo_read = token && fetching && (reads != '0) && fifo_avail && room;
  assign token_pass = token && fetching && ((reads == '0) || ((reads == PBEAT_W'(1)) && fifo_read));

  // ----------------------------------------------------------------
  //  Entry beat
  // ----------------------------------------------------------------
  logic               fill;
  logic [223:0]       rdma_header;
  logic [255:0]       image;
  logic [BEAT_W-1:0]  entry_beat;

  assign fill = entry_wait && (!fetch || (hr_rsp_valid && (hr_rsp_id == 3'(INDEX))));

  // A Send without an HDR read is RDMA_NOMSG
  assign rdma_header = {xdr(32'd0), xdr(32'd0), xdr(32'd0), xdr({31'd0, !fetch}),
                        xdr({16'd0, meta.addr[47:32]}), xdr(32'd1), xdr(meta.addr[31:0])};
  assign image = fetch ? hr_rsp_data : '0;
  assign entry_beat = send ? {32'd0, image, rdma_header} : {image, 256'd0};

  // ----------------------------------------------------------------
  //  Beat queue
  // ----------------------------------------------------------------
  // Entries shift down as the rotation frees the low one, so the
  // rotation always reads entries 0 and 1. A shift loads an entry only
  // from a full one above it: an entry that a shift leaves empty keeps
  // its old bits, which no byte inside a beat's count reads. In the
  // workload's heavy window each lane's queue holds one beat or none in
  // 84 to 89 % of the cycles, and loading every entry on each shift
  // clocked the 4,096 entry flops 4.3 times a beat (Design
  // Specification, section 7.5).
  logic [QUEUE_DEPTH-1:0]  queue_write;
  logic [BEAT_W-1:0]       queue_next [QUEUE_DEPTH];

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_write[k] = (pop_now && (k < QUEUE_DEPTH - 1) && queue_full[(k + 1) % QUEUE_DEPTH])
                     || (land && (land_index == QUEUE_COUNT_W'(k))) || ((k == 0) && fill);
      if (land && (land_index == QUEUE_COUNT_W'(k)))
        queue_next[k] = fifo_data;
      else if ((k == 0) && fill)
        queue_next[k] = entry_beat;
      else if (k < QUEUE_DEPTH - 1)
        queue_next[k] = queue[(k + 1) % QUEUE_DEPTH];
      else
        queue_next[k] = fifo_data;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : entry
    logic               queue_clk;
    logic [BEAT_W-1:0]  data;

    txe_clock_gate #(.GROUP(GROUP)) u_gate (
      .clk    (clk),
      .enable (queue_write[k]),
      .dft    (dft),
      .gclk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      data <= queue_next[k];
    end

    assign queue[k] = data;
  end

  // ----------------------------------------------------------------
  //  Control state
  // ----------------------------------------------------------------
  logic state_clk;

  txe_clock_gate #(.GROUP(GROUP)) u_state_gate (
    .clk    (clk),
    .enable (rst | load | active | token_in),
    .dft    (dft),
    .gclk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      fresh <= 1'b0;
      merge_first <= 1'b1;
      walk_active <= 1'b0;
      token <= (INDEX == 0);
      fetching <= 1'b0;
      inflight <= '0;
      queue_full <= '0;
      queue_count <= '0;
      entry_wait <= 1'b0;
      mark_due <= 1'b0;
      shape_valid <= 1'b0;
      ctl_valid <= 1'b0;
      aligned_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load)
        fresh <= 1'b1;
      else if (merge_fire && merge_first)
        fresh <= 1'b0;

      if (merge_fire)
        merge_first <= aligned_last;

      if (load)
        walk_active <= 1'b1;
      else if (walk_fire && beat_last)
        walk_active <= 1'b0;

      token <= (token && !token_pass) || token_in;

      if (load)
        fetching <= 1'b1;
      else if (token_pass)
        fetching <= 1'b0;

      inflight <= {inflight[0], fifo_read};
      mark_due <= !load && walk_fire && walk_mark_passed;

      if (load) begin
        queue_full <= '0;
        queue_count <= QUEUE_COUNT_W'(seg.entry);
        entry_wait <= seg.entry;
      end else begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          if (land && (land_index == QUEUE_COUNT_W'(k)))
            queue_full[k] <= 1'b1;
          else if ((k == 0) && fill)
            queue_full[k] <= 1'b1;
          else if (pop_now)
            queue_full[k] <= (k < QUEUE_DEPTH - 1) ? queue_full[(k + 1) % QUEUE_DEPTH] : 1'b0;
        end
        queue_count <= queue_count - QUEUE_COUNT_W'(pop_now) + QUEUE_COUNT_W'(land);
        if (fill)
          entry_wait <= 1'b0;
      end

      if (walk_fire)
        shape_valid <= 1'b1;
      else if (shape_fire)
        shape_valid <= 1'b0;

      if (shape_fire)
        ctl_valid <= 1'b1;
      else if (rotate_fire)
        ctl_valid <= 1'b0;

      if (rotate_fire)
        aligned_valid <= 1'b1;
      else if (merge_fire)
        aligned_valid <= 1'b0;

      if (merge_fire)
        out_valid <= 1'b1;
      else if (take)
        out_valid <= 1'b0;
    end
  end

  // Walk state, qualified by the stage valids
  always_ff @(posedge state_clk) begin
    if (load) begin
      left <= seg.head.bytes;
      beat_last <= (seg.head.bytes <= MSS_W'(64));
      beat_count <= (seg.head.bytes <= MSS_W'(64)) ? COUNT_W'(seg.head.bytes) : COUNT_W'(64);
      gap <= seg_walk.gap;
      mark_rem <= seg_walk.mark_rem;
      mark_word <= marker_word(seg_walk.mark_rem, RLEN_W'(fragment_size(seg_walk.fexp)));
      position <= seg.start;
      reads <= seg.beats;
    end else begin
      if (walk_fire) begin
        left <= left_next;
        beat_last <= (left_next <= MSS_W'(64));
        beat_count <= (left_next <= MSS_W'(64)) ? COUNT_W'(left_next) : COUNT_W'(64);
        gap <= walk_gap_next;
      end
      if (shape_fire)
        position <= shape_end[5:0];
      // The remainder moves on a cycle after its marker passes and the
      // word follows it a cycle later. The next marker is at least four
      // beats away, so both are up to date by then.
      if (mark_due)
        mark_rem <= mark_rem - fragment;
      mark_word <= marker_word(mark_rem, fragment);
      if (fifo_read)
        reads <= reads - PBEAT_W'(1);
    end
  end

  // ----------------------------------------------------------------
  //  Segment descriptor
  // ----------------------------------------------------------------
  logic desc_clk;

  txe_clock_gate #(.GROUP(GROUP)) u_desc_gate (
    .clk    (clk),
    .enable (load),
    .dft    (dft),
    .gclk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    meta <= seg_meta;
    fetch <= seg.fetch;
    fragment <= RLEN_W'(fragment_size(seg_walk.fexp));
  end

  // ----------------------------------------------------------------
  //  Byte rotation
  // ----------------------------------------------------------------
  // Byte i of the result is byte position + i of entries 0 and 1 side
  // by side. The shifts by 32 to 4 bytes run here and the last two in
  // the merge stage, each stage keeping only the bytes later ones
  // reach. Each copy of the position steers a quarter of every stage,
  // which keeps the select fanout within one buffer level.
  logic [127*8-1:0]         window;
  logic [95*8-1:0]          shift32;
  logic [79*8-1:0]          shift16;
  logic [71*8-1:0]          shift8;
  logic [PART_BYTES*8-1:0]  shift4;
  logic                     rotate_ready;
  logic                     aligned_clk;

  assign window = {queue[1][BEAT_W-9:0], queue[0]};

  always_comb begin
    for (int i = 0; i < 95; i++)
      shift32[8*i +: 8] = ctl_position[i * SELECT_COPIES / 95][5] ? window[8*(i+32) +: 8] : window[8*i +: 8];
    for (int i = 0; i < 79; i++)
      shift16[8*i +: 8] = ctl_position[i * SELECT_COPIES / 79][4] ? shift32[8*(i+16) +: 8] : shift32[8*i +: 8];
    for (int i = 0; i < 71; i++)
      shift8[8*i +: 8] = ctl_position[i * SELECT_COPIES / 71][3] ? shift16[8*(i+8) +: 8] : shift16[8*i +: 8];
    for (int i = 0; i < PART_BYTES; i++)
      shift4[8*i +: 8] = ctl_position[i * SELECT_COPIES / PART_BYTES][2] ? shift8[8*(i+4) +: 8] : shift8[8*i +: 8];
  end

  assign rotate_ready = (!ctl_need_lo || queue_full[0]) && (!ctl_need_hi || queue_full[1]);
  assign rotate_fire = ctl_valid && rotate_ready && (!aligned_valid || merge_fire);

  txe_clock_gate #(.GROUP(GROUP)) u_aligned_gate (
    .clk    (clk),
    .enable (rotate_fire),
    .dft    (dft),
    .gclk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_data <= shift4;
    for (int c = 0; c < SELECT_COPIES; c++)
      aligned_shift[c] <= ctl_position[c][1:0];
    aligned_count <= ctl_count;
    aligned_last <= ctl_last;
    aligned_mark_first <= ctl_mark_first;
    aligned_mark_bytes <= ctl_mark_bytes;
    aligned_mark_phase <= ctl_mark_phase;
    aligned_mark_word <= ctl_mark_word;
  end

  // ----------------------------------------------------------------
  //  Marker insertion and merge
  // ----------------------------------------------------------------
  // Bytes from the marker's start on move up by its length, and the
  // marker bytes then replace the ones it opened
  logic [65*8-1:0]        shift2;
  logic [BEAT_W-1:0]      rotated;
  logic [BEAT_BYTES-1:0]  after_start;
  logic [BEAT_BYTES-1:0]  in_marker;
  logic [BEAT_BYTES-1:0]  in_count;
  logic [COUNT_W-1:0]     mark_end;
  logic [BEAT_W-1:0]      opened1;
  logic [BEAT_W-1:0]      opened2;
  logic [BEAT_W-1:0]      opened;
  logic [7:0]             mark_byte [4];
  logic [BEAT_W-1:0]      merged;
  logic                   out_clk;

  always_comb begin
    for (int i = 0; i < 65; i++)
      shift2[8*i +: 8] = aligned_shift[i * SELECT_COPIES / 65][1] ? aligned_data[8*(i+2) +: 8] : aligned_data[8*i +: 8];
    for (int i = 0; i < BEAT_BYTES; i++)
      rotated[8*i +: 8] = aligned_shift[i * SELECT_COPIES / BEAT_BYTES][0] ? shift2[8*(i+1) +: 8] : shift2[8*i +: 8];
  end

  assign mark_end = aligned_mark_first + COUNT_W'(aligned_mark_bytes);

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      after_start[i] = (COUNT_W'(i) >= aligned_mark_first);
      in_marker[i] = after_start[i] && (COUNT_W'(i) < mark_end);
      in_count[i] = (COUNT_W'(i) < aligned_count);
    end
  end

  always_comb begin
    opened1 = rotated;
    for (int i = 1; i < BEAT_BYTES; i++)
      if (after_start[i] && aligned_mark_bytes[0])
        opened1[8*i +: 8] = rotated[8*(i-1) +: 8];
    opened2 = opened1;
    for (int i = 2; i < BEAT_BYTES; i++)
      if (after_start[i] && aligned_mark_bytes[1])
        opened2[8*i +: 8] = opened1[8*(i-2) +: 8];
    opened = opened2;
    for (int i = 4; i < BEAT_BYTES; i++)
      if (after_start[i] && aligned_mark_bytes[2])
        opened[8*i +: 8] = opened2[8*(i-4) +: 8];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] index;
      index = 2'd3 - (2'(j) - aligned_mark_phase);
      mark_byte[j] = aligned_mark_word[8*index +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (!in_count[i])
        merged[8*i +: 8] = 8'd0;
      else if (in_marker[i])
        merged[8*i +: 8] = mark_byte[i % 4];
      else
        merged[8*i +: 8] = opened[8*i +: 8];
    end
  end

  assign merge_fire = aligned_valid && (!out_valid || take);

  txe_clock_gate #(.GROUP(GROUP)) u_out_gate (
    .clk    (clk),
    .enable (merge_fire),
    .dft    (dft),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
    out_count <= aligned_count;
    out_last <= aligned_last;
  end

  // ----------------------------------------------------------------
  //  Segment chain
  // ----------------------------------------------------------------
  seg_meta_t  out_meta;
  logic       out_meta_clk;

  txe_clock_gate #(.GROUP(META_GROUP)) u_out_meta_gate (
    .clk    (clk),
    .enable (merge_fire & merge_first),
    .dft    (dft),
    .gclk   (out_meta_clk)
  );

  always_ff @(posedge out_meta_clk) begin
    out_meta <= meta;
    if (send)
      out_meta.addr <= '0;
  end

  chain_t own;

  always_comb begin
    own.valid = out_valid;
    own.last = out_last;
    own.count = out_count;
    own.data = out_data;
    own.meta = out_meta;
  end

  assign chain_out = turn ? own : chain_in;

endmodule
