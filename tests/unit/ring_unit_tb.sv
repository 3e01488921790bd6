// ==========================================================================
// ring_unit_tb.sv
// Ring reset under a register access, station to bridge
// ==========================================================================

`timescale 1ns/1ps

module ring_unit_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Path 0 is the station of one domain, paths 1 and 2 are the core and
  // receive domains of the station of two. Each bridge runs on its own clock.
  localparam int  PATHS = 3;
  localparam int  BITS  = 40;
  localparam real RING_PERIOD = 40.0;

  real  bridge_period [PATHS] = '{8.696, 8.696, 9.997};
  real  bridge_phase  [PATHS] = '{1.1, 3.9, 6.3};

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bridge_clk [PATHS] = '{1'b0, 1'b0, 1'b0};

  initial forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  for (genvar path = 0; path < PATHS; path++) begin : g_clock
    initial begin
      #(bridge_phase[path]);
      forever #(bridge_period[path] / 2.0) bridge_clk[path] = !bridge_clk[path];
    end
  end

  // ==========================================================================
  // Stations
  // ==========================================================================
  logic [7:0]  in_data [2] = '{8'h00, 8'h00};
  logic        in_frame [2] = '{1'b0, 1'b0};
  logic [7:0]  out_data [2];
  logic        out_frame [2];

  logic        req   [PATHS];
  logic        ack   [PATHS];
  logic [31:0] rdata [PATHS];
  logic [BITS-1:0] command [PATHS];

  logic [0:0]       one_req;
  logic [0:0]       one_write;
  logic [0:0][6:0]  one_addr;
  logic [0:0][31:0] one_wdata;

  ring_station #(.DOMAINS(1)) u_station_one (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (in_data[0]),
    .in_frame   (in_frame[0]),
    .out_data   (out_data[0]),
    .out_frame  (out_frame[0]),
    .acc_req    (one_req),
    .acc_write  (one_write),
    .acc_addr   (one_addr),
    .acc_wdata  (one_wdata),
    .acc_ack    (ack[0]),
    .acc_rdata  (rdata[0])
  );

  assign req[0]     = one_req[0];
  assign command[0] = {one_wdata[0], one_addr[0], one_write[0]};

  logic [1:0]       two_req;
  logic [1:0]       two_write;
  logic [1:0][6:0]  two_addr;
  logic [1:0][31:0] two_wdata;

  ring_station #(.DOMAINS(2)) u_station_two (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (in_data[1]),
    .in_frame   (in_frame[1]),
    .out_data   (out_data[1]),
    .out_frame  (out_frame[1]),
    .acc_req    (two_req),
    .acc_write  (two_write),
    .acc_addr   (two_addr),
    .acc_wdata  (two_wdata),
    .acc_ack    ({ack[2], ack[1]}),
    .acc_rdata  ({rdata[2], rdata[1]})
  );

  for (genvar domain = 0; domain < 2; domain++) begin : g_two
    assign req[1 + domain]     = two_req[domain];
    assign command[1 + domain] = {two_wdata[domain], two_addr[domain], two_write[domain]};
  end

  // ==========================================================================
  // Command transport and bridges
  // ==========================================================================
  // Every command bit reaches its bridge through its own transport delay,
  // zero while a frame is taken and set per trial before the ring reset.
  // Bit 0 is write, bits 7:1 the address and bits 39:8 the write data.
  real             delay_ns [PATHS][BITS];
  logic [BITS-1:0] late [PATHS];

  logic        reg_wr    [PATHS];
  logic        reg_rd    [PATHS];
  logic [6:0]  reg_addr  [PATHS];
  logic [31:0] reg_wdata [PATHS];

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    for (genvar b = 0; b < BITS; b++) begin : g_bit
      initial delay_ns[path][b] = 0.0;
      always @(command[path][b])
        late[path][b] <= #(delay_ns[path][b]) command[path][b];
    end

    ior_reg_bridge u_bridge (
      .clk       (bridge_clk[path]),
      .rst_n     (1'b1),
      .req       (req[path]),
      .write     (late[path][0]),
      .addr      (late[path][7:1]),
      .wdata     (late[path][39:8]),
      .reg_wr    (reg_wr[path]),
      .reg_rd    (reg_rd[path]),
      .reg_addr  (reg_addr[path]),
      .reg_wdata (reg_wdata[path]),
      .reg_rdata (32'hC0DE_0000 + 32'(path)),
      .ack       (ack[path]),
      .rdata     (rdata[path])
    );
  end

  // ==========================================================================
  // Access log and checks
  // ==========================================================================
  int errors = 0;
  int trials = 0;
  int performed = 0;
  int accesses [PATHS] = '{0, 0, 0};
  logic [BITS-1:0] taken [PATHS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  for (genvar path = 0; path < PATHS; path++) begin : g_log
    always @(negedge bridge_clk[path])
      if (reg_wr[path] || reg_rd[path]) begin
        accesses[path]++;
        taken[path] = {reg_wdata[path], reg_addr[path], reg_wr[path]};
        if (reg_wr[path] && reg_rd[path])
          fail($sformatf("path %0d: write and read strobed together", path));
      end
  end

  function automatic string access_text(input logic [BITS-1:0] bits);
    return $sformatf("%s of register %0d, data %08h", bits[0] ? "write" : "read", bits[7:1], bits[39:8]);
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================
  task automatic send_frame(input int station, input bit write, input logic [6:0] address,
                            input logic [31:0] value);
    logic [7:0] frame [6];
    frame = '{8'h00, {write, address}, value[7:0], value[15:8], value[23:16], value[31:24]};
    @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      in_frame[station] = 1'b1;
      in_data[station] = frame[i];
      @(negedge ring_clk);
    end
    in_frame[station] = 1'b0;
    in_data[station] = '0;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Orders in which the command bits reach the bridge, spread evenly over
  // SPREAD_NS on either side of its capture edge
  localparam int  ORDERS    = 6;
  localparam real SPREAD_NS = 3.0;

  logic [31:0] shuffle_state = 32'h1F2E_3D4C;

  function automatic int shuffle_next();
    shuffle_state ^= shuffle_state << 13;
    shuffle_state ^= shuffle_state >> 17;
    shuffle_state ^= shuffle_state << 5;
    return int'(shuffle_state[30:0]);
  endfunction

  // Rank of each bit in its order: ascending, descending, the address
  // first and write last, interleaved, and two shuffles. With the address
  // first a write of register 2 with data 1 taken half cleared becomes a
  // write of register 0 with data 1. Order -1 leaves every delay at zero.
  function automatic void order_ranks(input int order, output int rank [BITS]);
    int swap;
    int other;
    for (int b = 0; b < BITS; b++)
      case (order)
        0:       rank[b] = b;
        1:       rank[b] = BITS - 1 - b;
        2:       rank[b] = (b == 0) ? BITS - 1 : (b < 8) ? b - 1 : 7 + (BITS - 1 - b);
        3:       rank[b] = (b % 2 == 0) ? b / 2 : BITS / 2 + b / 2;
        default: rank[b] = b;
      endcase
    if (order >= 4)
      for (int b = BITS - 1; b > 0; b--) begin
        other = shuffle_next() % (b + 1);
        swap = rank[b];
        rank[b] = rank[other];
        rank[other] = swap;
      end
  endfunction

  // A write or read sent to one path. The ring reset falls a fraction of a
  // bridge cycle after the edge at which the bridge's first synchronizer
  // stage takes the request, and the bridge captures the command two of its
  // edges after that edge.
  task automatic trial(input int path, input bit write, input logic [6:0] address, input logic [31:0] value,
                       input int order, input real fraction);
    int  rank [BITS];
    int  earlier;
    real capture_ns;
    logic [BITS-1:0] sent;

    sent = {value, address, write};
    earlier = accesses[path];
    for (int b = 0; b < BITS; b++)
      delay_ns[path][b] = 0.0;

    fork
      send_frame((path == 0) ? 0 : 1, write, address, value);
      begin
        @(posedge req[path]);
        @(posedge bridge_clk[path]);
        capture_ns = $realtime + 2.0 * bridge_period[path];
        #(fraction * bridge_period[path]);
        if (order >= 0) begin
          order_ranks(order, rank);
          for (int b = 0; b < BITS; b++)
            delay_ns[path][b] = capture_ns - $realtime - SPREAD_NS
                              + 2.0 * SPREAD_NS * real'(rank[b]) / real'(BITS - 1);
        end
        ring_rst_n = 1'b0;
      end
    join

    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    trials++;

    if (accesses[path] - earlier > 1)
      fail($sformatf("path %0d, order %0d, reset at %0.2f of a cycle: %0d accesses for one %s", path, order,
                     fraction, accesses[path] - earlier, access_text(sent)));
    else if (accesses[path] - earlier == 1 && taken[path] != sent)
      fail($sformatf("path %0d, order %0d, reset at %0.2f of a cycle: sent %s, bridge performed %s", path, order,
                     fraction, access_text(sent), access_text(taken[path])));
    performed += accesses[path] - earlier;
  endtask

  // Accesses of each path whose mixture with a cleared command is another
  // valid access, for example a write of register 2 with data 1 that becomes
  // a write-1-to-clear of register 0
  localparam int ACCESSES = 7;
  int          access_path  [ACCESSES] = '{0, 0, 0, 1, 1, 2, 2};
  bit          access_write [ACCESSES] = '{1, 1, 0, 1, 0, 1, 0};
  logic [6:0]  access_addr  [ACCESSES] = '{7'd2, 7'd1, 7'd3, 7'd3, 7'd1, 7'd9, 7'd8};
  logic [31:0] access_data  [ACCESSES] = '{32'h0000_0001, 32'hA5A5_5A5A, 32'h0, 32'h0000_0001, 32'h0,
                                            32'hFFFF_FFFF, 32'h0};
  real         fractions    [3] = '{0.2, 0.5, 0.8};

  initial begin
    fork
      begin
        #2_000_000;
        fail("watchdog");
        $display("UNIT FAIL (%0d errors)", errors);
        $finish(0);
      end
    join_none

    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    for (int index = 0; index < ACCESSES; index++) begin
      trial(access_path[index], access_write[index], access_addr[index], access_data[index], -1, 0.5);
      for (int order = 0; order < ORDERS; order++)
        foreach (fractions[f])
          trial(access_path[index], access_write[index], access_addr[index], access_data[index], order,
                fractions[f]);
    end

    $display("ring: %0d ring resets under an access, %0d accesses performed", trials, performed);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
