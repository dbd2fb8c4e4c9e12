// ------------------------------------------------------------------
//  txe_probe.sv   Scheduler, locator and lane print for hand runs
// ------------------------------------------------------------------

// Not part of the bench: the sign-off bench never looks inside the
// design. Build it beside the bench to find the job-boundary cycles that
// the rtx run's sweep is placed by, and to count the lane states that the
// paced-egress and core-reset cases are meant to reach.

package txe_probe_pkg;
  bit two_held [8];
endpackage

module txe_sched_probe
  import txe_pkg::*;
  import txe_dp_pkg::*;
(
  input logic      clk,
  input logic      accept,
  input logic      lj_valid,
  input job_t      next_job,
  input logic      step,
  input logic      job_end,
  input logic      dispatch_fire,
  input lane_seg_t lane_seg,
  input seg_kind_t kind,
  input logic [7:0] tag,
  input logic      rtx
);

  logic lj_before;

  always @(posedge clk) begin
    if (accept)
      $display("PROBE %0d take kind %0d tag %0d rtx %0d", txe_tb.cycle, next_job.kind, next_job.tag, next_job.rtx);
    if (step && job_end)
      $display("PROBE %0d cut kind %0d tag %0d rtx %0d", txe_tb.cycle, kind, tag, rtx);
    if (dispatch_fire && lane_seg.head.last)
      $display("PROBE %0d dispatch last kind %0d tag %0d rtx %0d", txe_tb.cycle, lane_seg.head.kind,
               lane_seg.head.tag, lane_seg.head.rtx);
    if (lj_valid && !lj_before)
      $display("PROBE %0d regeneration job ready", txe_tb.cycle);
    lj_before <= lj_valid;
  end

endmodule

module txe_locate_probe (
  input logic clk,
  input logic rtx_valid,
  input logic rtx_ready
);

  always @(posedge clk)
    if (rtx_valid && rtx_ready)
      $display("PROBE %0d request taken", txe_tb.cycle);

endmodule

bind txe_sched txe_sched_probe u_probe (
  .clk           (clk),
  .accept        (accept),
  .lj_valid      (lj_valid),
  .next_job      (next_job),
  .step          (step),
  .job_end       (job_end),
  .dispatch_fire (dispatch_fire),
  .lane_seg      (lane_seg),
  .kind          (kind),
  .tag           (tag),
  .rtx           (rtx)
);

bind txe_locate txe_locate_probe u_probe (
  .clk       (clk),
  .rtx_valid (rtx_valid),
  .rtx_ready (rtx_ready)
);

// A lane holds two segments from the load of the second until the last
// beat of the first is taken by the egress
module txe_lane_probe (
  input logic clk,
  input logic rst,
  input logic load,
  input logic take,
  input logic out_last,
  input int   index
);

  int     held;
  bit     rst_before;
  longint two_cycles;
  longint two_paced;
  int     resets;
  int     resets_two;

  always @(posedge clk) begin
    int next;
    if (rst && !rst_before) begin
      resets++;
      if (held >= 2)
        resets_two++;
      $display("PROBE %0d core reset, lane %0d holds %0d", txe_tb.cycle, index, held);
    end
    if (held >= 2) begin
      two_cycles++;
      if (txe_tb.seg_low_each_beat)
        two_paced++;
    end
    next = rst ? 0 : held + int'(load) - int'(take && out_last);
    rst_before <= rst;
    held       <= next;
    txe_probe_pkg::two_held[index] = (next >= 2);
  end

  final
    $display("PROBE lane %0d: %0d cycles holding two, %0d of them paced, %0d core resets, %0d holding two",
             index, two_cycles, two_paced, resets, resets_two);

endmodule

module txe_overlap_probe #(
  parameter int LANES = 2
) (
  input logic clk
);

  longint paced;
  longint all_two;

  always @(negedge clk)
    if (txe_tb.seg_low_each_beat) begin
      bit every;
      every = 1;
      for (int i = 0; i < LANES; i++)
        every &= txe_probe_pkg::two_held[i];
      paced++;
      if (every)
        all_two++;
    end

  final
    $display("PROBE lanes: %0d paced cycles, %0d with every lane holding two", paced, all_two);

endmodule

bind txe_lane txe_lane_probe u_lane_probe (
  .clk      (clk),
  .rst      (rst),
  .load     (load),
  .take     (take),
  .out_last (out_last),
  .index    (INDEX)
);

bind txe txe_overlap_probe #(.LANES(LANES)) u_overlap_probe (
  .clk (clk_core)
);
