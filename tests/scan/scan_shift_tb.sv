// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 14;
`else
  localparam int CHAINS = 3;
`endif
  localparam int LEAD       = 24;
  localparam int MAX_CYCLES = 8192;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================
  logic              scan_clk    = 1'b0;
  logic              scan_mode   = 1'b1;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  ior_top dut (
    .lane0_rx_clk   (1'b0),
    .lane0_rx_rst_n (1'b1),
    .lane0_rx_data  (20'd0),
    .lane0_credit   (),
    .lane0_ack      (),
    .lane1_rx_clk   (1'b0),
    .lane1_rx_rst_n (1'b1),
    .lane1_rx_data  (20'd0),
    .lane1_credit   (),
    .lane1_ack      (),
    .lane2_rx_clk   (1'b0),
    .lane2_rx_rst_n (1'b1),
    .lane2_rx_data  (20'd0),
    .lane2_credit   (),
    .lane2_ack      (),
    .lane3_rx_clk   (1'b0),
    .lane3_rx_rst_n (1'b1),
    .lane3_rx_data  (20'd0),
    .lane3_credit   (),
    .lane3_ack      (),
    .a_ready        (1'b0),
    .a_marker       (32'd0),
    .a_marker_valid (1'b0),
    .a_data         (),
    .a_addr         (),
    .a_kind         (),
    .a_valid        (),
    .a_marker_ready (),
    .b_ready        (1'b0),
    .b_marker       (32'd0),
    .b_marker_valid (1'b0),
    .b_data         (),
    .b_addr         (),
    .b_kind         (),
    .b_valid        (),
    .b_marker_ready (),
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The lane muxes only its receive clock. The top feeds core_clk and
  // ring_clk from its own muxes, so the bench drives them with scan_clk.
  ior_lane dut (
    .rx_clk           (1'b0),
    .rx_rst_n         (1'b1),
    .rx_data          (20'd0),
    .credit           (),
    .ack              (),
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .time_gray        (32'd0),
    .time_high        (24'd0),
    .head_valid       (),
    .head_time        (),
    .head_desc        (),
    .head_floor       (),
    .head_floor_valid (),
    .head_pop         (1'b0),
    .pay_rd_en        (1'b0),
    .pay_rd_addr      (9'd0),
    .pay_rd_valid     (),
    .pay_rd_data      (),
    .pay_free         (1'b0),
    .pay_free_beats   (6'd0),
    .ring_clk         (scan_clk),
    .ring_rst_n       (1'b1),
    .ring_in_data     (8'd0),
    .ring_in_frame    (1'b0),
    .ring_out_data    (),
    .ring_out_frame   (),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // A single one early in each chain's own slot, then 0011 repeated
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) return 1'b0;
    if (cycle < LEAD) return cycle == 4 + chain;
    return ((cycle - LEAD) % 4) >= 2;
  endfunction

  int length [CHAINS];
  int cycles;
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    string lengths_file;
    int longest;
    int failures;

    // Expected lengths, one hexadecimal line for each chain
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    $readmemh(lengths_file, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + LEAD + 32;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #15;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #5  scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    // Verdict per chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int found;
      errors  = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== pattern(chain, cycle - length[chain])) errors++;
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
      end
      if (errors == 0) begin
        $display("chain %0d length %0d PASS (%0d bits compared)", chain, length[chain], cycles - length[chain]);
        continue;
      end
      failures++;

      // The length that the chain does shift with, if any
      found = -1;
      for (int shift = 0; shift < cycles - LEAD && found < 0; shift++) begin
        int wrong;
        wrong = 0;
        for (int cycle = shift; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== pattern(chain, cycle - shift)) wrong++;
        end
        if (wrong == 0) found = shift;
      end
      if (found >= 0) begin
        $display("chain %0d length %0d FAIL: the pattern arrives after %0d cycles (%0d unknown)", chain,
                 length[chain], found, unknown);
      end else begin
        $display("chain %0d length %0d FAIL: %0d of %0d bits wrong (%0d unknown), and no length fits", chain,
                 length[chain], errors, cycles - length[chain], unknown);
      end
    end

    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else               $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
