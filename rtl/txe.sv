// ------------------------------------------------------------------
//  txe.sv   Rosefish-TXE transmit engine top level
// ------------------------------------------------------------------

module txe
  import txe_pkg::*;
#(
  parameter int LANES = 2
) (
  // clocks, resets, test
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                scan_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  // descriptors
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,

  // payload in
  input  logic                pay_tvalid,
  output logic                pay_tready,
  input  logic [BEAT_W-1:0]   pay_tdata,
  input  logic [KEEP_W-1:0]   pay_tkeep,
  input  logic                pay_tlast,

  // segments out
  output logic                seg_tvalid,
  input  logic                seg_tready,
  output logic [BEAT_W-1:0]   seg_tdata,
  output logic [KEEP_W-1:0]   seg_tkeep,
  output logic                seg_tlast,
  output logic                seg_tid,
  output logic [TUSER_W-1:0]  seg_tuser,

  // retransmit requests
  input  logic                rtx_valid,
  output logic                rtx_ready,
  input  logic [RTX_W-1:0]    rtx_data,

  // DMA read requests
  output logic                dma_valid,
  input  logic                dma_ready,
  output logic [DMA_W-1:0]    dma_data,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [7:0]          ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata
);

  // ----------------------------------------------------------------
  //  Clocks, resets, test control
  // ----------------------------------------------------------------
  logic clk_core;
  logic clk_fabric;
  logic core_hold;
  logic core_rst;
  logic fabric_hold;
  logic fabric_rst;
  dft_t dft;

  txe_test u_test (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .core_hold    (core_hold),
    .core_rst     (core_rst),
    .fabric_hold  (fabric_hold),
    .fabric_rst   (fabric_rst),
    .dft          (dft)
  );

  // Chains are stitched in the layout; the chain inputs are read there
  assign scan_out = '0;

  // ----------------------------------------------------------------
  //  Configuration and status
  // ----------------------------------------------------------------
  logic                cfg_valid;
  logic                cfg_enable;
  logic [15:0]         cfg_credit;
  logic                stat_seg;
  logic                stat_drop;
  logic                stat_rtx;
  logic                stat_err;
  logic                ctxa_req_valid;
  logic                ctxa_req_ready;
  logic                ctxa_req_write;
  logic [CONN_W-1:0]   ctxa_req_conn;
  logic [63:0]         ctxa_req_wdata;
  logic                ctxa_rsp_valid;
  logic [63:0]         ctxa_rsp_rdata;

  txe_config #(
    .GROUP (3),
    .LANES (LANES)
  ) u_config (
    .clk_fabric     (clk_fabric),
    .fabric_hold    (fabric_hold),
    .fabric_rst     (fabric_rst),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .dft            (dft),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_credit     (cfg_credit),
    .stat_seg       (stat_seg),
    .stat_drop      (stat_drop),
    .stat_rtx       (stat_rtx),
    .stat_err       (stat_err),
    .ctxa_req_valid (ctxa_req_valid),
    .ctxa_req_ready (ctxa_req_ready),
    .ctxa_req_write (ctxa_req_write),
    .ctxa_req_conn  (ctxa_req_conn),
    .ctxa_req_wdata (ctxa_req_wdata),
    .ctxa_rsp_valid (ctxa_rsp_valid),
    .ctxa_rsp_rdata (ctxa_rsp_rdata)
  );

  // ----------------------------------------------------------------
  //  Reply intake
  // ----------------------------------------------------------------
  logic                ctxl_req_valid;
  logic [CONN_W-1:0]   ctxl_req_conn;
  logic                ctxl_rsp_valid;
  ctx_t                ctxl_rsp_data;
  logic                fset_valid;
  logic                fset_ready;
  logic [CONN_W-1:0]   fset_conn;
  logic [SEQ_W-1:0]    fset_seq;
  logic                cw_valid;
  logic                cw_ready;
  logic [2:0]          cw_slot;
  logic [TAG_W-1:0]    cw_tag;
  logic [127:0]        cw_data;
  logic                rj_valid;
  logic                rj_ready;
  rdma_job_t           rj;
  logic                tj_valid;
  logic                tj_ready;
  job_t                tj;
  logic                hr_req_valid;
  logic                hr_req_ready;
  logic [TAG_W-1:0]    hr_req_tag;
  logic [2:0]          hr_req_id;
  logic                hr_rsp_valid;
  logic [2:0]          hr_rsp_id;
  logic [255:0]        hr_rsp_data;

  txe_intake #(
    .GROUP (3)
  ) u_intake (
    .clk            (clk_core),
    .hold           (core_hold),
    .rst            (core_rst),
    .dft            (dft),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .ctxa_req_valid (ctxa_req_valid),
    .ctxa_req_ready (ctxa_req_ready),
    .ctxa_req_write (ctxa_req_write),
    .ctxa_req_conn  (ctxa_req_conn),
    .ctxa_req_wdata (ctxa_req_wdata),
    .ctxa_rsp_valid (ctxa_rsp_valid),
    .ctxa_rsp_rdata (ctxa_rsp_rdata),
    .ctxl_req_valid (ctxl_req_valid),
    .ctxl_req_conn  (ctxl_req_conn),
    .ctxl_rsp_valid (ctxl_rsp_valid),
    .ctxl_rsp_data  (ctxl_rsp_data),
    .fset_valid     (fset_valid),
    .fset_ready     (fset_ready),
    .fset_conn      (fset_conn),
    .fset_seq       (fset_seq),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_slot        (cw_slot),
    .cw_tag         (cw_tag),
    .cw_data        (cw_data),
    .rj_valid       (rj_valid),
    .rj_ready       (rj_ready),
    .rj             (rj),
    .tj_valid       (tj_valid),
    .tj_ready       (tj_ready),
    .tj             (tj),
    .hr_req_valid   (hr_req_valid),
    .hr_req_ready   (hr_req_ready),
    .hr_req_tag     (hr_req_tag),
    .hr_req_id      (hr_req_id),
    .hr_rsp_valid   (hr_rsp_valid),
    .hr_rsp_id      (hr_rsp_id),
    .hr_rsp_data    (hr_rsp_data)
  );

  // ----------------------------------------------------------------
  //  Chunk placer
  // ----------------------------------------------------------------
  logic                lc_req_valid;
  logic                lc_req_ready;
  logic [TAG_W-1:0]    lc_req_tag;
  logic                lc_rsp_valid;
  logic [127:0]        lc_rsp_data;
  logic                cj_valid;
  logic                cj_ready;
  job_t                cj;

  txe_chunk #(
    .GROUP (1)
  ) u_chunk (
    .clk          (clk_core),
    .rst          (core_rst),
    .dft          (dft),
    .cfg_credit   (cfg_credit),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_slot      (cw_slot),
    .cw_tag       (cw_tag),
    .cw_data      (cw_data),
    .rj_valid     (rj_valid),
    .rj_ready     (rj_ready),
    .rj           (rj),
    .lc_req_valid (lc_req_valid),
    .lc_req_ready (lc_req_ready),
    .lc_req_tag   (lc_req_tag),
    .lc_rsp_valid (lc_rsp_valid),
    .lc_rsp_data  (lc_rsp_data),
    .cj_valid     (cj_valid),
    .cj_ready     (cj_ready),
    .cj           (cj)
  );

  // ----------------------------------------------------------------
  //  Retransmit locator
  // ----------------------------------------------------------------
  logic                fw_valid;
  logic                fw_ready;
  logic [CONN_W-1:0]   fw_conn;
  logic [SLOT_W-1:0]   fw_slot;
  logic [SEQ_W-1:0]    fw_seq;
  logic                hb_valid;
  logic                hb_ready;
  rtx_beat_t           hb_beat;
  logic                lj_valid;
  logic                lj_ready;
  job_t                lj;

  txe_locate #(
    .GROUP (2)
  ) u_locate (
    .clk            (clk_core),
    .hold           (core_hold),
    .rst            (core_rst),
    .dft            (dft),
    .cfg_valid      (cfg_valid),
    .rtx_valid      (rtx_valid),
    .rtx_ready      (rtx_ready),
    .rtx_data       (rtx_data),
    .ctxl_req_valid (ctxl_req_valid),
    .ctxl_req_conn  (ctxl_req_conn),
    .ctxl_rsp_valid (ctxl_rsp_valid),
    .ctxl_rsp_data  (ctxl_rsp_data),
    .fset_valid     (fset_valid),
    .fset_ready     (fset_ready),
    .fset_conn      (fset_conn),
    .fset_seq       (fset_seq),
    .fw_valid       (fw_valid),
    .fw_ready       (fw_ready),
    .fw_conn        (fw_conn),
    .fw_slot        (fw_slot),
    .fw_seq         (fw_seq),
    .lc_req_valid   (lc_req_valid),
    .lc_req_ready   (lc_req_ready),
    .lc_req_tag     (lc_req_tag),
    .lc_rsp_valid   (lc_rsp_valid),
    .lc_rsp_data    (lc_rsp_data),
    .hb_valid       (hb_valid),
    .hb_ready       (hb_ready),
    .hb_beat        (hb_beat),
    .lj_valid       (lj_valid),
    .lj_ready       (lj_ready),
    .lj             (lj),
    .stat_rtx       (stat_rtx),
    .stat_err       (stat_err)
  );

  // ----------------------------------------------------------------
  //  Segment datapath: scheduler, payload FIFO, lanes, egress
  // ----------------------------------------------------------------
  // DATAPATH-BEGIN
  // Scan groups, balanced in flops for two lanes. The scheduler's segment
  // store is spread over the groups an entry at a time (two bits an entry),
  // and each lane's metadata copy sits in the group before the lane's own.
  localparam int          SCHED_GROUP        = 2;
  localparam logic [31:0] SCHED_STORE_GROUPS = 32'h0FFF_FE14;
  localparam int          PAYQ_GROUP         = 2;
  localparam int          EGRESS_GROUP       = 0;

  // Dispatch, FIFO reads and the segment chain
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_ready;
  txe_dp_pkg::lane_seg_t   lane_seg;
  logic                    fifo_free;
  logic                    fifo_avail;
  logic                    fifo_read;
  logic [BEAT_W-1:0]       fifo_data;
  logic [LANES-1:0]        lane_read;
  logic [LANES-1:0]        token_pass;
  logic [LANES-1:0]        turn;
  logic                    egress_ready;
  txe_dp_pkg::chain_t      chain [LANES+1];

  // Scheduler and payload FIFO
  txe_sched #(
    .LANES (LANES),
    .GROUP        (SCHED_GROUP),
    .STORE_GROUPS (SCHED_STORE_GROUPS)
  ) u_sched (
    .clk          (clk_core),
    .hold         (core_hold),
    .rst          (core_rst),
    .dft          (dft),
    .tj_valid     (tj_valid),
    .tj_ready     (tj_ready),
    .tj           (tj),
    .cj_valid     (cj_valid),
    .cj_ready     (cj_ready),
    .cj           (cj),
    .lj_valid     (lj_valid),
    .lj_ready     (lj_ready),
    .lj           (lj),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw_conn      (fw_conn),
    .fw_slot      (fw_slot),
    .fw_seq       (fw_seq),
    .dma_valid    (dma_valid),
    .dma_ready    (dma_ready),
    .dma_data     (dma_data),
    .fifo_free    (fifo_free),
    .hr_req_valid (hr_req_valid),
    .hr_req_ready (hr_req_ready),
    .hr_req_tag   (hr_req_tag),
    .hr_req_id    (hr_req_id),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_seg     (lane_seg)
  );

  txe_payq #(
    .GROUP (PAYQ_GROUP)
  ) u_payq (
    .clk        (clk_core),
    .hold       (core_hold),
    .rst        (core_rst),
    .dft        (dft),
    .pay_tvalid (pay_tvalid),
    .pay_tready (pay_tready),
    .pay_tdata  (pay_tdata),
    .pay_tlast  (pay_tlast),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .read       (fifo_read),
    .avail      (fifo_avail),
    .read_data  (fifo_data),
    .free       (fifo_free),
    .stat_drop  (stat_drop)
  );

  // Lanes, with the segment bus chained from lane 0 to egress. The read
  // token passes round the lanes in dispatch order.
  assign fifo_read = |lane_read;
  assign chain[0] = '0;

  for (genvar i = 0; i < LANES; i++) begin : lane
    txe_lane #(
      .INDEX      (i),
      .GROUP      (i % 4),
      .META_GROUP ((i + 3) % 4)
    ) u_lane (
      .clk          (clk_core),
      .rst          (core_rst),
      .dft          (dft),
      .seg_valid    (lane_valid[i]),
      .seg_ready    (lane_ready[i]),
      .seg          (lane_seg),
      .hr_rsp_valid (hr_rsp_valid),
      .hr_rsp_id    (hr_rsp_id),
      .hr_rsp_data  (hr_rsp_data),
      .token_in     (token_pass[(i + LANES - 1) % LANES]),
      .token_pass   (token_pass[i]),
      .fifo_avail   (fifo_avail),
      .fifo_read    (lane_read[i]),
      .fifo_data    (fifo_data),
      .turn         (turn[i]),
      .egress_ready (egress_ready),
      .chain_in     (chain[i]),
      .chain_out    (chain[i+1])
    );
  end

  // Egress
  txe_egress #(
    .LANES (LANES),
    .GROUP (EGRESS_GROUP)
  ) u_egress (
    .clk        (clk_core),
    .hold       (core_hold),
    .rst        (core_rst),
    .dft        (dft),
    .chain      (chain[LANES]),
    .turn       (turn),
    .ready      (egress_ready),
    .hb_valid   (hb_valid),
    .hb_ready   (hb_ready),
    .hb_beat    (hb_beat),
    .seg_tvalid (seg_tvalid),
    .seg_tready (seg_tready),
    .seg_tdata  (seg_tdata),
    .seg_tkeep  (seg_tkeep),
    .seg_tlast  (seg_tlast),
    .seg_tid    (seg_tid),
    .seg_tuser  (seg_tuser),
    .stat_seg   (stat_seg)
  );
  // DATAPATH-END

endmodule
