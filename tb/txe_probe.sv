// ------------------------------------------------------------------
//  txe_probe.sv   Scheduler and locator event print for hand runs
// ------------------------------------------------------------------

// Not part of the bench: the sign-off bench never looks inside the
// design. Build it beside the bench to find the job-boundary cycles that
// the rtx run's sweep is placed by.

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
