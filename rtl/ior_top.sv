// -----------------------------------------------------------------------------
// ior_top.sv  Inbound I/O replicator top level
// -----------------------------------------------------------------------------

module ior_top (
  input  logic        lane0_rx_clk,
  input  logic        lane0_rx_rst_n,
  input  logic [19:0] lane0_rx_data,
  output logic        lane0_credit,
  output logic        lane0_ack,

  input  logic        lane1_rx_clk,
  input  logic        lane1_rx_rst_n,
  input  logic [19:0] lane1_rx_data,
  output logic        lane1_credit,
  output logic        lane1_ack,

  input  logic        lane2_rx_clk,
  input  logic        lane2_rx_rst_n,
  input  logic [19:0] lane2_rx_data,
  output logic        lane2_credit,
  output logic        lane2_ack,

  input  logic        lane3_rx_clk,
  input  logic        lane3_rx_rst_n,
  input  logic [19:0] lane3_rx_data,
  output logic        lane3_credit,
  output logic        lane3_ack,

  input  logic        a_ready,
  input  logic [31:0] a_marker,
  input  logic        a_marker_valid,
  output logic [63:0] a_data,
  output logic [39:0] a_addr,
  output logic [1:0]  a_kind,
  output logic        a_valid,
  output logic        a_marker_ready,

  input  logic        b_ready,
  input  logic [31:0] b_marker,
  input  logic        b_marker_valid,
  output logic [63:0] b_data,
  output logic [39:0] b_addr,
  output logic [1:0]  b_kind,
  output logic        b_valid,
  output logic        b_marker_ready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  // Top chains 12 and 13 are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0] scan_out
);

  logic             core_clock;
  logic             core_reset_n;
  logic             ring_clock;
  logic             ring_reset_n;

  logic [31:0]      time_gray;
  logic [23:0]      time_high;
  logic [3:0][31:0] lane_time_gray;
  logic [3:0][23:0] lane_time_high;

  logic [3:0]       head_valid;
  logic [3:0][55:0] head_time;
  logic [3:0][63:0] head_desc;
  logic [3:0][55:0] head_floor;
  logic [3:0]       head_floor_valid;
  logic [3:0]       head_floor_idle;
  logic [55:0]      time_count;
  logic [3:0]       head_pop;

  logic [3:0]       pay_rd_en;
  logic [3:0][8:0]  pay_rd_addr;
  logic [3:0]       pay_rd_valid;
  logic [3:0][63:0] pay_rd_data;
  logic [3:0]       pay_free;
  logic [3:0][5:0]  pay_free_beats;

  logic             epoch_wr_en;
  logic [63:0]      epoch_wr_data;
  logic             epoch_full;
  logic             epoch_swap;
  logic             epoch_busy;
  logic [8:0]       epoch_entries;
  logic             epoch_rd_en;
  logic [7:0]       epoch_rd_addr;
  logic [63:0]      epoch_rd_data;
  logic             epoch_done;
  logic [31:0]      released_marker;

  logic             ready_a_q;
  logic             ready_b_q;
  logic             feed_valid;
  logic [63:0]      feed_data;
  logic [39:0]      feed_addr;
  logic [1:0]       feed_kind;
  logic             feed_pending;

  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_frame;
  logic             acc_req;
  logic             acc_write;
  logic [6:0]       acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_ack;
  logic [31:0]      acc_rdata;
  logic             reg_wr;
  logic             reg_rd;
  logic [6:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;

  logic [3:0][2:0]  lane_scan_out;

  logic             top_stage_clock;
  logic             merge_clock_enable;
  logic             epoch_clock_enable;
  logic             drain_clock_enable;
  logic             side_a_clock_enable;
  logic             side_b_clock_enable;

  // ---------------------------------------------------------------------------
  // Clock roots and reset synchronizers
  // ---------------------------------------------------------------------------

  ior_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  ior_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // Asserted and released at a core edge, so both side edges drop valid together
  ior_reset_sync_edge u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  ior_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Time count
  // ---------------------------------------------------------------------------

  // The binary count is not used at the top
  // verilator lint_off PINCONNECTEMPTY
  top_time_count u_time_count (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .count (time_count),
    .gray  (time_gray),
    .high  (time_high)
  );
  // verilator lint_on PINCONNECTEMPTY

  top_time_tap u_time_tap0 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .gray_in  (time_gray),
    .high_in  (time_high),
    .gray_out (lane_time_gray[0]),
    .high_out (lane_time_high[0])
  );

  top_time_tap u_time_tap1 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .gray_in  (time_gray),
    .high_in  (time_high),
    .gray_out (lane_time_gray[1]),
    .high_out (lane_time_high[1])
  );

  top_time_tap u_time_tap2 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .gray_in  (time_gray),
    .high_in  (time_high),
    .gray_out (lane_time_gray[2]),
    .high_out (lane_time_high[2])
  );

  top_time_tap u_time_tap3 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .gray_in  (time_gray),
    .high_in  (time_high),
    .gray_out (lane_time_gray[3]),
    .high_out (lane_time_high[3])
  );

  // ---------------------------------------------------------------------------
  // Lane partitions
  // ---------------------------------------------------------------------------

  // Each partition's scan_clk pin takes the core clock after its mux through a
  // gate of its own that only scan mode opens. The receive tree then starts
  // from the same branch as the partition's core tree, as the partition's shift
  // constraints assume, and the pin stays low in functional mode. The enable is
  // scan_mode too, not a constant: with its enable tied low the timer holds the
  // gate's output at 0 whatever its test pin does, and the receive tree then
  // has no clock in shift mode.
  logic [3:0] lane_scan_clock;

  ior_clock_gate u_lane0_scan_gate (
    .clk       (core_clock),
    .enable    (scan_mode),
    .scan_mode (scan_mode),
    .gclk      (lane_scan_clock[0])
  );

  ior_clock_gate u_lane1_scan_gate (
    .clk       (core_clock),
    .enable    (scan_mode),
    .scan_mode (scan_mode),
    .gclk      (lane_scan_clock[1])
  );

  ior_clock_gate u_lane2_scan_gate (
    .clk       (core_clock),
    .enable    (scan_mode),
    .scan_mode (scan_mode),
    .gclk      (lane_scan_clock[2])
  );

  ior_clock_gate u_lane3_scan_gate (
    .clk       (core_clock),
    .enable    (scan_mode),
    .scan_mode (scan_mode),
    .gclk      (lane_scan_clock[3])
  );

  ior_lane u_lane0 (
    .rx_clk           (lane0_rx_clk),
    .rx_rst_n         (lane0_rx_rst_n),
    .rx_data          (lane0_rx_data),
    .credit           (lane0_credit),
    .ack              (lane0_ack),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .time_gray        (lane_time_gray[0]),
    .time_high        (lane_time_high[0]),
    .head_valid       (head_valid[0]),
    .head_time        (head_time[0]),
    .head_desc        (head_desc[0]),
    .head_floor       (head_floor[0]),
    .head_floor_valid (head_floor_valid[0]),
    .head_floor_idle  (head_floor_idle[0]),
    .head_pop         (head_pop[0]),
    .pay_rd_en        (pay_rd_en[0]),
    .pay_rd_addr      (pay_rd_addr[0]),
    .pay_rd_valid     (pay_rd_valid[0]),
    .pay_rd_data      (pay_rd_data[0]),
    .pay_free         (pay_free[0]),
    .pay_free_beats   (pay_free_beats[0]),
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_in_data     (ring_data[0]),
    .ring_in_frame    (ring_frame[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_frame   (ring_frame[1]),
    .scan_clk         (lane_scan_clock[0]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[2:0]),
    .scan_out         (lane_scan_out[0])
  );

  ior_lane u_lane1 (
    .rx_clk           (lane1_rx_clk),
    .rx_rst_n         (lane1_rx_rst_n),
    .rx_data          (lane1_rx_data),
    .credit           (lane1_credit),
    .ack              (lane1_ack),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .time_gray        (lane_time_gray[1]),
    .time_high        (lane_time_high[1]),
    .head_valid       (head_valid[1]),
    .head_time        (head_time[1]),
    .head_desc        (head_desc[1]),
    .head_floor       (head_floor[1]),
    .head_floor_valid (head_floor_valid[1]),
    .head_floor_idle  (head_floor_idle[1]),
    .head_pop         (head_pop[1]),
    .pay_rd_en        (pay_rd_en[1]),
    .pay_rd_addr      (pay_rd_addr[1]),
    .pay_rd_valid     (pay_rd_valid[1]),
    .pay_rd_data      (pay_rd_data[1]),
    .pay_free         (pay_free[1]),
    .pay_free_beats   (pay_free_beats[1]),
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_in_data     (ring_data[1]),
    .ring_in_frame    (ring_frame[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_frame   (ring_frame[2]),
    .scan_clk         (lane_scan_clock[1]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[5:3]),
    .scan_out         (lane_scan_out[1])
  );

  ior_lane u_lane2 (
    .rx_clk           (lane2_rx_clk),
    .rx_rst_n         (lane2_rx_rst_n),
    .rx_data          (lane2_rx_data),
    .credit           (lane2_credit),
    .ack              (lane2_ack),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .time_gray        (lane_time_gray[2]),
    .time_high        (lane_time_high[2]),
    .head_valid       (head_valid[2]),
    .head_time        (head_time[2]),
    .head_desc        (head_desc[2]),
    .head_floor       (head_floor[2]),
    .head_floor_valid (head_floor_valid[2]),
    .head_floor_idle  (head_floor_idle[2]),
    .head_pop         (head_pop[2]),
    .pay_rd_en        (pay_rd_en[2]),
    .pay_rd_addr      (pay_rd_addr[2]),
    .pay_rd_valid     (pay_rd_valid[2]),
    .pay_rd_data      (pay_rd_data[2]),
    .pay_free         (pay_free[2]),
    .pay_free_beats   (pay_free_beats[2]),
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_in_data     (ring_data[2]),
    .ring_in_frame    (ring_frame[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_frame   (ring_frame[3]),
    .scan_clk         (lane_scan_clock[2]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[8:6]),
    .scan_out         (lane_scan_out[2])
  );

  ior_lane u_lane3 (
    .rx_clk           (lane3_rx_clk),
    .rx_rst_n         (lane3_rx_rst_n),
    .rx_data          (lane3_rx_data),
    .credit           (lane3_credit),
    .ack              (lane3_ack),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .time_gray        (lane_time_gray[3]),
    .time_high        (lane_time_high[3]),
    .head_valid       (head_valid[3]),
    .head_time        (head_time[3]),
    .head_desc        (head_desc[3]),
    .head_floor       (head_floor[3]),
    .head_floor_valid (head_floor_valid[3]),
    .head_floor_idle  (head_floor_idle[3]),
    .head_pop         (head_pop[3]),
    .pay_rd_en        (pay_rd_en[3]),
    .pay_rd_addr      (pay_rd_addr[3]),
    .pay_rd_valid     (pay_rd_valid[3]),
    .pay_rd_data      (pay_rd_data[3]),
    .pay_free         (pay_free[3]),
    .pay_free_beats   (pay_free_beats[3]),
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_in_data     (ring_data[3]),
    .ring_in_frame    (ring_frame[3]),
    .ring_out_data    (ring_data[4]),
    .ring_out_frame   (ring_frame[4]),
    .scan_clk         (lane_scan_clock[3]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[11:9]),
    .scan_out         (lane_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Top root gate
  // ---------------------------------------------------------------------------

  // The merge, the epoch banks, the drain and the side outputs keep their own
  // gates below this one, which is open whenever any of them is. The time
  // count and its taps, the boundary, the bridge and every wake-up register
  // stay on the free clock, so the tree above the unit gates stops at idle.
  ior_clock_gate u_top_root_gate (
    .clk       (core_clock),
    .enable    (merge_clock_enable | epoch_clock_enable | drain_clock_enable
                | side_a_clock_enable | side_b_clock_enable | ~core_reset_n),
    .scan_mode (scan_mode),
    .gclk      (top_stage_clock)
  );

  // ---------------------------------------------------------------------------
  // Merge and epoch banks
  // ---------------------------------------------------------------------------

  top_merge u_merge (
    .clk              (core_clock),
    .stage_clk        (top_stage_clock),
    .rst_n            (core_reset_n),
    .scan_mode        (scan_mode),
    .head_valid       (head_valid),
    .head_time        (head_time),
    .head_desc        (head_desc),
    .head_floor       (head_floor),
    .head_floor_valid (head_floor_valid),
    .head_floor_idle  (head_floor_idle),
    .time_now         (time_count),
    .head_pop         (head_pop),
    .wr_en            (epoch_wr_en),
    .wr_data          (epoch_wr_data),
    .full             (epoch_full),
    .clock_enable     (merge_clock_enable)
  );

  top_epoch u_epoch (
    .clk       (top_stage_clock),
    .rst_n     (core_reset_n),
    .scan_mode (scan_mode),
    .wr_en     (epoch_wr_en),
    .wr_data   (epoch_wr_data),
    .full      (epoch_full),
    .swap      (epoch_swap),
    .busy      (epoch_busy),
    .entries   (epoch_entries),
    .rd_en     (epoch_rd_en),
    .rd_addr   (epoch_rd_addr),
    .rd_data   (epoch_rd_data),
    .done      (epoch_done),
    .clock_enable (epoch_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Boundary and drain
  // ---------------------------------------------------------------------------

  top_boundary u_boundary (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .a_marker       (a_marker),
    .a_marker_valid (a_marker_valid),
    .a_marker_ready (a_marker_ready),
    .b_marker       (b_marker),
    .b_marker_valid (b_marker_valid),
    .b_marker_ready (b_marker_ready),
    .busy           (epoch_busy),
    .swap           (epoch_swap),
    .marker         (released_marker),
    .beat_delivered (a_valid),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  top_drain u_drain (
    .clk            (core_clock),
    .stage_clk      (top_stage_clock),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .swap           (epoch_swap),
    .marker         (released_marker),
    .entries        (epoch_entries),
    .rd_en          (epoch_rd_en),
    .rd_addr        (epoch_rd_addr),
    .rd_data        (epoch_rd_data),
    .done           (epoch_done),
    .pay_rd_en      (pay_rd_en),
    .pay_rd_addr    (pay_rd_addr),
    .pay_rd_valid   (pay_rd_valid),
    .pay_rd_data    (pay_rd_data),
    .pay_free       (pay_free),
    .pay_free_beats (pay_free_beats),
    .ready_a_q      (ready_a_q),
    .ready_b_q      (ready_b_q),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .feed_addr      (feed_addr),
    .feed_kind      (feed_kind),
    .feed_pending   (feed_pending),
    .clock_enable   (drain_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Side ports
  // ---------------------------------------------------------------------------

  // Each side's registered ready reaches the other edge without a register.

  top_side u_side_a (
    .clk           (core_clock),
    .stage_clk     (top_stage_clock),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .ready         (a_ready),
    .ready_q       (ready_a_q),
    .other_ready_q (ready_b_q),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_addr     (feed_addr),
    .feed_kind     (feed_kind),
    .feed_pending  (feed_pending),
    .out_valid     (a_valid),
    .out_data      (a_data),
    .out_addr      (a_addr),
    .out_kind      (a_kind),
    .clock_enable  (side_a_clock_enable)
  );

  top_side u_side_b (
    .clk           (core_clock),
    .stage_clk     (top_stage_clock),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .ready         (b_ready),
    .ready_q       (ready_b_q),
    .other_ready_q (ready_a_q),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_addr     (feed_addr),
    .feed_kind     (feed_kind),
    .feed_pending  (feed_pending),
    .out_valid     (b_valid),
    .out_data      (b_data),
    .out_addr      (b_addr),
    .out_kind      (b_kind),
    .clock_enable  (side_b_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  ring_station u_ring_station (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_reset_n),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_data[0]),
    .out_frame  (ring_frame[0]),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  (acc_rdata)
  );

  ior_reg_bridge u_reg_bridge (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .req       (acc_req),
    .write     (acc_write),
    .addr      (acc_addr),
    .wdata     (acc_wdata),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .ack       (acc_ack),
    .rdata     (acc_rdata)
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_frame = ring_frame[4];

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------

  assign scan_out[2:0]   = lane_scan_out[0];
  assign scan_out[5:3]   = lane_scan_out[1];
  assign scan_out[8:6]   = lane_scan_out[2];
  assign scan_out[11:9]  = lane_scan_out[3];
  assign scan_out[13:12] = 2'b00;

endmodule
