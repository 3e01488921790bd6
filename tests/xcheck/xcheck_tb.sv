// -----------------------------------------------------------------------------
// xcheck_tb.sv  Known control outputs of ior_top after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES       = 4;
  localparam int RESET_EDGES = 20;
  localparam int RUN_CYCLES  = 2000;
  localparam int MAX_REPORTS = 20;

  // K28.5 at negative, then positive running disparity, first group in bits 9:0
  localparam logic [19:0] IDLE_PAIR = {10'h283, 10'h17C};

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_half        = 4.348;
  real ring_half        = 20.0;
  real rx_half  [LANES] = '{4.9985, 4.9970, 5.0000, 4.9955};
  real rx_phase [LANES] = '{1.3, 3.7, 6.1, 8.9};

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [LANES-1:0] rx_clk   = '0;

  initial forever #(core_half) core_clk = ~core_clk;
  initial forever #(ring_half) ring_clk = ~ring_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(rx_phase[lane]);
      forever #(rx_half[lane]) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic             core_rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic [LANES-1:0] rx_rst_n   = '1;

  logic [19:0]      rx_data [LANES];
  logic [LANES-1:0] credit;
  logic [LANES-1:0] ack;

  logic        a_ready = 1'b0;
  logic        b_ready = 1'b0;
  logic [31:0] a_marker;
  logic [31:0] b_marker;
  logic        a_marker_valid = 1'b0;
  logic        b_marker_valid = 1'b0;
  logic [63:0] a_data;
  logic [63:0] b_data;
  logic [39:0] a_addr;
  logic [39:0] b_addr;
  logic [1:0]  a_kind;
  logic [1:0]  b_kind;
  logic        a_valid;
  logic        b_valid;
  logic        a_marker_ready;
  logic        b_marker_ready;

  logic [7:0]  ring_in_data;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [13:0] scan_out;

  // The chain inputs are unknown, since functional mode never reads them
  ior_top dut (
    .lane0_rx_clk   (rx_clk[0]),
    .lane0_rx_rst_n (rx_rst_n[0]),
    .lane0_rx_data  (rx_data[0]),
    .lane0_credit   (credit[0]),
    .lane0_ack      (ack[0]),
    .lane1_rx_clk   (rx_clk[1]),
    .lane1_rx_rst_n (rx_rst_n[1]),
    .lane1_rx_data  (rx_data[1]),
    .lane1_credit   (credit[1]),
    .lane1_ack      (ack[1]),
    .lane2_rx_clk   (rx_clk[2]),
    .lane2_rx_rst_n (rx_rst_n[2]),
    .lane2_rx_data  (rx_data[2]),
    .lane2_credit   (credit[2]),
    .lane2_ack      (ack[2]),
    .lane3_rx_clk   (rx_clk[3]),
    .lane3_rx_rst_n (rx_rst_n[3]),
    .lane3_rx_data  (rx_data[3]),
    .lane3_credit   (credit[3]),
    .lane3_ack      (ack[3]),
    .a_ready        (a_ready),
    .a_marker       (a_marker),
    .a_marker_valid (a_marker_valid),
    .a_data         (a_data),
    .a_addr         (a_addr),
    .a_kind         (a_kind),
    .a_valid        (a_valid),
    .a_marker_ready (a_marker_ready),
    .b_ready        (b_ready),
    .b_marker       (b_marker),
    .b_marker_valid (b_marker_valid),
    .b_data         (b_data),
    .b_addr         (b_addr),
    .b_kind         (b_kind),
    .b_valid        (b_valid),
    .b_marker_ready (b_marker_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (14'bx),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Core outputs are checked from the third core edge that samples core_rst_n
  // low, when the core registers are in reset, and ring outputs from the
  // start, since the ring reset acts without a clock.
  int low_edges     = 0;
  bit core_checking = 1'b0;
  bit finished      = 1'b0;
  int unknowns      = 0;
  int core_checks   = 0;
  int ring_checks   = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) low_edges <= low_edges + 1;
  end

  always @(posedge core_clk) begin
    if (low_edges >= 2) core_checking <= 1'b1;
  end

  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if (^(value & mask) === 1'bx) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) $display("XCHECK FAIL %s is %b at %0.3f ns", name, value[15:0], $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking && !finished) begin
      core_checks++;
      for (int lane = 0; lane < LANES; lane++) begin
        expect_known($sformatf("lane%0d_credit", lane), credit[lane], 1);
        expect_known($sformatf("lane%0d_ack", lane), ack[lane], 1);
      end
      expect_known("a_valid", a_valid, 1);
      expect_known("b_valid", b_valid, 1);
      expect_known("a_kind", a_kind, 2);
      expect_known("b_kind", b_kind, 2);
      expect_known("a_marker_ready", a_marker_ready, 1);
      expect_known("b_marker_ready", b_marker_ready, 1);
      expect_known("scan_out", scan_out, 14);

      // Beat fields reset to 0 and then hold the last beat
      expect_known("a_data", a_data, 64);
      expect_known("b_data", b_data, 64);
      expect_known("a_addr", a_addr, 40);
      expect_known("b_addr", b_addr, 40);
    end
  end

  // Activity, so that a quiet run cannot pass unnoticed
  int credits    = 0;
  int acks       = 0;
  int beats      = 0;
  int releases   = 0;
  int ring_bytes = 0;

  always @(posedge core_clk) begin
    if (core_checking && !finished) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (credit[lane] === 1'b1) credits++;
        if (ack[lane] === 1'b1) acks++;
      end
      if (a_valid === 1'b1) beats++;
      if (a_marker_ready === 1'b1) releases++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && !finished) ring_bytes++;
  end

  always @(negedge ring_clk) begin
    if (!finished) begin
      ring_checks++;
      expect_known("ring_out_frame", ring_out_frame, 1);
      expect_known("ring_out_data", ring_out_data, 8);
    end
  end

  // ===========================================================================
  // Receive data
  // ===========================================================================

  // Unknown while the lane's receive reset is asserted. Lanes 0 and 1 then
  // idle with commas, lanes 2 and 3 carry random bits.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_data
    always @(negedge rx_clk[lane] or negedge rx_rst_n[lane]) begin
      if (!rx_rst_n[lane])  rx_data[lane] <= 'x;
      else if (lane < 2)    rx_data[lane] <= IDLE_PAIR;
      else                  rx_data[lane] <= 20'($urandom);
    end
  end

  // ===========================================================================
  // Side ports
  // ===========================================================================
  int core_cycle = 0;

  always @(negedge core_clk) core_cycle <= core_cycle + 1;

  // Markers stay unknown while their valid is low
  always @* begin
    if (!a_marker_valid) a_marker = 'x;
    if (!b_marker_valid) b_marker = 'x;
  end

  task automatic present_markers(input logic [31:0] value);
    @(negedge core_clk);
    a_marker       = value;
    b_marker       = value;
    a_marker_valid = 1'b1;
    b_marker_valid = 1'b1;
    @(posedge core_clk);
    while (!(a_marker_ready && b_marker_ready)) @(posedge core_clk);
    @(negedge core_clk);
    a_marker_valid = 1'b0;
    b_marker_valid = 1'b0;
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================
  always @* begin
    if (!ring_in_frame) ring_in_data = 'x;
  end

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{hop, command, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    repeat (100) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    for (int lane = 0; lane < LANES; lane++) rx_data[lane] = 'x;

    // Every reset asserted at power-up, with the clocks running
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n   = '0;
    repeat (RESET_EDGES) @(posedge core_clk);

    // Ring and receive resets leave first, then the core reset
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Traffic, with a receive reset of lane 2 halfway
    fork
      begin
        for (int marker = 1; marker <= 4; marker++) begin
          repeat (300) @(negedge core_clk);
          present_markers(32'(marker));
        end
      end
      begin
        repeat (10) @(negedge ring_clk);
        send_frame(8'd0, 8'h01, 32'd0);
        send_frame(8'd1, 8'h00, 32'd0);
        send_frame(8'd0, 8'h81, 32'd0);
        send_frame(8'd3, 8'h01, 32'd0);
      end
      begin
        repeat (RUN_CYCLES / 2) @(negedge core_clk);
        @(negedge rx_clk[2]);
        rx_rst_n[2] = 1'b0;
        repeat (20) @(negedge rx_clk[2]);
        rx_rst_n[2] = 1'b1;
      end
    join_none

    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      a_ready = ($urandom % 4) != 0;
      b_ready = ($urandom % 4) != 0;
    end
    disable fork;

    finished = 1'b1;
    $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d unknown outputs",
             core_checks, ring_checks, unknowns);
    $display("xcheck: %0d credit and %0d ack pulses, %0d beats, %0d marker releases, %0d ring bytes out",
             credits, acks, beats, releases, ring_bytes);
    if (core_checks < RUN_CYCLES || ring_checks < 100) $display("XCHECK FAIL the run ended early");
    else if (credits == 0 || beats == 0 || releases == 0 || ring_bytes == 0)
      $display("XCHECK FAIL the traffic did not reach every output");
    else if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown outputs", unknowns);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
