// ==========================================================================
// lane_unit_tb.sv
// Unit bench of ior_lane credits and stamp extension
// ==========================================================================

`timescale 1ns/1ps

module lane_unit_tb;
  import ior_tb_pkg::*;

  parameter int DESC_DEPTH = 16;

  // ==========================================================================
  // Clocks, resets and time count
  // ==========================================================================
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #4.348 core_clk = !core_clk;
  initial begin
    #2.1;
    forever #4.9985 rx_clk = !rx_clk;
  end
  initial forever #20.0 ring_clk = !ring_clk;

  // Starts just below a 2^32 boundary with the high bits in use
  localparam logic [55:0] TIME_START = 56'h00_0012_FFFF_F000;

  logic [55:0] time_count = TIME_START;
  logic [55:0] time_jump = '0;
  logic [31:0] time_gray = '0;
  logic [23:0] time_high = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      time_count <= TIME_START;
    end else begin
      time_count <= time_count + 56'd1 + time_jump;
      time_jump <= '0;
    end
    time_gray <= time_count[31:0] ^ (time_count[31:0] >> 1);
    time_high <= time_count[55:32];
  end

  // ==========================================================================
  // Design and adapter
  // ==========================================================================
  logic [19:0] rx_data;
  logic        credit;
  logic        ack;
  logic        head_valid;
  logic [55:0] head_time;
  logic [63:0] head_desc;
  logic [55:0] head_floor;
  logic        head_floor_valid;
  logic        head_floor_idle;
  logic        head_pop = 1'b0;
  logic        pay_rd_en = 1'b0;
  logic [8:0]  pay_rd_addr = '0;
  logic        pay_rd_valid;
  logic [63:0] pay_rd_data;
  logic        pay_free = 1'b0;
  logic [5:0]  pay_free_beats = '0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [2:0]  scan_out;

  ior_lane #(.DESC_DEPTH(DESC_DEPTH)) dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_data          (rx_data),
    .credit           (credit),
    .ack              (ack),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .time_gray        (time_gray),
    .time_high        (time_high),
    .head_valid       (head_valid),
    .head_time        (head_time),
    .head_desc        (head_desc),
    .head_floor       (head_floor),
    .head_floor_valid (head_floor_valid),
    .head_floor_idle  (head_floor_idle),
    .head_pop         (head_pop),
    .pay_rd_en        (pay_rd_en),
    .pay_rd_addr      (pay_rd_addr),
    .pay_rd_valid     (pay_rd_valid),
    .pay_rd_data      (pay_rd_data),
    .pay_free         (pay_free),
    .pay_free_beats   (pay_free_beats),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (8'h00),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (3'b000),
    .scan_out         (scan_out)
  );

  int allowed_group = -1;
  int capacity = DESC_DEPTH < 16 ? DESC_DEPTH : 16;
  int credits_held;
  int restarts;
  int acks;
  int next_packet;
  bit in_packet;
  bit finished;

  ior_tb_adapter #(.LANE(0)) u_adapter (
    .rx_clk        (rx_clk),
    .link_rst_n    (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .credit        (credit),
    .ack           (ack),
    .rx_data       (rx_data),
    .allowed_group (allowed_group),
    .slips         (0),
    .initial_delay (3),
    .credits_held  (credits_held),
    .restarts      (restarts),
    .acks          (acks),
    .next_packet   (next_packet),
    .in_packet     (in_packet),
    .finished      (finished)
  );

  // ==========================================================================
  // Top side: pops, payload reads, checks
  // ==========================================================================
  bit          popping = 1'b0;
  int          popped = 0;
  int          head_index = 0;
  bit          pop_last = 1'b0;
  logic [55:0] sop_time [MAX_PACKETS];
  int          sop_seen = 0;
  logic [55:0] last_floor = '0;
  bit          floor_known = 1'b0;

  int          read_packet = -1;
  int          read_issued = 0;
  int          read_done = 0;
  int          read_start = 0;
  int          read_queue [$];
  int          read_delay [$];

  always @(negedge core_clk) begin
    core_cycle++;
    pay_free <= 1'b0;
    head_pop <= 1'b0;

    // Time count at each SOP
    while (sop_seen < lane_packets[0].size() && sent[lane_packets[0][sop_seen]]) begin
      sop_time[lane_packets[0][sop_seen]] = time_count;
      sop_seen++;
    end

    // Floor never falls while online, and never passes the time count
    if (head_floor_valid) begin
      if (head_floor > time_count)
        fail($sformatf("head_floor %014h above the time count %014h", head_floor, time_count));
      if (floor_known && head_floor < last_floor)
        fail($sformatf("head_floor fell from %014h to %014h", last_floor, head_floor));
      last_floor = head_floor;
      floor_known = 1'b1;
    end

    // Payload answers three cycles after each request
    foreach (read_delay[i])
      read_delay[i]--;
    if (read_delay.size() > 0 && read_delay[0] == 0) begin
      logic [107:0] expected;
      int k;
      k = read_queue.pop_front();
      void'(read_delay.pop_front());
      expected = beat_pool[field_beat(read_packet) + k];
      if (!pay_rd_valid)
        fail("pay_rd_valid low three cycles after a read");
      else if (pay_rd_data != expected[63:0])
        fail($sformatf("packet %0d beat %0d reads %016h, expected %016h", field_sequence(read_packet),
                       k, pay_rd_data, expected[63:0]));
      read_done++;
      if (read_done == field_beats(read_packet)) begin
        pay_free <= 1'b1;
        pay_free_beats <= 6'(field_beats(read_packet));
        delivered[read_packet] = 1'b1;
        read_packet = -1;
      end
    end else if (pay_rd_valid) begin
      fail("pay_rd_valid with no read outstanding");
    end

    pay_rd_en <= 1'b0;
    if (read_packet >= 0 && read_issued < field_beats(read_packet)) begin
      pay_rd_en <= 1'b1;
      pay_rd_addr <= 9'((read_start + read_issued) % 512);
      read_queue.push_back(read_issued);
      read_delay.push_back(3);
      read_issued++;
    end

    if (pop_last && head_valid)
      fail("head_valid high in the cycle after head_pop");
    pop_last = 1'b0;
    if (popping && head_valid && read_packet < 0 && !pop_last)
      take_head();
  end

  // Dropped packets never reach the head
  task automatic take_head();
    int          p;
    logic [107:0] first;
    logic [55:0] stamp_low;
    logic [55:0] stamp_high;
    while (head_index < lane_packets[0].size() && field_outcome(lane_packets[0][head_index]) != OUT_DELIVER)
      head_index++;
    if (head_index >= lane_packets[0].size()) begin
      fail("head shown with every packet already popped");
      return;
    end
    p = lane_packets[0][head_index];
    first = beat_pool[field_beat(p)];

    if (head_desc[39:0] != first[103:64])
      fail($sformatf("packet %0d head address %010h, expected %010h", field_sequence(p), head_desc[39:0],
                     first[103:64]));
    if (first[105:104] == 2'd1) begin
      if (head_desc[40] != 1'b1 || head_desc[46:41] != 6'd0 || head_desc[63:56] != first[7:0])
        fail($sformatf("packet %0d interrupt head %016h, vector %02h", field_sequence(p), head_desc, first[7:0]));
      delivered[p] = 1'b1;
    end else begin
      if (head_desc[40] != 1'b0 || head_desc[46:41] != 6'(field_beats(p)) || head_desc[63:56] != 8'd0)
        fail($sformatf("packet %0d write head %016h, %0d beats", field_sequence(p), head_desc, field_beats(p)));
      read_packet = p;
      read_issued = 0;
      read_done = 0;
      read_start = int'(head_desc[55:47]);
    end

    // A wrong extension is off by 2^31 or 2^32, far outside this window
    stamp_low = sop_time[p] - 56'd12;
    stamp_high = sop_time[p] + 56'd24;
    if (head_time < stamp_low || head_time > stamp_high)
      fail($sformatf("packet %0d stamped %014h, sent at time %014h", field_sequence(p), head_time, sop_time[p]));
    if (head_floor_valid && head_floor > head_time)
      fail($sformatf("head_floor %014h above the head's stamp %014h", head_floor, head_time));

    head_pop <= 1'b1;
    pop_last = 1'b1;
    popped++;
    head_index++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_stalled(input int packets_before, input int acks_before, input int expected,
                              input string what);
    int quiet;
    int limit;
    quiet = 0;
    limit = 20000;
    while (quiet < 300 && limit > 0) begin
      wait_cycles(1);
      limit--;
      quiet = (credits_held == 0 && !in_packet) ? quiet + 1 : 0;
    end
    if (next_packet - packets_before != expected || acks - acks_before != expected)
      fail($sformatf("%s: %0d packets sent and %0d acknowledged with nothing popped, expected %0d",
                     what, next_packet - packets_before, acks - acks_before, expected));
    $display("NOTE  %s: lane stalled after %0d packets", what, next_packet - packets_before);
  endtask

  task automatic wait_popped(input int count);
    int limit;
    limit = 40000;
    while ((popped < count || read_packet >= 0) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    if (popped < count)
      fail($sformatf("only %0d of %0d packets reached the head", popped, count));
  endtask

  // Packets up to a group, all or only those delivered
  function automatic int group_end(input int group, input bit delivered_only = 1'b0);
    int count;
    count = 0;
    for (int i = 0; i < lane_packets[0].size(); i++)
      if (field_group(lane_packets[0][i]) <= group &&
          (!delivered_only || field_outcome(lane_packets[0][i]) == OUT_DELIVER))
        count++;
    return count;
  endfunction

  // After a group that ends in a drop the lane restarts its credits, and
  // the adapter then holds exactly what the grant rule allows
  task automatic check_restart(input int group, input int earlier, input int expected, input string what);
    int limit;
    allowed_group = group;
    while (next_packet < group_end(group) || in_packet)
      wait_cycles(1);
    limit = 3000;
    while (restarts == earlier && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    limit = 3000;
    while (credits_held != capacity && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    wait_cycles(300);
    if (restarts != earlier + expected || credits_held != capacity)
      fail($sformatf("%s: %0d credit restarts, expected %0d, and the adapter holds %0d credits where the lane grants %0d",
                     what, restarts - earlier, expected, credits_held, capacity));
    $display("NOTE  %s: %0d restarts, %0d credits", what, restarts - earlier, credits_held);
  endtask

  initial begin
    logic [55:0] jumps [4];
    // The previous packet's stamp may still be extended after the next
    // jump, so two jumps in a row stay below 2^32 in sum, where the
    // extension is ambiguous by definition
    jumps = '{56'h8000_0C00, 56'h0000_1000, 56'hFFFF_E000, 56'h0000_1000};

    $readmemh("tests/cases/code8b10b.hex", code_table);
    for (int p = 0; p < MAX_PACKETS; p++)
      packet_table[p] = '1;
    $readmemh("tests/cases/lane_unit.packets.hex", packet_table);
    $readmemh("tests/cases/lane_unit.words.hex", word_pool);
    $readmemh("tests/cases/lane_unit.beats.hex", beat_pool);
    clear_state();
    while (packet_table[packet_count][127:124] != 4'hF) begin
      lane_packets[0].push_back(packet_count);
      packet_count++;
    end

    fork
      begin
        #2_000_000;
        fail("watchdog");
        $display("UNIT FAIL (%0d errors)", error_count);
        $finish(0);
      end
    join_none

    // Reset and training
    #50;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(10);
    core_rst_n = 1'b1;
    start_base = core_cycle;

    // Queue full of interrupts
    allowed_group = 0;
    wait_stalled(0, 0, DESC_DEPTH, "interrupts");
    popping = 1'b1;
    wait_popped(group_end(0));

    // Payload bank full of 32-beat writes
    popping = 1'b0;
    allowed_group = 1;
    wait_stalled(group_end(0), acks, capacity, "32-beat writes");
    popping = 1'b1;
    wait_popped(group_end(1));

    // Stamps extended after the time count moved 2^31 and 2^32 ahead
    allowed_group = 2;
    for (int i = 0; i < 4; i++) begin
      while (!in_packet)
        wait_cycles(1);
      wait_cycles(20);
      time_jump = jumps[i];
      wait_cycles(2);
      while (in_packet)
        wait_cycles(1);
    end
    wait_popped(group_end(2, 1'b1));

    // A code error at data byte 1 and an SOP at byte 3 of a 32-beat write
    // give a CODE record and a GOOD one that fails its check. Only one credit
    // was spent, and the bank must still hold every packet the adapter may
    // send after the restart.
    check_restart(3, restarts, 1, "code error and SOP inside a write");
    popping = 1'b0;
    allowed_group = 4;
    wait_stalled(group_end(3), acks, capacity, "32-beat writes after the code error");
    popping = 1'b1;
    wait_popped(group_end(4, 1'b1));

    // Pairs whose EOP and SOP between them are both code errors end in one
    // CODE record for two credits spent
    for (int pair = 0; pair < 3; pair++)
      check_restart(5 + pair, restarts, 1, $sformatf("pair %0d joined by code errors", pair + 1));
    allowed_group = 8;
    wait_popped(group_end(8, 1'b1));
    wait_cycles(400);

    for (int p = 0; p < packet_count; p++)
      if (field_outcome(p) == OUT_DELIVER && !delivered[p])
        fail($sformatf("packet %0d not delivered", field_sequence(p)));
      else if (field_outcome(p) != OUT_DELIVER && delivered[p])
        fail($sformatf("packet %0d delivered though it must be dropped", field_sequence(p)));
      else if (acked[p] != delivered[p])
        fail($sformatf("packet %0d %s", field_sequence(p), delivered[p] ? "delivered with no ack taken"
                                                                        : "taken as acknowledged, not delivered"));
    if (credits_held != capacity)
      fail($sformatf("adapter holds %0d credits when idle", credits_held));
    $display("lane DESC_DEPTH %0d: %0d packets, %0d credits when idle", DESC_DEPTH, popped, credits_held);
    if (error_count == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", error_count);
    $finish(0);
  end

endmodule
