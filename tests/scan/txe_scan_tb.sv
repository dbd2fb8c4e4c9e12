// ------------------------------------------------------------------
//  txe_scan_tb.sv   Scan shift and reload after capture, every chain
// ------------------------------------------------------------------

module txe_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 16;
  localparam int  GROUPS       = 4;
  localparam int  GROUP_CHAINS = CHAINS / GROUPS;
  localparam real SCAN_PERIOD  = 2.5;

  logic          scan_clk = 0;
  logic          test_mode = 1;
  logic          scan_en = 0;
  logic [15:0]   scan_in = 0;
  logic [15:0]   scan_out;

  // Functional inputs at rest
  txe dut (
    .core_clk      (1'b0),
    .fabric_clk    (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .pay_tvalid    (1'b0),
    .pay_tdata     ('0),
    .pay_tkeep     ('0),
    .pay_tlast     (1'b0),
    .seg_tready    (1'b1),
    .rtx_valid     (1'b0),
    .rtx_data      ('0),
    .dma_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1)
  );

  // ----------------------------------------------------------------
  //  Chains, from the chain definition
  // ----------------------------------------------------------------

  // Stages in 31:1, inversion in 0
  logic [31:0] definition [CHAINS];
  int          stages [CHAINS];
  bit          invert [CHAINS];
  int          longest;

  // Pattern sets
  localparam int SHIFT_TEST = 0;
  localparam int LOAD       = 1;
  localparam int RELOAD     = 2;

  // Judged steps
  localparam int SHIFT         = 0;
  localparam int AFTER_CAPTURE = 1;

  // Each stream is a pattern, then its complement
  bit pattern [3][CHAINS][];

  function automatic bit stream_bit(int set, int chain, int index);
    if (index < 0 || index >= 2 * stages[chain])
      return 1'b0;
    if (index < stages[chain])
      return pattern[set][chain][index];
    return !pattern[set][chain][index - stages[chain]];
  endfunction

  bit [31:0] state;

  function automatic bit random_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  // ----------------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------------

  task automatic scan_edge();
    #(SCAN_PERIOD / 2) scan_clk = 1;
    #(SCAN_PERIOD / 2) scan_clk = 0;
  endtask

  int compared   [2][CHAINS];
  int mismatches [2][CHAINS];
  int first_miss [2][CHAINS];
  int captured_changed [CHAINS];
  int captured_unknown [CHAINS];
  string file_name;

  // The bit out after shift k entered stages - 1 shifts before, inverted
  // once per stage
  task automatic judge_bit(int step, int set, int chain, int shift);
    int entered;
    entered = shift - stages[chain] + 1;
    if (entered >= 0 && entered < 2 * stages[chain]) begin
      compared[step][chain]++;
      if (scan_out[chain] !== (stream_bit(set, chain, entered) ^ invert[chain])) begin
        if (first_miss[step][chain] < 0)
          first_miss[step][chain] = entered;
        mismatches[step][chain]++;
      end
    end else if (step == AFTER_CAPTURE && shift + 1 < stages[chain]) begin
      // Captured bits, counted against the load but not judged
      if ($isunknown(scan_out[chain]))
        captured_unknown[chain]++;
      else if (scan_out[chain] != (stream_bit(LOAD, chain, shift + 1) ^ invert[chain]))
        captured_changed[chain]++;
    end
  endtask

  // One shift in phase order. Each group's inputs change just before its
  // own edge and its outputs are read just after it, so a group clocked on
  // another edge than 4k+g+1 is seen.
  task automatic shift_by_group(int set, int shift, bit padded, bit judge);
    for (int group = 0; group < GROUPS; group++) begin
      for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
        scan_in[chain] = stream_bit(set, chain, padded ? shift - longest + stages[chain] : shift);
      scan_edge();
      if (judge)
        for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
          judge_bit(AFTER_CAPTURE, set, chain, shift);
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN ERROR no +chains= file");
      $finish;
    end
    $readmemh(file_name, definition);
    longest = 0;
    state = 32'h2545_f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stages[chain] = int'(definition[chain][31:1]);
      invert[chain] = definition[chain][0];
      if (stages[chain] < 1) begin
        $display("SCAN ERROR chain %0d has no stages in %s", chain, file_name);
        $finish;
      end
      if (stages[chain] > longest)
        longest = stages[chain];
      pattern[SHIFT_TEST][chain] = new[stages[chain]];
      for (int index = 0; index < stages[chain]; index++)
        pattern[SHIFT_TEST][chain][index] = random_bit();
      for (int step = SHIFT; step <= AFTER_CAPTURE; step++) begin
        compared[step][chain] = 0;
        mismatches[step][chain] = 0;
        first_miss[step][chain] = -1;
      end
      captured_changed[chain] = 0;
      captured_unknown[chain] = 0;
    end
    for (int set = LOAD; set <= RELOAD; set++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[set][chain] = new[stages[chain]];
        for (int index = 0; index < stages[chain]; index++)
          pattern[set][chain][index] = random_bit();
      end

    // Phase counter cleared
    scan_edge();
    scan_en = 1;

    // Shift k clocks group g on scan_clk edge 4k+g+1
    for (int shift = 0; shift < 3 * longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(SHIFT_TEST, chain, shift);
      repeat (GROUPS) scan_edge();
      for (int chain = 0; chain < CHAINS; chain++)
        judge_bit(SHIFT, SHIFT_TEST, chain, shift);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d stages %0d compared %0d mismatches %0d first %0d", chain,
               stages[chain], compared[SHIFT][chain], mismatches[SHIFT][chain], first_miss[SHIFT][chain]);
    $display("SCAN DONE shifts %0d", 3 * longest);

    // Load, the shorter chains padded ahead
    for (int shift = 0; shift < longest; shift++)
      shift_by_group(LOAD, shift, 1, 0);

    // One capture pulse
    scan_en = 0;
    scan_edge();
    scan_en = 1;

    // Reload while unloading, then unload; the captured bits are not judged
    for (int shift = 0; shift < 3 * longest; shift++)
      shift_by_group(RELOAD, shift, 0, 1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CAPTURE CHAIN %0d stages %0d compared %0d mismatches %0d first %0d changed %0d unknown %0d",
               chain, stages[chain], compared[AFTER_CAPTURE][chain], mismatches[AFTER_CAPTURE][chain],
               first_miss[AFTER_CAPTURE][chain], captured_changed[chain], captured_unknown[chain]);
    $display("SCAN CAPTURE DONE loads %0d shifts %0d", longest, 3 * longest);
    $finish;
  end

endmodule
