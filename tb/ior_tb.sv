// ==========================================================================
// ior_tb.sv
// Self-checking top-level testbench of ior_top
// ==========================================================================

`timescale 1ns/1ps

module ior_tb;
  import ior_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real core_period = 8.696;
  real rx_period [LANES] = '{9.997, 9.994, 10.000, 9.991};
  real rx_phase  [LANES] = '{1.3, 3.7, 6.1, 8.9};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_clk [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit   rx_running [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};

  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic rx_rst_n [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial forever #20.0 ring_clk = !ring_clk;

  // Capture mode runs every root on scan_clk, here in step with ring_clk
  logic scan_mode = 1'b0;
  wire  scan_clk  = scan_mode & ring_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(rx_phase[lane]);
      forever begin
        #(rx_period[lane] / 2.0);
        rx_clk[lane] = rx_running[lane] ? !rx_clk[lane] : 1'b0;
      end
    end
  end

  // ==========================================================================
  // Design and lane adapters
  // ==========================================================================
  logic [19:0] rx_data [LANES];
  logic [19:0] rx_pins [LANES];
  logic        lane_credit [LANES];
  logic        lane_ack [LANES];

  logic        a_ready = 1'b0;
  logic        b_ready = 1'b0;
  logic [31:0] a_marker = '0;
  logic [31:0] b_marker = '0;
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

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [13:0] scan_out;

  ior_top dut (
    .lane0_rx_clk   (rx_clk[0]),
    .lane0_rx_rst_n (rx_rst_n[0]),
    .lane0_rx_data  (rx_pins[0]),
    .lane0_credit   (lane_credit[0]),
    .lane0_ack      (lane_ack[0]),
    .lane1_rx_clk   (rx_clk[1]),
    .lane1_rx_rst_n (rx_rst_n[1]),
    .lane1_rx_data  (rx_pins[1]),
    .lane1_credit   (lane_credit[1]),
    .lane1_ack      (lane_ack[1]),
    .lane2_rx_clk   (rx_clk[2]),
    .lane2_rx_rst_n (rx_rst_n[2]),
    .lane2_rx_data  (rx_pins[2]),
    .lane2_credit   (lane_credit[2]),
    .lane2_ack      (lane_ack[2]),
    .lane3_rx_clk   (rx_clk[3]),
    .lane3_rx_rst_n (rx_rst_n[3]),
    .lane3_rx_data  (rx_pins[3]),
    .lane3_credit   (lane_credit[3]),
    .lane3_ack      (lane_ack[3]),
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
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_enable    (1'b0),
    .scan_in        (14'b0),
    .scan_out       (scan_out)
  );

  // Words that replace the adapter's on the receive pins
  bit          rx_forced [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [19:0] rx_forced_word [LANES] = '{20'h0, 20'h0, 20'h0, 20'h0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_pins
    assign rx_pins[lane] = rx_forced[lane] ? rx_forced_word[lane] : rx_data[lane];
  end

  int allowed_group [LANES] = '{15, 15, 15, 15};
  int slips         [LANES] = '{0, 0, 0, 0};
  int bit_offset    [LANES] = '{0, 7, 13, 4};
  int polarity      [LANES] = '{0, 0, 0, 0};
  bit answer_hold   [LANES] = '{0, 0, 0, 0};
  int answers_forced [LANES] = '{0, 0, 0, 0};
  int uncredited    [LANES] = '{0, 0, 0, 0};
  bit noise         [LANES] = '{0, 0, 0, 0};
  int credits_held  [LANES];
  int restarts      [LANES];
  int acks          [LANES];
  int next_packet   [LANES];
  bit in_packet     [LANES];
  bit finished      [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ior_tb_adapter #(.LANE(lane)) u_adapter (
      .rx_clk          (rx_clk[lane]),
      .link_rst_n      (rx_rst_n[lane]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .credit          (lane_credit[lane]),
      .ack             (lane_ack[lane]),
      .rx_data         (rx_data[lane]),
      .allowed_group   (allowed_group[lane]),
      .slips           (slips[lane]),
      .initial_delay   (bit_offset[lane]),
      .answer_polarity (polarity[lane]),
      .answer_hold     (answer_hold[lane]),
      .answers_forced  (answers_forced[lane]),
      .uncredited      (uncredited[lane]),
      .noise           (noise[lane]),
      .credits_held    (credits_held[lane]),
      .restarts        (restarts[lane]),
      .acks            (acks[lane]),
      .next_packet     (next_packet[lane]),
      .in_packet       (in_packet[lane]),
      .finished        (finished[lane])
    );
  end

  // Line and drain use in the power window of the workload run
  bit     load_window = 1'b0;
  longint load_rx_cycles     [LANES];
  longint load_packet_cycles [LANES];
  longint load_core_cycles = 0;
  longint load_valid_cycles = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_line_use
    always @(posedge rx_clk[lane])
      if (load_window) begin
        load_rx_cycles[lane]++;
        if (in_packet[lane])
          load_packet_cycles[lane]++;
      end
  end

  always @(posedge core_clk)
    if (load_window) begin
      load_core_cycles++;
      if (a_valid)
        load_valid_cycles++;
    end

  // ==========================================================================
  // Processor sides
  // ==========================================================================
  typedef enum int {MARKERS_OFF, MARKERS_PERIODIC, MARKERS_MANUAL} marker_mode_t;
  typedef enum int {READY_ALWAYS, READY_STALLS} ready_mode_t;

  string        test_name = "workload";
  bit           checking = 1'b0;
  marker_mode_t marker_mode = MARKERS_OFF;
  ready_mode_t  ready_mode = READY_ALWAYS;
  longint       marker_period = 300;
  longint       marker_gap = 0;
  longint       marker_skew = 0;
  longint       next_marker_at = 0;
  int           marker_index = 0;

  bit           side_a_present = 1'b0;
  bit           side_b_present = 1'b0;
  logic [31:0]  side_a_value = '0;
  logic [31:0]  side_b_value = '0;
  bit           next_a_ready = 1'b0;
  bit           next_b_ready = 1'b0;
  logic [2:0]   ready_history_a = '0;
  logic [2:0]   ready_history_b = '0;
  logic [31:0]  random_state = 32'h2545F491;
  longint       core_edges = 0;
  longint       release_edge = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    #0.01;
    a_ready = next_a_ready;
    b_ready = next_b_ready;
    a_marker_valid = side_a_present;
    b_marker_valid = side_b_present;
    a_marker = side_a_value;
    b_marker = side_b_value;
  end

  function automatic logic [31:0] marker_value(int index);
    return 32'h4D00_0000 + 32'(index) * 32'h0001_0111;
  endfunction

  function automatic bit random_bit(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100) < percent;
  endfunction

  // ==========================================================================
  // Delivery checker
  // ==========================================================================
  int      address_map [logic [39:0]];
  int      current_packet = -1;
  int      current_beat = 0;
  int      skip_beats = 0;
  int      deliveries = 0;
  int      last_sequence [LANES] = '{-1, -1, -1, -1};
  real     newest_sop_ns = 0.0;
  longint  exempt_from [LANES] = '{-1, -1, -1, -1};
  longint  exempt_until [LANES] = '{-1, -1, -1, -1};

  logic [1:0]  held_kind = '0;
  logic [39:0] held_addr = '0;
  logic [63:0] held_data = '0;

  bit          pair_present = 1'b0;
  logic [31:0] pair_value = '0;
  longint      pair_start = 0;
  longint      release_pair_start = 0;
  bit          awaiting_first_beat = 1'b0;
  longint      release_latency = 0;
  longint      first_beat_latency = 0;
  logic [1:0]  first_beat_kind = '0;

  logic [31:0] release_markers [$];
  longint      release_cycles [$];
  int          releases = 0;
  int          closings = 0;
  logic [31:0] last_released_marker = '0;
  logic [31:0] released_history [$];
  longint      last_release_cycle = 0;
  bit          previous_marker_ready = 1'b0;
  int          epoch_entries = 0;
  int          epoch_beats = 0;
  bit          epoch_started = 1'b0;
  int          epoch_bubbles = 0;
  int          beats_seen = 0;
  int          data_beats_seen = 0;
  int          valid_cycles = 0;

  longint      drain_bits = 0;
  longint      drain_cycles = 0;
  int          total_bubbles = 0;

  // Counts since the last core reset, for the ring registers
  int          releases_since_reset = 0;
  int          beats_since_reset = 0;
  int          acks_at_reset [LANES] = '{0, 0, 0, 0};

  function automatic string beat_text(logic [1:0] kind, logic [39:0] address, logic [63:0] data);
    return $sformatf("kind %0d addr %010h data %016h", kind, address, data);
  endfunction

  function automatic void start_packet(logic [39:0] address);
    int p;
    int lane;
    if (!address_map.exists(address)) begin
      fail($sformatf("beat matches no packet: %s", beat_text(a_kind, a_addr, a_data)));
      return;
    end
    p = address_map[address];
    lane = field_lane(p);
    if (field_outcome(p) != OUT_DELIVER)
      fail($sformatf("lane %0d packet %0d delivered though it must be dropped (outcome %0d)",
                     lane, field_sequence(p), field_outcome(p)));
    else if (delivered[p])
      fail($sformatf("lane %0d packet %0d delivered twice", lane, field_sequence(p)));
    else if (!sent[p])
      fail($sformatf("lane %0d packet %0d delivered before it was sent", lane, field_sequence(p)));
    else if (voided[p])
      fail($sformatf("lane %0d packet %0d delivered though unacknowledged at a restart request",
                     lane, field_sequence(p)));
    if (field_sequence(p) <= last_sequence[lane])
      fail($sformatf("lane %0d packet %0d delivered after packet %0d", lane,
                     field_sequence(p), last_sequence[lane]));

    // SOPs more than 8 cycles apart at the pins keep their order, except behind an offline lane
    if (sop_ns[p] + 8.0 * core_period < newest_sop_ns &&
        !(core_cycle >= exempt_from[lane] && core_cycle <= exempt_until[lane]))
      fail($sformatf("lane %0d packet %0d (SOP at %0.1f ns) delivered after a packet with its SOP at %0.1f ns",
                     lane, field_sequence(p), sop_ns[p], newest_sop_ns));
    current_packet = p;
    current_beat = 0;
  endfunction

  function automatic void take_beat();
    int p;
    logic [107:0] expected;
    beats_seen++;
    beats_since_reset++;
    held_kind = a_kind;
    held_addr = a_addr;
    held_data = a_data;
    if (awaiting_first_beat) begin
      awaiting_first_beat = 1'b0;
      first_beat_latency = core_cycle - release_pair_start;
      first_beat_kind = a_kind;
    end

    if (a_kind == 2'd2) begin
      if (current_packet >= 0)
        fail($sformatf("closing beat inside lane %0d packet %0d",
                       field_lane(current_packet), field_sequence(current_packet)));
      current_packet = -1;
      skip_beats = 0;
      if (release_markers.size() == 0) begin
        fail("closing beat with no epoch released");
      end else begin
        if (a_addr != 40'(epoch_entries))
          fail($sformatf("closing beat counts %0d entries, %0d were delivered", a_addr, epoch_entries));
        if (a_data[63:32] != 32'(epoch_beats))
          fail($sformatf("closing beat counts %0d beats, %0d were delivered", a_data[63:32], epoch_beats));
        if (a_data[31:0] != release_markers[0])
          fail($sformatf("closing beat carries marker %08h, released %08h", a_data[31:0], release_markers[0]));
        drain_bits += 64 * epoch_beats;
        drain_cycles += core_cycle - release_cycles[0];
        epoch_closed(a_addr, epoch_beats);
        void'(release_markers.pop_front());
        void'(release_cycles.pop_front());
      end
      closings++;
      epoch_entries = 0;
      epoch_beats = 0;
      epoch_started = 1'b0;
      total_bubbles += epoch_bubbles;
      epoch_bubbles = 0;
      return;
    end

    if (a_kind == 2'd3)
      fail($sformatf("beat of kind 3: %s", beat_text(a_kind, a_addr, a_data)));
    epoch_started = 1'b1;
    epoch_beats++;
    data_beats_seen++;

    // Rest of a packet that already failed, not reported again
    if (skip_beats > 0 && current_packet < 0) begin
      skip_beats--;
      return;
    end

    if (current_packet < 0)
      start_packet(a_addr);
    if (current_packet < 0)
      return;

    p = current_packet;
    expected = beat_pool[field_beat(p) + current_beat];
    if (a_kind != expected[105:104] || a_addr != expected[103:64] || a_data != expected[63:0]) begin
      fail($sformatf("lane %0d packet %0d beat %0d: got %s, expected %s", field_lane(p),
                     field_sequence(p), current_beat, beat_text(a_kind, a_addr, a_data),
                     beat_text(expected[105:104], expected[103:64], expected[63:0])));
      skip_beats = field_beats(p) - current_beat - 1;
      current_packet = -1;
      return;
    end
    current_beat++;

    if (current_beat == field_beats(p)) begin
      delivered[p] = 1'b1;
      delivery_index[p] = deliveries++;
      last_sequence[field_lane(p)] = field_sequence(p);
      if (sop_ns[p] > newest_sop_ns)
        newest_sop_ns = sop_ns[p];
      epoch_entries++;
      current_packet = -1;
      if (trace)
        note($sformatf("lane %0d packet %0d delivered", field_lane(p), field_sequence(p)));
    end
  endfunction

  function automatic void take_release();
    if (!(a_marker_valid && b_marker_valid && a_marker == b_marker))
      fail($sformatf("marker_ready with markers %0b:%08h and %0b:%08h presented",
                     a_marker_valid, a_marker, b_marker_valid, b_marker));
    if (previous_marker_ready)
      fail("marker_ready high for two cycles");
    release_latency = core_cycle - pair_start;
    release_pair_start = pair_start;
    awaiting_first_beat = 1'b1;
    if (release_latency < 3)
      fail($sformatf("marker_ready %0d cycles after the pair was presented", release_latency));
    release_markers.push_back(a_marker);
    release_cycles.push_back(core_cycle);
    releases++;
    releases_since_reset++;
    last_released_marker = a_marker;
    last_release_cycle = core_cycle;
    release_edge = core_edges;
    released_history.push_back(a_marker);
    side_a_present = 1'b0;
    side_b_present = 1'b0;
    next_marker_at = core_cycle + 1 + marker_gap;
    marker_index++;
  endfunction

  function automatic void check_cycle();
    if (a_valid !== b_valid || a_kind !== b_kind || a_addr !== b_addr || a_data !== b_data)
      fail($sformatf("sides differ: A %0b %s, B %0b %s", a_valid, beat_text(a_kind, a_addr, a_data),
                     b_valid, beat_text(b_kind, b_addr, b_data)));
    if (a_marker_ready !== b_marker_ready)
      fail($sformatf("marker_ready differs: A %0b B %0b", a_marker_ready, b_marker_ready));
    if (core_reset_edges == 2)
      core_reset_begin();
    if (core_reset_edges >= 2 && (a_valid || b_valid || a_marker_ready || b_marker_ready))
      fail("side port active during core reset");
    if (core_reset_edges != 1 && !a_valid && (a_kind !== held_kind || a_addr !== held_addr || a_data !== held_data))
      fail($sformatf("outputs changed while valid was low: %s, last beat %s",
                     beat_text(a_kind, a_addr, a_data), beat_text(held_kind, held_addr, held_data)));

    if (a_marker_valid && b_marker_valid && a_marker == b_marker) begin
      if (!pair_present || a_marker != pair_value)
        pair_start = core_cycle;
      pair_present = 1'b1;
      pair_value = a_marker;
    end else begin
      pair_present = 1'b0;
    end
    if (a_valid && !(ready_history_a[2] && ready_history_b[2]))
      fail($sformatf("valid without both readies two cycles earlier (A %b B %b)",
                     ready_history_a, ready_history_b));

    if (a_marker_ready === 1'b1)
      take_release();
    if (a_valid === 1'b1) begin
      valid_cycles++;
      take_beat();
    end else if (epoch_started && ready_history_a[2] && ready_history_b[2]) begin
      epoch_bubbles++;
      if (core_reset_edges == 0)
        fail("valid low inside an epoch although both readies were high two cycles earlier");
    end
    previous_marker_ready = (a_marker_ready === 1'b1);
  endfunction

  function automatic int stall_length(input int index);
    case (index % 8)
      2:       return 2;
      3:       return 3;
      5:       return 4;
      6:       return 7;
      default: return 1;
    endcase
  endfunction

  // Ready and marker values for the next cycle
  function automatic void plan_next_cycle();
    longint next_cycle;
    longint since_release;
    int     epoch;
    int     length;
    int     offset;
    bit     stall;
    next_cycle = core_cycle + 1;

    next_a_ready = 1'b1;
    next_b_ready = 1'b1;
    if (ready_mode == READY_STALLS) begin
      epoch = releases;
      since_release = next_cycle - last_release_cycle;
      if (epoch < 32) begin
        length = stall_length(epoch / 2);
        offset = (epoch / 2) % 16;
        stall = 1'b0;
        for (int j = 0; j < 6; j++)
          if (since_release >= offset + 19 * j && since_release < offset + 19 * j + length)
            stall = 1'b1;
        if (epoch % 2 == 0)
          next_a_ready = !stall;
        else
          next_b_ready = !stall;
      end else begin
        next_a_ready = !random_bit(12);
        next_b_ready = !random_bit(12);
      end
    end

    if (marker_mode == MARKERS_PERIODIC) begin
      if (!side_a_present && next_cycle >= next_marker_at && next_marker_at > 0) begin
        side_a_present = 1'b1;
        side_a_value = marker_value(marker_index);
      end
      if (!side_b_present && next_cycle >= next_marker_at + marker_skew && next_marker_at > 0) begin
        side_b_present = 1'b1;
        side_b_value = marker_value(marker_index);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    ready_history_a = {ready_history_a[1:0], a_ready};
    ready_history_b = {ready_history_b[1:0], b_ready};
    if (checking)
      check_cycle();
    plan_next_cycle();
  end

  // Per-epoch records
  int closing_entries [$];
  int closing_beats [$];
  int closing_bubbles [$];

  function automatic void epoch_closed(logic [39:0] entries, int beats);
    closing_entries.push_back(int'(entries));
    closing_beats.push_back(beats);
    closing_bubbles.push_back(epoch_bubbles);
  endfunction

  function automatic void core_reset_begin();
    held_kind = '0;
    held_addr = '0;
    held_data = '0;
    awaiting_first_beat = 1'b0;
    for (int p = 0; p < packet_count; p++)
      if (sent[p] && acked[p] && !delivered[p])
        optional[p] = 1'b1;
    current_packet = -1;
    skip_beats = 0;
    epoch_entries = 0;
    epoch_beats = 0;
    epoch_started = 1'b0;
    epoch_bubbles = 0;
    closings += release_markers.size();
    release_markers.delete();
    release_cycles.delete();
    releases_since_reset = 0;
    beats_since_reset = 0;
    for (int lane = 0; lane < LANES; lane++)
      acks_at_reset[lane] = acks[lane];
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================
  localparam int STATION_TOP = 0;

  int         ring_timeouts = 0;
  logic [7:0] ring_hop = '0;
  real        ring_reply_ns = 0.0;

  // Drives from the current falling edge, so a caller that has just released
  // ring_rst_n puts the hop count in front of the very next rising edge
  task automatic ring_send(input int station, input bit write, input int register,
                           input logic [31:0] value);
    logic [7:0] frame [6];
    frame[0] = 8'(station);
    frame[1] = {write, 7'(register)};
    frame[2] = value[7:0];
    frame[3] = value[15:8];
    frame[4] = value[23:16];
    frame[5] = value[31:24];
    for (int i = 0; i < 6; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_answer(input int timeout, output logic [7:0] frame [6], output bit ok,
                             output int wait_cycles_seen, input bit fragments = 1'b0);
    int count;
    count = 0;
    ok = 1'b0;
    wait_cycles_seen = 0;
    for (int t = 0; t < timeout; t++) begin
      if (trace && ring_out_frame === 1'b1)
        note($sformatf("ring out %02h", ring_out_data));
      if (ring_out_frame === 1'b1) begin
        if (count == 0)
          wait_cycles_seen = t;
        frame[count] = ring_out_data;
        count++;
        if (count == 6) begin
          ok = 1'b1;
          ring_reply_ns = $realtime;
          @(negedge ring_clk);
          if (ring_out_frame === 1'b1)
            fail("ring frame longer than six bytes");
          return;
        end
      end else if (count > 0 && fragments) begin
        note($sformatf("ring fragment of %0d bytes, hop %02h", count, frame[0]));
        count = 0;
      end else if (count > 0) begin
        fail($sformatf("ring frame of %0d bytes", count));
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // The answer is collected from the first byte sent, because a frame that
  // passes every station is back after five ring cycles
  task automatic ring_access(input int station, input bit write, input int register,
                             input logic [31:0] value, output logic [31:0] result,
                             output bit ok, input int timeout = 200, input bit late = 1'b0);
    logic [7:0] frame [6];
    int reply_wait;
    fork
      ring_send(station, write, register, value);
      ring_answer(timeout, frame, ok, reply_wait);
    join
    result = {frame[5], frame[4], frame[3], frame[2]};
    ring_hop = frame[0];
    if (!ok) begin
      ring_timeouts++;
      return;
    end

    // Reply within 16 cycles of the last byte at the station, one cycle per station
    if (!late && reply_wait > 6 + 16 + 5)
      fail($sformatf("ring reply from station %0d started %0d ring cycles after the frame", station, reply_wait));
    repeat (16) @(negedge ring_clk);
    if (late)
      return;

    if (station > 4) begin
      if (frame[0] != 8'(station - 5) || frame[1] != {write, 7'(register)} || result != value)
        fail($sformatf("frame beyond the last station came back as %02h %02h %08h", frame[0], frame[1], result));
      return;
    end
    if (frame[0] != 8'hFF)
      fail($sformatf("ring answer from station %0d has hop count %02h", station, frame[0]));
    if (frame[1] != {write, 7'(register)})
      fail($sformatf("ring answer from station %0d has command %02h", station, frame[1]));
    if (write && result != value)
      fail($sformatf("ring write answer from station %0d carries %08h, wrote %08h", station, result, value));
  endtask

  task automatic ring_read(input int station, input int register, output logic [31:0] result);
    bit ok;
    @(negedge ring_clk);
    ring_access(station, 1'b0, register, '0, result, ok);
    if (!ok)
      fail($sformatf("no ring answer reading station %0d register %0d", station, register));
  endtask

  task automatic ring_write(input int station, input int register, input logic [31:0] value);
    logic [31:0] result;
    bit ok;
    @(negedge ring_clk);
    ring_access(station, 1'b1, register, value, result, ok);
    if (!ok)
      fail($sformatf("no ring answer writing station %0d register %0d", station, register));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  // The adapters' view against delivery: every packet taken as acknowledged
  // was delivered, unless a core reset lost it, and none came out unacknowledged
  function automatic void check_acked();
    for (int p = 0; p < packet_count; p++) begin
      if (acked[p] && !delivered[p] && !optional[p])
        fail($sformatf("lane %0d packet %0d taken as acknowledged by the adapter, never delivered",
                       field_lane(p), field_sequence(p)));
      if (delivered[p] && !acked[p])
        fail($sformatf("lane %0d packet %0d delivered, never acknowledged to the adapter",
                       field_lane(p), field_sequence(p)));
    end
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic finish_run();
    check_acked();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish(0);
    wait (1'b0);
  endtask

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    for (int p = 0; p < MAX_PACKETS; p++)
      packet_table[p] = '1;
    $readmemh("tests/cases/code8b10b.hex", code_table);
    $readmemh({path, ".packets.hex"}, packet_table);
    if (name != "idle") begin
      $readmemh({path, ".words.hex"}, word_pool);
      $readmemh({path, ".beats.hex"}, beat_pool);
    end
    clear_state();
    packet_count = 0;
    while (packet_count < MAX_PACKETS && packet_table[packet_count][127:124] != 4'hF) begin
      lane_packets[field_lane(packet_count)].push_back(packet_count);
      if (address_map.exists(field_address(packet_count)))
        fail($sformatf("case file repeats address %010h", field_address(packet_count)));
      address_map[field_address(packet_count)] = packet_count;
      packet_count++;
    end
    if (code_table[{2'(SYM_CONTROL), 1'b0, K28_5}] == '0)
      fail("code table not loaded");
    note($sformatf("case %s: %0d packets", name, packet_count));
  endtask

  // The resets stay released for four ring cycles before they are asserted,
  // so that every reset synchronizer falls once. A two-state netlist
  // simulation starts them at random values, and one that starts low would
  // never act on the registers behind a closed clock gate. In silicon the
  // reset acts on its level.
  task automatic power_up();
    #170.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      rx_rst_n[lane] = 1'b0;
    #100.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
    wait_cycles(10);
    checking = 1'b1;
    wait_cycles(1);
    core_rst_n = 1'b1;
    start_base = core_cycle;
  endtask

  task automatic wait_trained(input int lanes_mask = 4'hF);
    longint limit;
    bit     ready;
    limit = core_cycle + 4000;
    do begin
      wait_cycles(1);
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes_mask[lane] && credits_held[lane] == 0 && next_packet[lane] == 0)
          ready = 1'b0;
    end while (!ready && core_cycle < limit);
    if (!ready) begin
      fail("lanes got no credits after reset");
      finish_run();
    end
    note($sformatf("lanes trained at cycle %0d after reset", core_cycle - start_base));
  endtask

  task automatic start_markers(input longint period, input longint first = 0);
    marker_period = period;
    marker_gap = period;
    next_marker_at = core_cycle + (first > 0 ? first : period);
    marker_mode = MARKERS_PERIODIC;
  endtask

  function automatic int missing_packets(input bit print);
    int count;
    count = 0;
    for (int p = 0; p < packet_count; p++)
      if (field_outcome(p) == OUT_DELIVER && !optional[p] && !delivered[p]) begin
        if (print && count < 10)
          fail($sformatf("lane %0d packet %0d not delivered (sent %0b, acked %0b)", field_lane(p),
                         field_sequence(p), sent[p], acked[p]));
        count++;
      end
    return count;
  endfunction

  function automatic bit traffic_done();
    for (int lane = 0; lane < LANES; lane++)
      if (!finished[lane])
        return 1'b0;
    return current_packet < 0 && missing_packets(1'b0) == 0;
  endfunction

  // Keep markers coming until every packet is out, then close one more epoch
  task automatic finish_traffic(input longint timeout);
    longint limit;
    int     target;
    limit = core_cycle + timeout;
    if (marker_mode != MARKERS_PERIODIC)
      start_markers(marker_period > 0 ? marker_period : 300);
    while (!traffic_done() && core_cycle < limit)
      wait_cycles(16);
    if (!traffic_done()) begin
      for (int lane = 0; lane < LANES; lane++)
        fail($sformatf("lane %0d: %0d of %0d packets sent, %0d credits held, %0d restarts",
                       lane, next_packet[lane], lane_packets[lane].size(), credits_held[lane],
                       restarts[lane]));
      void'(missing_packets(1'b1));
      finish_run();
    end
    target = releases + 1;
    while ((releases < target || closings < releases) && core_cycle < limit + 4000)
      wait_cycles(4);
    if (closings < releases)
      fail("last epoch not closed");
    marker_mode = MARKERS_OFF;
    wait_cycles(200);
  endtask

  // A slip can garble symbols before the lane sees the comma move, and the
  // garbled run ends as an ORPHAN or CODE record, so each slip may add drops.
  int slip_drops [LANES] = '{0, 0, 0, 0};

  // Lane and top registers after traffic has stopped. A voided packet may
  // or may not have reached a counter, which gives a range.
  task automatic check_registers(input bit exact_errors, input bit [3:0] code_lanes,
                                 input int code_base [LANES]);
    logic [31:0] value;
    int crc_low;
    int crc_high;
    int framing_low;
    int framing_high;
    int code_low;
    int code_high;
    int code_edit;

    for (int lane = 0; lane < LANES; lane++) begin
      crc_low = 0;
      crc_high = 0;
      framing_low = 0;
      framing_high = slip_drops[lane];
      code_low = 0;
      code_high = 0;
      for (int i = 0; i < lane_packets[lane].size(); i++) begin
        int p;
        p = lane_packets[lane][i];
        if (!sent[p])
          continue;
        code_edit = field_edit(p) inside {EDIT_SOP_CODE, EDIT_CODE, EDIT_DISPARITY, EDIT_K23_7, EDIT_ORPHAN_K28_3};
        code_edit += 2 * (field_edit(p) == EDIT_ORPHAN_ERROR);
        crc_high += (field_outcome(p) == OUT_CRC);
        framing_high += (field_outcome(p) inside {OUT_CODE, OUT_FRAMING, OUT_ORPHAN, OUT_ABORT, OUT_HEADER});
        code_high += code_edit;
        if (was_voided[p]) begin
          framing_high += (field_outcome(p) == OUT_DELIVER);
          continue;
        end
        crc_low += (field_outcome(p) == OUT_CRC);
        framing_low += (field_outcome(p) inside {OUT_CODE, OUT_FRAMING, OUT_ORPHAN, OUT_ABORT, OUT_HEADER});
        code_low += code_edit;
      end

      ring_read(lane + 1, 0, value);
      if (value[2:0] != 3'b010)
        fail($sformatf("lane %0d core status %08h: not online and out of restart", lane, value));
      // An idle lane holds min(DESC_DEPTH, 16) credits, the same in every lane
      if (lane_capacity == 0 && credits_held[lane] >= 8 && credits_held[lane] <= MAX_CREDITS) begin
        lane_capacity = credits_held[lane];
        note($sformatf("idle lanes hold %0d credits", lane_capacity));
      end
      if (int'(value[15:8]) != credits_held[lane] || credits_held[lane] != lane_capacity)
        fail($sformatf("lane %0d reserves %0d credits, adapter holds %0d, idle lanes hold %0d (8 to 16)",
                       lane, value[15:8], credits_held[lane], lane_capacity));
      ring_read(lane + 1, 8, value);
      if (value[1:0] != 2'b01)
        fail($sformatf("lane %0d rx status %08h: not aligned and out of restart wait", lane, value));

      ring_read(lane + 1, 1, value);
      if (int'(value) != acks[lane] - acks_at_reset[lane])
        fail($sformatf("lane %0d counts %0d packets delivered, %0d were acknowledged",
                       lane, value, acks[lane] - acks_at_reset[lane]));

      if (exact_errors) begin
        logic [31:0] crc_count;
        logic [31:0] framing_count;
        ring_read(lane + 1, 2, crc_count);
        ring_read(lane + 1, 3, framing_count);
        if (int'(crc_count) < crc_low || int'(crc_count) > crc_high ||
            int'(framing_count) < framing_low || int'(framing_count) > framing_high)
          fail($sformatf("lane %0d counts %0d CRC errors and %0d framing drops, expected %0d..%0d and %0d..%0d",
                         lane, crc_count, framing_count, crc_low, crc_high, framing_low, framing_high));
        note($sformatf("lane %0d: %0d CRC errors, %0d framing drops", lane, crc_count, framing_count));
      end

      ring_read(lane + 1, 9, value);
      if (code_lanes[lane] && (int'(value) - code_base[lane] < code_low || int'(value) - code_base[lane] > code_high))
        fail($sformatf("lane %0d counts %0d code errors since the start of traffic, expected %0d..%0d",
                       lane, int'(value) - code_base[lane], code_low, code_high));
      if (code_lanes[lane])
        note($sformatf("lane %0d: %0d code errors", lane, int'(value) - code_base[lane]));
    end

    ring_read(STATION_TOP, 0, value);
    if (value[1] != 1'b0)
      fail($sformatf("top status %08h: bank still draining", value));
    ring_read(STATION_TOP, 1, value);
    if (int'(value) != releases_since_reset)
      fail($sformatf("top counts %0d epochs released, %0d seen", value, releases_since_reset));
    ring_read(STATION_TOP, 2, value);
    if (int'(value) != beats_since_reset)
      fail($sformatf("top counts %0d beats delivered, %0d seen", value, beats_since_reset));
    ring_read(STATION_TOP, 3, value);
    if (releases_since_reset > 0 && value != last_released_marker)
      fail($sformatf("top last marker %08h, released %08h", value, last_released_marker));
  endtask

  task automatic check_restarts(input int expected [LANES], input bit at_least [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      if (at_least[lane] ? restarts[lane] < expected[lane] : restarts[lane] != expected[lane])
        fail($sformatf("lane %0d made %0d credit restarts, expected %s%0d", lane, restarts[lane],
                       at_least[lane] ? "at least " : "", expected[lane]));
  endtask

  task automatic wait_credits(input int lane, input longint timeout);
    longint limit;
    limit = core_cycle + timeout;
    while (credits_held[lane] == 0 && core_cycle < limit)
      wait_cycles(1);
    if (credits_held[lane] == 0)
      fail($sformatf("lane %0d got no credits back", lane));
  endtask

  task automatic wait_in_packet(input int lane, input longint earliest);
    while (core_cycle < earliest || !in_packet[lane])
      wait_cycles(1);
  endtask

  // Marker pair to first beat with the drain idle and both sides ready:
  // marker_ready after edge 2, a payload beat after edge 11, a lone closing
  // beat after edge 9 (cycle counts here are one above the edge)
  task automatic check_first_beat(input string what);
    wait_cycles(20);
    note($sformatf("%s: marker_ready %0d cycles and first beat (kind %0d) %0d cycles after the pair", what,
                   release_latency, first_beat_kind, first_beat_latency));
    if (release_latency != 3)
      fail($sformatf("%s: marker_ready %0d cycles after the pair, expected 3", what, release_latency));
    if (awaiting_first_beat)
      fail($sformatf("%s: no beat 20 cycles after the release", what));
    else if (first_beat_kind == 2'd2 && first_beat_latency != 10)
      fail($sformatf("%s: closing beat of an empty epoch %0d cycles after the pair, expected 10", what,
                     first_beat_latency));
    else if (first_beat_kind == 2'd0 && first_beat_latency != 12)
      fail($sformatf("%s: first DMA beat %0d cycles after the pair, expected 12", what, first_beat_latency));
    else if (first_beat_latency > 12)
      fail($sformatf("%s: first beat %0d cycles after the pair, limit 12", what, first_beat_latency));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  int no_base [LANES] = '{0, 0, 0, 0};
  int one_restart [LANES] = '{1, 1, 1, 1};
  bit exact [LANES] = '{0, 0, 0, 0};

  // The power window closes when the first lane has sent its last packet.
  // Up to then all four lanes send at line rate, while the drain of the last
  // epochs after it would only dilute the full-load figure.
  task automatic run_workload();
    real drain_mbps;
    real load_end_ns;
    power_up();
    wait_trained();
    $display("FIGURE load_begin_ns %0.0f", $realtime);
    load_end_ns = 0.0;
    load_window = 1'b1;
    fork
      begin
        wait (finished[0] || finished[1] || finished[2] || finished[3]);
        load_end_ns = $realtime;
        load_window = 1'b0;
      end
    join_none
    start_markers(288, 200);
    finish_traffic(12000);
    if (load_end_ns == 0.0)
      fail("no lane finished its packets in the workload run");
    $display("FIGURE load_end_ns %0.0f", load_end_ns);
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d sends a packet in %0.1f%% of its %0d receive cycles of the power window", lane,
                     100.0 * real'(load_packet_cycles[lane]) / real'(load_rx_cycles[lane]), load_rx_cycles[lane]));
    note($sformatf("a_valid is high in %0.1f%% of the %0d core cycles of the power window",
                   100.0 * real'(load_valid_cycles) / real'(load_core_cycles), load_core_cycles));
    drain_mbps = (drain_cycles > 0) ? real'(drain_bits) * 1000.0 / (real'(drain_cycles) * core_period) : 0.0;
    note($sformatf("%0d epochs, %0d data beats, %0d bubbles with both sides ready", closings,
                   data_beats_seen, total_bubbles));
    $display("FIGURE drain_mbps %0.1f", drain_mbps);
    if (drain_mbps < 6400.0)
      note("drain rate below the 6400 Mb/s goal");
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  task automatic run_idle();
    power_up();
    wait_trained();
    wait_cycles(200);
    $display("FIGURE idle_begin_ns %0.0f", $realtime);
    wait_cycles(1700);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    if (valid_cycles != 0 || releases != 0)
      fail($sformatf("idle block delivered %0d beats and %0d epochs", valid_cycles, releases));
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  task automatic run_idle_capture();
    run_idle();
    capture_mode_reads();
  endtask

  // Capture mode
  // With scan_mode high every clock root takes scan_clk, so a ring access
  // still reaches each lane's receive and core registers. The first access
  // after the switch is not judged, since every root changes clock under it.
  // The run ends here, as the switch can upset the lanes' state.
  int capture_registers [2] = '{8, 0};

  task automatic capture_mode_reads();
    logic [31:0] value;
    bit          ok;
    @(negedge ring_clk);
    scan_mode = 1'b1;
    repeat (20) @(posedge ring_clk);
    ring_access(1, 1'b0, 8, '0, value, ok, 400);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (capture_registers[index]) begin
        ring_access(lane + 1, 1'b0, capture_registers[index], '0, value, ok, 400);
        if (!ok || ring_hop != 8'hFF)
          fail($sformatf("capture mode: lane %0d register %0d gives no answer (hop %02h)",
                         lane, capture_registers[index], ring_hop));
      end
    end
    @(negedge ring_clk);
    scan_mode = 1'b0;
  endtask

  logic [31:0] reset_read_value = '0;
  longint      reset_read_cycle = 0;
  logic [31:0] rx_read_value = '0;
  bit          rx_read_ok = 1'b0;
  bit          rx_read_done = 1'b0;
  logic [7:0]  rx_read_hop = '0;
  real         rx_read_ns = 0.0;
  int          rx_read_lane = 0;
  event        rx_read_start;

  initial forever begin
    @(rx_read_start);
    @(negedge ring_clk);
    ring_access(rx_read_lane + 1, 1'b0, 8, '0, rx_read_value, rx_read_ok, 200, 1'b1);
    rx_read_hop = ring_hop;
    rx_read_ns = ring_reply_ns;
    rx_read_done = 1'b1;
  end

  // Reset under a ring read
  // The reset falls at 20 ns steps across the answer window of a read of the
  // rx status (receive side) or the lane status (core side). Under hop count
  // FF the answer is the value read before, or shows the restart wait that
  // follows the reset, never anything else.
  task automatic reset_under_read(input bit core_side, input int lane, input real offset_ns,
                                  input logic [31:0] prior, output logic [31:0] value);
    bit ok;
    int register;
    int wait_bit;
    register = core_side ? 0 : 8;
    wait_bit = core_side ? 2 : 1;
    @(negedge ring_clk);
    exempt_from[lane] = core_cycle;
    fork
      ring_access(lane + 1, 1'b0, register, '0, value, ok, 400, 1'b1);
      begin
        #(40.0 * real'(8 + lane) + 20.0 + offset_ns);
        if (core_side) core_rst_n = 1'b0; else rx_rst_n[lane] = 1'b0;
        #150.0;
        if (core_side) core_rst_n = 1'b1; else rx_rst_n[lane] = 1'b1;
      end
    join
    if (ok && ring_hop == 8'hFF && value != prior && value[wait_bit] != 1'b1)
      fail($sformatf("%s reset %0.0f ns into a read of lane %0d: answer %08h under hop FF, read before %08h",
                     core_side ? "core" : "receive", offset_ns, lane, value, prior));
    wait_cycles(20);
    if (core_side) begin
      for (int other = 0; other < LANES; other++)
        wait_credits(other, 3000);
    end else
      wait_credits(lane, 3000);
    exempt_until[lane] = core_cycle + 1000;
    wait_cycles(100);
  endtask

  task automatic sweep_reset_under_read(input bit core_side);
    logic [31:0] prior;
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane += LANES - 1)
      for (int step = 0; step <= 10; step++) begin
        ring_read(lane + 1, core_side ? 0 : 8, prior);
        reset_under_read(core_side, lane, 20.0 * step, prior, value);
      end
  endtask

  task automatic run_reset_core();
    int two [LANES] = '{2, 2, 2, 2};
    int three [LANES] = '{3, 3, 3, 3};
    longint limit;
    longint release_cycle;
    bit outstanding;
    power_up();
    wait_trained();
    start_markers(200);

    // Reset in mid-drain with credits outstanding
    limit = core_cycle + 8000;
    do begin
      wait_cycles(1);
      outstanding = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (credits_held[lane] < 8 && in_packet[lane])
          outstanding = 1'b1;
    end while (!(core_cycle > start_base + 2500 && a_valid && outstanding) && core_cycle < limit);
    if (!a_valid)
      fail("no drain in progress for the core reset");
    note("core reset asserted");
    core_rst_n = 1'b0;

    // A top register read issued in the reset completes after it
    fork
      begin
        ring_read(STATION_TOP, 1, reset_read_value);
        reset_read_cycle = core_edges;
      end
    join_none
    wait_cycles(4);
    marker_mode = MARKERS_MANUAL;
    side_a_present = 1'b0;
    side_b_present = 1'b0;
    wait_cycles(56);
    core_rst_n = 1'b1;
    release_cycle = core_edges;
    note("core reset released");

    // Edges 1 and 2 release the synchronizer, so the pair set up here is
    // first sampled at edge 3
    wait_cycles(1);
    side_a_present = 1'b1;
    side_b_present = 1'b1;
    side_a_value = marker_value(marker_index);
    side_b_value = marker_value(marker_index);
    expect_release(releases + 1, 30, "of the pair presented as the core reset ended");
    if (release_edge != release_cycle + 5)
      fail($sformatf("marker_ready for the first pair after the core reset follows edge %0d after core_rst_n rose, expected edge 5",
                     release_edge - release_cycle));
    check_first_beat("first epoch after the core reset");
    start_markers(200);
    while (reset_read_cycle == 0 && core_edges < release_cycle + 2000)
      wait_cycles(1);
    if (reset_read_cycle <= release_cycle || int'(reset_read_value) > releases_since_reset)
      fail($sformatf("ring read in core reset answered at cycle %0d with %0d, reset released at %0d",
                     reset_read_cycle, reset_read_value, release_cycle));

    for (int lane = 0; lane < LANES; lane++)
      wait_credits(lane, 3000);

    // Core reset while lane 2 is held in its flush past one request repeat
    // period, so the repeat is pending when the core reset arrives. After it
    // each lane sends exactly one request.
    wait_cycles(100);
    #0.9;
    rx_rst_n[2] = 1'b0;
    exempt_from[2] = core_cycle;
    exempt_until[2] = core_cycle + 100000;
    note("lane 2 receive reset held");
    wait_cycles(4400);
    note("core reset asserted with lane 2 in its flush");
    core_rst_n = 1'b0;
    wait_cycles(4);
    marker_mode = MARKERS_MANUAL;
    side_a_present = 1'b0;
    side_b_present = 1'b0;
    wait_cycles(16);
    core_rst_n = 1'b1;
    wait_cycles(8);
    @(negedge rx_clk[2]);
    rx_rst_n[2] = 1'b1;
    start_markers(200);
    for (int lane = 0; lane < LANES; lane++)
      wait_credits(lane, 3000);
    exempt_until[2] = core_cycle + 1000;

    finish_traffic(12000);
    check_restarts(three, exact);
    check_registers(1'b1, 4'hF, no_base);

    // Core reset under ring reads
    sweep_reset_under_read(1'b1);
  endtask

  // Lane 0's idle word turned by 13 bits, so its commas sit at another bit
  // offset than the lane's own
  localparam logic [19:0] DECOY_WORD = 20'h6BE50;

  // The decoy holds the pins for edges 1 to 3 after the receive reset rises.
  // Edges 1 and 2 still fall in the reset, so the lane sees one decoy comma
  // and must not align to it. Zero words follow at edges 4 to 6. They hold no
  // comma and no code group, and a lane aligned to the decoy would count them
  // as code errors.
  int   decoy_lane = 0;
  event decoy_start;

  initial forever begin
    @(decoy_start);
    rx_forced_word[decoy_lane] = DECOY_WORD;
    rx_forced[decoy_lane] = 1'b1;
    repeat (3) @(negedge rx_clk[decoy_lane]);
    rx_forced_word[decoy_lane] = '0;
    repeat (3) @(negedge rx_clk[decoy_lane]);
    rx_forced[decoy_lane] = 1'b0;
  end

  // ==========================================================================
  // Receive resets shorter than the core's flush response
  // ==========================================================================
  real rx_rise_ns [LANES] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_rise
    always @(posedge rx_clk[lane])
      rx_rise_ns[lane] = $realtime;
  end

  // The pulse starts 0.5 ns after a core edge and ends 0.5 to 4.5 ns before
  // a receive edge. The receive side then samples at its first edge out of
  // reset before the core raises its flush request, so the bridge's access
  // after the reset takes its data one cycle ahead of the flush.
  task automatic short_rx_reset(input int lane, input real earliest_ns, input real latest_ns,
                                output bit applied);
    real gap;
    applied = 1'b0;
    if (earliest_ns > $realtime)
      #(earliest_ns - $realtime);
    while (!applied && $realtime < latest_ns) begin
      @(posedge core_clk);
      gap = rx_rise_ns[lane] + rx_period[lane] - $realtime;
      if (gap >= 1.5 && gap <= 5.5 && $realtime < latest_ns) begin
        #0.5;
        rx_rst_n[lane] = 1'b0;
        #0.5;
        rx_rst_n[lane] = 1'b1;
        applied = 1'b1;
      end
    end
  endtask

  // A read of rx_status with a short receive reset within 20 ns of the
  // request reaching the lane's receive bridge, which answers 30 ns after it
  // at the earliest. The bridge repeats the access after the reset, and the
  // receive side must already show its restart wait.
  task automatic rx_status_short_reset(input int lane, output bit applied);
    logic [31:0] value;
    bit   ok;
    real  start_ns;
    real  request_ns;
    @(negedge ring_clk);
    start_ns = $realtime;
    request_ns = start_ns + 40.0 * real'(8 + lane) + 20.0;
    exempt_from[lane] = core_cycle;
    fork
      ring_access(lane + 1, 1'b0, 8, '0, value, ok, 200, 1'b1);
      short_rx_reset(lane, request_ns - 20.0, request_ns + 20.0, applied);
    join
    if (!ok || ring_hop != 8'hFF)
      fail($sformatf("lane %0d rx status read across a short receive reset: answered %0b, hop %02h",
                     lane, ok, ring_hop));
    else if (applied && value[1] != 1'b1)
      fail($sformatf("lane %0d rx status %08h read after a short receive reset: not in its restart wait",
                     lane, value));
    if (applied)
      note($sformatf("lane %0d rx status %08h across a short receive reset", lane, value));
    else
      note($sformatf("lane %0d rx status read with no short receive reset: no pair of edges found", lane));
    wait_cycles(20);
    if (applied)
      wait_credits(lane, 3000);
    exempt_until[lane] = core_cycle + 1000;
  endtask

  // ==========================================================================
  // Restart acknowledge consumed as a receive reset is seen
  // ==========================================================================
  // Lane 2's receive period of 10.000 ns and the core's 8.696 ns line up again
  // every 10,870 ns, so a receive reset asserted at the same point of that
  // cycle replays the lane's restart edge for edge.
  localparam int  REPLAY_LANE     = 2;
  localparam real PHASE_REPEAT_NS = 10870.0;

  task automatic replay_restart(output longint base_edge, output longint request_edge,
                                input longint stop_edge);
    real base_ns;
    base_ns = PHASE_REPEAT_NS * ($floor($realtime / PHASE_REPEAT_NS) + 1.0) + 1.0;
    #(base_ns - $realtime);
    base_edge = core_edges;
    rx_rst_n[REPLAY_LANE] = 1'b0;
    repeat (8) @(negedge rx_clk[REPLAY_LANE]);
    rx_rst_n[REPLAY_LANE] = 1'b1;
    request_edge = 0;
    while (core_edges < base_edge + stop_edge) begin
      @(negedge core_clk);
      if (lane_credit[REPLAY_LANE] && lane_ack[REPLAY_LANE] && request_edge == 0)
        request_edge = core_edges - base_edge;
    end
  endtask

  // The first replay gives the edge of the first grant after the restart
  // request. The RESTART_ACK was consumed two cycles before that edge. The
  // second replay asserts the receive reset so that the core side sees it in
  // the cycle before, while the parser holds the record. The acknowledge then
  // meets the flush and must not end the restart, so the credits stay
  // reserved until the restart after the flush.
  task automatic restart_ack_at_reset();
    longint base_edge;
    longint request_edge;
    longint grant_edge;
    longint replay_request;
    logic [31:0] value;
    int held;

    replay_restart(base_edge, request_edge, 0);
    grant_edge = 0;
    while (grant_edge == 0 && core_edges < base_edge + 3000) begin
      @(negedge core_clk);
      if (lane_credit[REPLAY_LANE] && lane_ack[REPLAY_LANE] && request_edge == 0)
        request_edge = core_edges - base_edge;
      else if (lane_credit[REPLAY_LANE] && !lane_ack[REPLAY_LANE] && request_edge != 0)
        grant_edge = core_edges - base_edge;
    end
    if (request_edge == 0 || grant_edge == 0) begin
      fail($sformatf("lane %0d replay: restart request at edge %0d, first grant at edge %0d", REPLAY_LANE,
                     request_edge, grant_edge));
      return;
    end
    note($sformatf("lane %0d replay: restart request at edge %0d, first grant at edge %0d", REPLAY_LANE,
                   request_edge, grant_edge));
    wait_credits(REPLAY_LANE, 3000);
    wait_cycles(300);
    held = credits_held[REPLAY_LANE];

    replay_restart(base_edge, replay_request, grant_edge - 5);
    rx_rst_n[REPLAY_LANE] = 1'b0;
    if (replay_request != request_edge)
      fail($sformatf("lane %0d replay: restart request at edge %0d, first run at edge %0d", REPLAY_LANE,
                     replay_request, request_edge));
    ring_read(REPLAY_LANE + 1, 0, value);
    if (value[2] != 1'b1 || int'(value[15:8]) != held)
      fail($sformatf("lane %0d core status %08h after a RESTART_ACK consumed as a receive reset was seen: %0d credits were reserved",
                     REPLAY_LANE, value, held));
    else
      note($sformatf("lane %0d still reserves %0d credits after a RESTART_ACK met a receive reset", REPLAY_LANE,
                     held));
    @(negedge rx_clk[REPLAY_LANE]);
    rx_rst_n[REPLAY_LANE] = 1'b1;
    wait_credits(REPLAY_LANE, 3000);
    wait_cycles(300);
  endtask

  task automatic run_reset_rx();
    int two [LANES] = '{2, 2, 2, 2};
    int earlier [LANES];
    real release_ns;
    logic [31:0] code_count;
    power_up();
    wait_trained();
    start_markers(250);

    for (int lane = 0; lane < LANES; lane++) begin
      wait_in_packet(lane, core_cycle + 300);
      earlier = restarts;
      #(1.7 * lane + 0.9);
      rx_rst_n[lane] = 1'b0;
      exempt_from[lane] = core_cycle;
      note($sformatf("lane %0d receive reset asserted", lane));

      // A read of the rx status waits in the station through the reset and
      // is answered by the rx domain as soon as the reset has ended
      rx_read_done = 1'b0;
      rx_read_lane = lane;
      -> rx_read_start;
      repeat (50) @(negedge rx_clk[lane]);
      if (lane == 0) begin
        decoy_lane = lane;
        -> decoy_start;
      end
      rx_rst_n[lane] = 1'b1;
      release_ns = $realtime;
      wait_cycles(20);
      wait_credits(lane, 3000);
      while (!rx_read_done && $realtime < release_ns + 20000.0)
        wait_cycles(1);
      if (rx_read_ns > release_ns + 27.0 * 40.0)
        fail($sformatf("lane %0d rx status read answered %0.0f ns after the receive reset ended", lane,
                       rx_read_ns - release_ns));
      if (!rx_read_done || !rx_read_ok || rx_read_hop != 8'hFF || rx_read_ns < release_ns ||
          rx_read_value[1] != 1'b1)
        fail($sformatf("lane %0d rx status read across the receive reset: done %0b, answered %0b, hop %02h, %08h at %0.0f ns, reset ended at %0.0f ns",
                       lane, rx_read_done, rx_read_ok, rx_read_hop, rx_read_value, rx_read_ns, release_ns));
      if (lane == 0) begin
        ring_read(lane + 1, 9, code_count);
        if (code_count != 0)
          fail($sformatf("lane %0d counts %0d code errors after words sampled before its receive reset ended",
                         lane, code_count));
      end
      exempt_until[lane] = core_cycle + 1000;
      note($sformatf("lane %0d has credits again", lane));
      for (int other = 0; other < LANES; other++)
        if (other != lane && restarts[other] != earlier[other])
          fail($sformatf("lane %0d restarted during the receive reset of lane %0d", other, lane));
      wait_cycles(300);
    end

    // Receive resets while the lane is granting its first credits after a
    // restart, in both phases of the grant cadence
    for (int lane = 1; lane < 3; lane++) begin
      exempt_from[lane] = core_cycle;
      rx_rst_n[lane] = 1'b0;
      repeat (8) @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      while (credits_held[lane] < 2 && core_cycle < exempt_from[lane] + 3000)
        wait_cycles(1);
      wait_cycles(lane);
      #(0.5);
      rx_rst_n[lane] = 1'b0;
      note($sformatf("lane %0d receive reset asserted while granting", lane));
      repeat (8) @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      wait_cycles(20);
      wait_credits(lane, 3000);
      exempt_until[lane] = core_cycle + 1000;
      two[lane] = 4;
    end

    finish_traffic(12000);

    // Short receive resets under a read of rx_status, until one pulse per
    // lane finds its pair of edges
    for (int lane = 0; lane < LANES; lane++) begin
      bit applied;
      applied = 1'b0;
      for (int attempt = 0; attempt < 4 && !applied; attempt++) begin
        rx_status_short_reset(lane, applied);
        two[lane] += int'(applied);
        wait_cycles(100);
      end
      if (!applied)
        fail($sformatf("lane %0d: no short receive reset applied under an rx status read", lane));
    end

    restart_ack_at_reset();
    two[REPLAY_LANE] += 3;

    check_restarts(two, exact);
    check_registers(1'b1, 4'hF, no_base);

    // Receive reset under ring reads
    sweep_reset_under_read(1'b0);
  endtask

  // A frame whose first byte is sampled before the reset has ended performs
  // no access, though its tail may pass as a short frame, and the retry
  // after the time-out must be answered
  task automatic ring_after_reset(input int idle_edges, input bit taken, input int station,
                                  input int register, output logic [31:0] result);
    logic [7:0] frame [6];
    bit ok;
    int reply_wait;
    ring_rst_n = 1'b1;
    repeat (idle_edges) @(negedge ring_clk);
    fork
      ring_send(station, 1'b0, register, '0);
      ring_answer(60, frame, ok, reply_wait, !taken);
    join
    result = {frame[5], frame[4], frame[3], frame[2]};
    if (taken && !ok)
      fail($sformatf("frame starting at ring edge %0d after reset was not answered", idle_edges + 1));
    if (!taken && ok)
      fail($sformatf("frame starting at ring edge %0d after reset was answered (%02h %02h)",
                     idle_edges + 1, frame[0], frame[1]));
    if (ok) begin
      repeat (16) @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
      ring_access(station, 1'b0, register, '0, result, ok);
      if (!ok)
        fail($sformatf("retry after ring reset not answered by station %0d", station));
    end
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    int history_start;
    bit found;
    power_up();
    wait_trained();
    start_markers(250);
    wait_cycles(600);
    for (int lane = 0; lane < LANES; lane++)
      ring_read(lane + 1, 0, value);

    // Reset in mid-frame, new frame sampled at the first edge after release
    @(negedge ring_clk);
    fork
      ring_send(STATION_TOP, 1'b0, 1, '0);
      begin
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        note("ring reset asserted in mid-frame");
      end
    join
    repeat (2) begin
      @(negedge ring_clk);
      if (ring_out_frame !== 1'b0)
        fail("ring output framed during ring reset");
    end
    history_start = released_history.size() - 1;
    ring_after_reset(0, 1'b0, STATION_TOP, 3, value);
    found = 1'b0;
    for (int i = history_start; i < released_history.size(); i++)
      if (i >= 0 && released_history[i] == value)
        found = 1'b1;
    if (!found)
      fail($sformatf("ring read after reset returned %08h, last marker %08h", value, last_released_marker));

    // Reset while a station's answer is on the ring, new frame sampled at
    // edge 3, the first cycle after the reset ends
    wait_cycles(200);
    @(negedge ring_clk);
    ring_send(3, 1'b0, 2, '0);
    for (int t = 0; t < 40 && ring_out_frame !== 1'b1; t++)
      @(negedge ring_clk);
    if (ring_out_frame !== 1'b1)
      fail("no answer from lane 2 to cut with the ring reset");
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    note("ring reset asserted while a station is answering");
    repeat (4) @(negedge ring_clk);
    ring_after_reset(2, 1'b1, 3, 0, value);
    if (value[2:0] != 3'b010)
      fail($sformatf("ring read after reset returned lane core status %08h", value));

    // Reset with the ring quiet, new frame sampled at edge 2. Its tail
    // starts with the command byte of register 9 and passes every station
    // as a short frame.
    wait_cycles(200);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_after_reset(1, 1'b0, 4, 9, value);

    finish_traffic(12000);
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);

    // Every domain reset at idle
    idle_reset(one_restart);
  endtask

  task automatic run_stalls();
    power_up();
    wait_trained();
    ready_mode = READY_STALLS;
    start_markers(115);
    finish_traffic(12000);
    ready_mode = READY_ALWAYS;
    note($sformatf("%0d epochs drained under stalls", closings));
    if (closings < 32)
      fail($sformatf("only %0d epochs, too few to cover every stall phase", closings));
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  task automatic present(input bit side_a, input bit side_b, input logic [31:0] value);
    @(negedge core_clk);
    if (side_a) begin
      side_a_present = 1'b1;
      side_a_value = value;
    end
    if (side_b) begin
      side_b_present = 1'b1;
      side_b_value = value;
    end
  endtask

  task automatic expect_release(input int count, input longint timeout, input string what);
    longint limit;
    limit = core_cycle + timeout;
    while (releases < count && core_cycle < limit)
      wait_cycles(1);
    if (releases < count)
      fail($sformatf("no release %s", what));
  endtask

  task automatic run_markers();
    logic [31:0] value;
    int count;
    power_up();
    wait_trained();
    marker_mode = MARKERS_MANUAL;
    wait_cycles(600);

    // One side alone
    count = releases;
    present(1'b1, 1'b0, marker_value(100));
    wait_cycles(150);
    if (releases != count)
      fail("epoch released with one marker presented");
    present(1'b0, 1'b1, marker_value(100));
    expect_release(count + 1, 40, "after both sides presented the same marker");
    check_first_beat("first epoch");
    wait_cycles(400);
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b0)
      fail($sformatf("top status %08h: mismatch flagged with one marker presented", value));

    // Unequal markers
    count = releases;
    present(1'b1, 1'b0, marker_value(101));
    present(1'b0, 1'b1, marker_value(101) ^ 32'h0000_0100);
    wait_cycles(200);
    if (releases != count)
      fail("epoch released with unequal markers");
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b1)
      fail($sformatf("top status %08h: mismatch not flagged", value));
    ring_write(STATION_TOP, 0, 32'h1);
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b1)
      fail($sformatf("top status %08h: mismatch cleared while the markers still differ", value));
    if (releases != count)
      fail("epoch released with unequal markers");
    present(1'b0, 1'b1, marker_value(101));
    expect_release(count + 1, 40, "after the markers became equal");
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b1)
      fail($sformatf("top status %08h: mismatch not sticky", value));
    ring_write(STATION_TOP, 0, 32'h1);
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b0)
      fail($sformatf("top status %08h: mismatch not cleared", value));

    // Markers back to back, then one side late
    marker_index = 200;
    marker_gap = 0;
    marker_skew = 0;
    next_marker_at = core_cycle + 1;
    marker_mode = MARKERS_PERIODIC;
    count = releases;
    expect_release(count + 8, 4000, "of back-to-back markers");
    marker_mode = MARKERS_MANUAL;
    wait_cycles(100);
    marker_skew = 37;
    start_markers(300);
    marker_gap = 300;
    count = releases;
    expect_release(count + 4, 4000, "of skewed markers");
    marker_skew = 0;

    finish_traffic(12000);
    ring_read(STATION_TOP, 0, value);
    if (value[0] != 1'b0)
      fail($sformatf("top status %08h: mismatch flagged for equal markers", value));

    // Addresses without a register, and a frame past the last station
    ring_write(2, 6, 32'hA5A5_0001);
    ring_read(2, 6, value);
    if (value != 0)
      fail($sformatf("lane 1 register 6 reads %08h", value));
    ring_read(2, 4, value);
    if (value != 0)
      fail($sformatf("lane 1 register 4 reads %08h", value));
    ring_read(3, 10, value);
    if (value != 0)
      fail($sformatf("lane 2 register 10 reads %08h", value));
    ring_read(STATION_TOP, 4, value);
    if (value != 0)
      fail($sformatf("top register 4 reads %08h", value));
    ring_read(4, 127, value);
    if (value != 0)
      fail($sformatf("lane 3 register 127 reads %08h", value));
    begin
      bit ok;
      @(negedge ring_clk);
      ring_access(7, 1'b0, 3, 32'h1234_5678, value, ok, 200, 1'b1);
      if (ok && (ring_hop != 8'd2 || value != 32'h1234_5678))
        fail($sformatf("frame past the last station came back as hop %02h data %08h", ring_hop, value));
      if (!ok)
        fail("frame past the last station did not come back");
    end
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);

    // Idle to burst to idle
    idle_burst(one_restart);
  endtask

  task automatic run_errors();
    int expected [LANES];
    bit at_least [LANES] = '{0, 0, 1, 0};
    int base [LANES];
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++)
      allowed_group[lane] = -1;
    power_up();
    wait_trained();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 9, value);
      base[lane] = int'(value);
    end
    for (int lane = 0; lane < LANES; lane++)
      allowed_group[lane] = 15;
    start_markers(250);
    finish_traffic(12000);
    // One restart at power-up, one per record that leaves the count uncertain.
    // Lane 2's orphans arrive faster than its restarts complete.
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = 1;
      for (int i = 0; i < lane_packets[lane].size(); i++) begin
        int p;
        p = lane_packets[lane][i];
        expected[lane] += (sent[p] && !was_voided[p] && restart_outcome(p));
      end
    end
    expected[2] = 2;
    check_restarts(expected, at_least);
    check_registers(1'b1, 4'hF, base);

    // Drops that must restart the credits
    directed_case("ack_after_drop");
    directed_case("joined_code");

    // A write clears a counter whatever the data
    ring_write(1, 2, 32'hFFFF_FFFF);
    ring_read(1, 2, value);
    if (value != 0)
      fail($sformatf("lane 0 CRC error counter reads %08h after a write", value));
    ring_write(3, 9, 32'h0);
    ring_read(3, 9, value);
    if (value != 0)
      fail($sformatf("lane 2 code error counter reads %08h after a write", value));

    clear_lane_counters();
    code_error_saturation();
  endtask

  // ==========================================================================
  // Code error counter saturation
  // ==========================================================================
  // Every lane's adapter sends K23.7 in both slots of every receive cycle,
  // two code errors a cycle, with the lane aligned and idle. The wait gives
  // about 69,000 errors by the first read, past the counter's 65,535, and a
  // counter that wraps reads about 4,000 there.
  localparam longint NOISE_CORE_CYCLES = 39_200;

  task automatic code_error_saturation();
    logic [31:0] value;
    int          restarts_before [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane + 1, 9, 32'h0);
      restarts_before[lane] = restarts[lane];
      noise[lane] = 1'b1;
    end
    wait_cycles(NOISE_CORE_CYCLES / 2);
    ring_read(1, 9, value);
    if (value == 32'h0 || value >= 32'hFFFF)
      fail($sformatf("lane 0 counts %0d code errors halfway through the noise", value));
    wait_cycles(NOISE_CORE_CYCLES / 2);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 9, value);
      if (value != 32'h0000_FFFF)
        fail($sformatf("lane %0d code error counter reads %08h after more than 65,535 errors", lane, value));
      ring_read(lane + 1, 8, value);
      if (value[1:0] != 2'b01)
        fail($sformatf("lane %0d rx status %08h after the noise: not aligned and out of restart wait", lane,
                       value));
    end

    // The count holds at its maximum and a write still clears it
    for (int lane = 0; lane < LANES; lane++)
      noise[lane] = 1'b0;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 9, value);
      if (value != 32'h0000_FFFF)
        fail($sformatf("lane %0d code error counter reads %08h once the noise has stopped", lane, value));
      ring_write(lane + 1, 9, 32'h0);
      ring_read(lane + 1, 9, value);
      if (value != 32'h0)
        fail($sformatf("lane %0d code error counter reads %08h after a write at saturation", lane, value));
      if (restarts[lane] != restarts_before[lane])
        fail($sformatf("lane %0d made a credit restart during the noise", lane));
    end
    note("code error counters held at 65535 and cleared");
  endtask

  // A write clears a lane's packet, CRC error and framing drop counters
  task automatic clear_lane_counters();
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++)
      for (int register = 1; register <= 3; register++) begin
        ring_write(lane + 1, register, 32'h5A5A_0000 + 32'(register));
        ring_read(lane + 1, register, value);
        if (value != 0)
          fail($sformatf("lane %0d register %0d reads %08h after a write", lane, register, value));
      end
  endtask

  localparam int UNCREDITED_PACKETS = 20;

  task automatic run_full();
    // Lane 0 also restarts at the first packet sent without a credit that
    // is dropped, and at the record behind it that leaves the count uncertain
    int three_for_lane0 [LANES] = '{3, 1, 1, 1};
    int sent_before;
    longint limit;
    longint quiet;
    logic [31:0] value;
    bit stalled;
    power_up();
    wait_trained();

    // Withhold markers until every lane is out of credits
    limit = core_cycle + 8000;
    quiet = 0;
    while (quiet < 400 && core_cycle < limit) begin
      wait_cycles(1);
      stalled = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (credits_held[lane] != 0 || in_packet[lane] || finished[lane])
          stalled = 1'b0;
      quiet = stalled ? quiet + 1 : 0;
    end
    if (quiet < 400)
      fail("lanes did not run out of credits with markers withheld");
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 0, value);
      if (value[15:8] != 8'd0)
        fail($sformatf("lane %0d reserves %0d credits with its queue or bank full", lane, value[15:8]));
      note($sformatf("lane %0d stalled after %0d packets", lane, next_packet[lane]));
    end

    // Packets sent on lane 0 without a credit
    sent_before = next_packet[0];
    uncredited[0] = UNCREDITED_PACKETS;
    limit = core_cycle + 4000;
    while (next_packet[0] < sent_before + UNCREDITED_PACKETS && core_cycle < limit)
      wait_cycles(1);
    wait_cycles(100);
    note($sformatf("lane 0 sent %0d packets without a credit", next_packet[0] - sent_before));

    start_markers(100, 1);
    finish_traffic(12000);
    if (closing_entries.size() == 0 || closing_entries[0] != 256)
      fail($sformatf("first epoch holds %0d entries, expected a full bank of 256",
                     closing_entries.size() > 0 ? closing_entries[0] : -1));
    check_restarts(three_for_lane0, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  task automatic run_drain_single_lane();
    longint limit;
    int     quiet;
    int     filled;
    power_up();
    wait_trained(4'b0100);

    // Fill lane 2 with markers withheld. The bank fills at DESC_DEPTH 16 and
    // above, and a smaller queue stops the lane at DESC_DEPTH packets.
    limit = core_cycle + 6000;
    quiet = 0;
    while (quiet < 300 && core_cycle < limit) begin
      wait_cycles(1);
      if (!in_packet[2] && credits_held[2] == 0 && acks[2] == next_packet[2] && acks[2] > 0)
        quiet++;
      else
        quiet = 0;
    end
    filled = acks[2];
    note($sformatf("lane 2 stopped with %0d packets of 32 beats", filled));
    if (quiet < 300 || filled < 8 || filled > MAX_CREDITS)
      fail($sformatf("lane 2 did not stop at 8 to 16 packets: %0d acknowledged, %0d credits", filled,
                     credits_held[2]));

    allowed_group[2] = 1;
    start_markers(700, 1);
    finish_traffic(12000);
    if (closing_beats.size() == 0 || closing_beats[0] != 32 * filled)
      fail($sformatf("first epoch holds %0d beats, expected %0d", closing_beats.size() > 0 ? closing_beats[0] : -1,
                     32 * filled));
    else if (closing_bubbles[0] != 0)
      fail($sformatf("drain of the full bank lost %0d cycles", closing_bubbles[0]));
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  task automatic run_merge_order();
    int write_packet;
    int interrupt_packet;
    int stall_packet;
    int two_for_lane3 [LANES] = '{1, 1, 1, 2};
    bit flowed;
    power_up();
    write_packet = lane_packets[1][0];
    interrupt_packet = lane_packets[0][0];
    stall_packet = lane_packets[3][0];

    // Markers at cycle 1100 after reset, then regular
    wait_cycles(start_base + 1100 - core_cycle - 1);
    present(1'b1, 1'b1, marker_value(0));
    marker_index = 1;
    marker_gap = 300;
    expect_release(1, 100, "of the markers at cycle 1100");
    next_marker_at = core_cycle + 300;
    marker_mode = MARKERS_PERIODIC;

    note($sformatf("write started at %0d, interrupt at %0d, %0.1f cycles apart at the pins",
                   sop_cycle[write_packet] - start_base, sop_cycle[interrupt_packet] - start_base,
                   (sop_ns[interrupt_packet] - sop_ns[write_packet]) / core_period));
    if (sop_ns[interrupt_packet] - sop_ns[write_packet] <= 8.0 * core_period)
      fail("write and interrupt SOPs not more than 8 cycles apart at the pins, order not defined");
    if (!sent[write_packet] || !sent[interrupt_packet] ||
        sop_cycle[write_packet] - start_base > 1020 || sop_cycle[interrupt_packet] - start_base > 1030)
      fail("write or interrupt started late, the lanes had no credits");

    // A stopped lane must not hold the others
    while (!sent[stall_packet])
      wait_cycles(1);
    flowed = 1'b0;
    while (!flowed && core_cycle < sop_cycle[stall_packet] + 1200) begin
      wait_cycles(1);
      for (int p = 0; p < packet_count; p++)
        if (delivered[p] && field_lane(p) != 3 && sop_cycle[p] > sop_cycle[stall_packet] + 32)
          flowed = 1'b1;
    end
    if (!flowed)
      fail("no other lane delivered a newer packet while lane 3 was stopped");

    finish_traffic(12000);
    if (!delivered[write_packet] || !delivered[interrupt_packet] ||
        delivery_index[write_packet] > delivery_index[interrupt_packet])
      fail("interrupt stamped after the long write was delivered first");
    check_restarts(two_for_lane3, exact);
    check_registers(1'b1, 4'hF, no_base);

    // Packet age at the limit
    directed_case("age_limit");
  endtask

  function automatic int newer_deliveries(input longint since, input int skip_lane);
    int count;
    count = 0;
    for (int p = 0; p < packet_count; p++)
      if (delivered[p] && field_lane(p) != skip_lane && sop_cycle[p] > since)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Restart answer withheld past the request repeat
  // ==========================================================================
  // With its answer withheld the lane repeats the restart request 4097 core
  // cycles after the last one, since the count of 4096 starts again after the
  // cycle that sends a request. Near each repeat the adapter sends one K28.3,
  // 8 to 6 core cycles ahead of the request, and the
  // receive phase moves by about 1.8 ns from one repeat to the next. Some of
  // these reach the framing stage after the newer request was stamped but
  // before its toggle, so they answer the older request with a stamp a
  // cycle or two after the newer one, and the core side must drop them. The
  // adapter flags any credit that comes before a K28.3 sent after the guard
  // of the newest request.
  localparam longint REQUEST_REPEAT = 4096;
  localparam int     LATE_ANSWERS   = 6;

  task automatic watch_request(input int lane, input longint until_edge, input bit stop_at_request,
                               inout longint request_edge);
    while (core_edges < until_edge && !(stop_at_request && request_edge != 0)) begin
      wait_cycles(1);
      if (lane_credit[lane] && lane_ack[lane] && request_edge == 0)
        request_edge = core_edges;
    end
  endtask

  task automatic withheld_answer(input int lane, output int requests);
    longint previous_edge;
    longint request_edge;
    int     offset;
    answer_hold[lane] = 1'b1;
    exempt_from[lane] = core_cycle;
    exempt_until[lane] = core_cycle + 1000000;
    #0.7;
    rx_rst_n[lane] = 1'b0;
    note($sformatf("lane %0d receive reset with the restart answer withheld", lane));
    repeat (8) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
    request_edge = 0;
    watch_request(lane, core_edges + 3000, 1'b1, request_edge);
    requests = 1;
    if (request_edge == 0) begin
      fail($sformatf("lane %0d made no restart request after its receive reset", lane));
      answer_hold[lane] = 1'b0;
      return;
    end

    for (int answer = 0; answer < LATE_ANSWERS; answer++) begin
      offset = -7 + answer % 3;
      previous_edge = request_edge;
      request_edge = 0;
      watch_request(lane, previous_edge + REQUEST_REPEAT + offset, 1'b0, request_edge);
      answers_forced[lane]++;
      watch_request(lane, previous_edge + REQUEST_REPEAT + 200, 1'b1, request_edge);
      if (request_edge == 0) begin
        fail($sformatf("lane %0d sent no repeat of its restart request within %0d core cycles", lane,
                       REQUEST_REPEAT + 200));
        break;
      end
      requests++;
      if (request_edge - previous_edge != REQUEST_REPEAT + 1)
        fail($sformatf("lane %0d repeated its restart request after %0d core cycles, expected %0d", lane,
                       request_edge - previous_edge, REQUEST_REPEAT + 1));
    end
    note($sformatf("lane %0d repeated its restart request %0d times with a K28.3 sent ahead of each",
                   lane, requests - 1));
    wait_cycles(300);
    answer_hold[lane] = 1'b0;
    wait_credits(lane, 3000);
    exempt_until[lane] = core_cycle + 1000;
  endtask

  task automatic run_offline_restart();
    int expected [LANES] = '{2, 3, 2, 3};
    bit at_least [LANES] = '{0, 1, 0, 0};
    longint hold_start;
    int earlier;
    int requests;
    power_up();
    wait_trained();
    start_markers(250);

    // Lane 3 held in receive reset
    wait_in_packet(3, start_base + 1200);
    #3.3;
    rx_rst_n[3] = 1'b0;
    hold_start = core_cycle;
    exempt_from[3] = core_cycle;
    exempt_until[3] = core_cycle + 100000;
    note("lane 3 receive reset held");
    wait_cycles(920);
    if (newer_deliveries(hold_start + 100, 3) == 0)
      fail("lanes 0 to 2 stopped while lane 3 was held in reset");
    @(negedge rx_clk[3]);
    rx_rst_n[3] = 1'b1;
    wait_credits(3, 3000);
    wait_cycles(300);

    // Each lane's receive clock stopped in turn, so every watchdog fires
    exempt_until[3] = core_cycle + 1000;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_in_packet(lane, core_cycle);
      rx_running[lane] = 1'b0;
      hold_start = core_cycle;
      exempt_from[lane] = core_cycle;
      exempt_until[lane] = core_cycle + 100000;
      note($sformatf("lane %0d receive clock stopped", lane));
      wait_cycles(300);
      begin
        logic [31:0] result;
        bit ok;
        @(negedge ring_clk);
        ring_access(lane + 1, 1'b0, 8, '0, result, ok, 200, 1'b1);
        if (!ok || ring_hop != 8'hFE || result != 0)
          fail($sformatf("rx status read of the stopped lane %0d: answered %0b, hop %02h, data %08h", lane, ok,
                         ring_hop, result));
      end
      wait_cycles(920 - (core_cycle - hold_start));
      if (newer_deliveries(hold_start + 100, lane) == 0)
        fail($sformatf("other lanes stopped while lane %0d had no clock", lane));
      earlier = restarts[lane];
      rx_running[lane] = 1'b1;
      while (restarts[lane] == earlier && core_cycle < hold_start + 4000)
        wait_cycles(1);
      wait_credits(lane, 3000);
      exempt_until[lane] = core_cycle + 1000;
      wait_cycles(300);
    end

    // Bit slips on lane 1 for about 6 us
    wait_in_packet(1, core_cycle);
    earlier = restarts[1];
    note("lane 1 slipping");
    for (int i = 0; i < 30; i++) begin
      slips[1]++;
      wait_cycles(23);
    end
    hold_start = core_cycle;
    while (restarts[1] == earlier && core_cycle < hold_start + 20000)
      wait_cycles(1);
    wait_credits(1, 3000);

    // Slips at a spread of delays after each restart request. Some land
    // while the K28.3 answering that request is already queued, and only a
    // K28.3 sent after the newer request may end its wait.
    for (int delay = 60; delay <= 114; delay += 3) begin
      earlier = restarts[1];
      slips[1]++;
      slip_drops[1] += 2;
      hold_start = core_cycle;
      while (restarts[1] == earlier && core_cycle < hold_start + 1000)
        wait_cycles(1);
      if (restarts[1] == earlier)
        fail("lane 1 made no restart request after a bit slip");
      wait_cycles(delay);
    end
    wait_credits(1, 3000);

    // Realignment during the restart answer on commas of one running
    // disparity, negative and then positive. Each step moves the offset by
    // three bits, so twenty steps cover every comma position in the word.
    for (int rd = 1; rd <= 2; rd++) begin
      polarity[1] = rd;
      for (int step = 0; step < 20; step++) begin
        earlier = restarts[1];
        slips[1] += 2;
        hold_start = core_cycle;
        while (restarts[1] == earlier && core_cycle < hold_start + 1000)
          wait_cycles(1);
        wait_cycles(20);
        slips[1]++;
        slip_drops[1] += 6;
        wait_cycles(20);
        wait_credits(1, 3000);
      end
    end
    polarity[1] = 0;

    withheld_answer(0, requests);
    expected[0] += requests;

    // Ring accesses to stopped receive domains, one restart each
    ring_stopped_domain();
    for (int lane = 0; lane < LANES; lane++)
      expected[lane]++;

    finish_traffic(12000);
    check_restarts(expected, at_least);
    check_registers(1'b1, 4'b1101, no_base);
  endtask

  // ==========================================================================
  // Ring access to a receive domain whose clock stops
  // ==========================================================================
  // The request reaches the receive bridge of lane L 40 * (8 + L) + 20 ns
  // after the frame starts, and the bridge's rising edges after it are
  // counted from 1. The clock then stops after edge 2 (request still in the
  // synchronizer), 3 (access started, no answer yet), 4 or 5 (answer high,
  // request still high), one lane for each.
  localparam logic [6:0] RX_UNUSED = 7'd10;

  int stopped_domain_misses = 0;

  task automatic stopped_check(input string what, input bit ok, input logic [7:0] hop,
                               input logic [31:0] value, input bit timeout_allowed,
                               input logic [31:0] expected);
    if (!ok) begin
      fail($sformatf("%s: no answer", what));
      stopped_domain_misses++;
    end else if (hop == 8'hFE && !timeout_allowed) begin
      fail($sformatf("%s: answered by time-out", what));
      stopped_domain_misses++;
    end else if (hop == 8'hFE && value != 0) begin
      fail($sformatf("%s: time-out answer carries %08h", what, value));
      stopped_domain_misses++;
    end else if (hop == 8'hFF && value != expected) begin
      fail($sformatf("%s: answer %08h under hop FF, expected %08h", what, value, expected));
      stopped_domain_misses++;
    end else if (hop != 8'hFE && hop != 8'hFF) begin
      fail($sformatf("%s: hop count %02h", what, hop));
      stopped_domain_misses++;
    end
  endtask

  task automatic stopped_read(input int lane, input int edges);
    logic [31:0] value;
    logic [31:0] status;
    bit          ok;
    real         start_ns;
    int          earlier;
    int          other;
    string       what;

    ring_read(lane + 1, 8, status);
    earlier = restarts[lane];
    exempt_from[lane] = core_cycle;
    exempt_until[lane] = core_cycle + 100000;
    other = (lane + 2) % LANES;

    // Read of rx_status with the clock stopped under it
    @(negedge ring_clk);
    start_ns = $realtime;
    fork
      ring_access(lane + 1, 1'b0, 8, '0, value, ok, 200, 1'b1);
      begin
        #(start_ns + 40.0 * real'(8 + lane) + 20.0 - $realtime);
        repeat (edges) @(posedge rx_clk[lane]);
        #0.5;
        rx_running[lane] = 1'b0;
      end
    join
    what = $sformatf("lane %0d rx clock stopped after bridge edge %0d", lane, edges);
    note($sformatf("%s: rx_status answered %0b, hop %02h, %08h", what, ok, ring_hop, value));
    stopped_check({what, ", rx_status read"}, ok, ring_hop, value, edges < 4, status);

    // Other stations, and the core domain of the same station
    repeat (2) @(negedge ring_clk);
    ring_access(STATION_TOP, 1'b0, 3, '0, value, ok);
    stopped_check({what, ", top last_marker read"}, ok, ring_hop, value, 1'b0, value);
    @(negedge ring_clk);
    ring_access(other + 1, 1'b0, 0, '0, value, ok);
    stopped_check($sformatf("%s, lane %0d core_status read", what, other), ok, ring_hop, value, 1'b0,
                  value);
    @(negedge ring_clk);
    ring_access(lane + 1, 1'b0, 0, '0, value, ok);
    stopped_check({what, ", own core_status read"}, ok, ring_hop, value, 1'b0, value);

    // Unused receive register, with the clock started again 10 ring cycles
    // after the request would reach the bridge
    @(negedge ring_clk);
    start_ns = $realtime;
    fork
      ring_access(lane + 1, 1'b0, RX_UNUSED, '0, value, ok, 200, 1'b1);
      begin
        #(start_ns + 40.0 * real'(8 + lane) + 420.0 - $realtime);
        rx_running[lane] = 1'b1;
      end
    join
    note($sformatf("%s: register 10 read across the restart answered %0b, hop %02h, %08h", what, ok,
                   ring_hop, value));
    stopped_check({what, ", register 10 read across the clock restart"}, ok, ring_hop, value, 1'b1, '0);

    // Normal answers once the clock runs
    wait_cycles(40);
    @(negedge ring_clk);
    ring_access(lane + 1, 1'b0, RX_UNUSED, '0, value, ok);
    stopped_check({what, ", register 10 read after the restart"}, ok, ring_hop, value, 1'b0, '0);
    @(negedge ring_clk);
    ring_access(lane + 1, 1'b0, 8, '0, value, ok);
    stopped_check({what, ", rx_status read after the restart"}, ok, ring_hop, value, 1'b0, value);

    while (restarts[lane] == earlier && core_cycle < exempt_from[lane] + 6000)
      wait_cycles(1);
    wait_credits(lane, 3000);
    exempt_until[lane] = core_cycle + 1000;
    wait_cycles(300);
  endtask

  // Writes to unused registers of every station and domain come back with
  // their command byte and data
  task automatic ring_unused_writes();
    for (int station = 0; station <= LANES; station++) begin
      ring_write(station, 4, 32'h5AC3_3CA5 ^ 32'(station));
      if (station > 0)
        ring_write(station, 12, 32'hA53C_C35A ^ 32'(station));
    end
  endtask

  task automatic ring_stopped_domain();
    stopped_domain_misses = 0;
    ring_unused_writes();
    for (int lane = 0; lane < LANES; lane++)
      stopped_read(lane, lane + 2);
    note($sformatf("ring accesses with a stopped receive clock: %0d wrong or missing answers",
                   stopped_domain_misses));
  endtask

  task automatic run_ring_stopped_domain();
    int two [LANES] = '{2, 2, 2, 2};
    power_up();
    wait_trained();
    start_markers(250);
    wait_cycles(600);
    ring_stopped_domain();
    finish_traffic(12000);
    check_restarts(two, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  // ==========================================================================
  // Dropped packets and the credit count
  // ==========================================================================
  // These cases go in behind a run's own case once its traffic is out, on
  // lane 0, with the other lanes idle. Each group is released on its own.
  localparam int DROP_LANE = 0;

  // Variables, so that Verilator does not unroll the loops around them
  int drop_writes  = 4;
  int joined_pairs = 3;
  int age_writes   = 4;

  // CRC errors, framing drops and code errors of a lane
  task automatic read_error_counts(input int lane, output int counts [3]);
    logic [31:0] value;
    ring_read(lane + 1, 2, value);
    counts[0] = int'(value);
    ring_read(lane + 1, 3, value);
    counts[1] = int'(value);
    ring_read(lane + 1, 9, value);
    counts[2] = int'(value);
  endtask

  // A packet voided in flight may also end as a CODE record, one more
  // framing drop each
  task automatic check_error_counts(input int lane, input int start [3], input int crc, input int framing,
                                    input int voided_extra, input int code, input string what);
    int after [3];
    read_error_counts(lane, after);
    if (after[0] - start[0] != crc || after[1] - start[1] < framing ||
        after[1] - start[1] > framing + voided_extra || after[2] - start[2] != code)
      fail($sformatf("%s: lane %0d counted %0d CRC errors, %0d framing drops and %0d code errors, expected %0d, %0d to %0d and %0d",
                     what, lane, after[0] - start[0], after[1] - start[1], after[2] - start[2], crc, framing,
                     framing + voided_extra, code));
  endtask

  task automatic wait_sent(input int lane, input int p, input longint timeout);
    longint limit;
    limit = core_cycle + timeout;
    while (!(sent[p] && !in_packet[lane]) && core_cycle < limit)
      wait_cycles(1);
    if (!sent[p] || in_packet[lane])
      fail($sformatf("lane %0d packet %0d not sent within %0d cycles", lane, field_sequence(p), timeout));
  endtask

  // The lane's reserved credits against the adapter's, once the grants
  // have settled
  task automatic check_reserved(input int lane, input int full, input string what);
    logic [31:0] value;
    longint limit;
    limit = core_cycle + 2000;
    while (credits_held[lane] != full && core_cycle < limit)
      wait_cycles(1);
    wait_cycles(50);
    ring_read(lane + 1, 0, value);
    if (int'(value[15:8]) != credits_held[lane] || credits_held[lane] != full)
      fail($sformatf("%s: lane %0d reserves %0d credits, adapter holds %0d, %0d when idle", what, lane,
                     value[15:8], credits_held[lane], full));
  endtask

  task automatic wait_full_credits(input int lane, output int full);
    wait_credits(lane, 3000);
    wait_cycles(100);
    full = credits_held[lane];
    if (full < 4)
      fail($sformatf("lane %0d holds only %0d credits", lane, full));
  endtask

  // Four 2-beat writes sent back to back, with one bit of the second one's
  // CRC flipped. The drop restarts the credits, so the adapter's acks keep
  // naming their packets: the first write is acknowledged, and the two
  // behind the drop are voided and sent again.
  task automatic ack_after_drop();
    int lane;
    int first;
    int earlier;
    int full;
    int counts [3];
    lane = DROP_LANE;
    continue_case();
    first = packet_count;
    for (int i = 0; i < drop_writes; i++)
      void'(add_packet(lane, 2, 1, 0, EDIT_NONE, 0, (i == 1) ? OUT_CRC : OUT_DELIVER,
                       (i == 1) ? 32'h0000_0400 : 32'h0));
    wait_full_credits(lane, full);
    read_error_counts(lane, counts);
    earlier = restarts[lane];

    allowed_group[lane] = 1;
    finish_traffic(6000);
    if (restarts[lane] != earlier + 1)
      fail($sformatf("ack after drop: lane %0d made %0d credit restarts for one CRC error, expected 1", lane,
                     restarts[lane] - earlier));
    if (!was_voided[first + 2])
      fail($sformatf("ack after drop: lane %0d packet %0d, sent behind the CRC error, was not voided", lane,
                     field_sequence(first + 2)));
    check_error_counts(lane, counts, 1, 0, int'(was_voided[first + 2]) + int'(was_voided[first + 3]), 0,
                       "ack after drop");
    check_reserved(lane, full, "ack after drop");
    allowed_group[lane] = 15;
    note($sformatf("ack after drop: lane %0d restarted once, %0d acks in all", lane, acks[lane]));
  endtask

  // Three pairs of 2-beat writes, the first's EOP and the second's SOP each
  // received as a code error with four skips between. A pair ends in one
  // CODE record for two credits spent, so each must restart the credits, or
  // the lane keeps reserved a credit the adapter has spent. A good
  // interrupt follows.
  task automatic joined_code();
    int lane;
    int second [$];
    int earlier;
    int full;
    int counts [3];
    lane = DROP_LANE;
    continue_case();
    for (int pair = 0; pair < joined_pairs; pair++) begin
      void'(add_packet(lane, 2, 1 + pair, 0, EDIT_CODE, 28, OUT_CODE));
      second.push_back(add_packet(lane, 2, 1 + pair, 4, EDIT_SOP_CODE, 0, OUT_CODE));
    end
    void'(add_packet(lane, 0, joined_pairs + 1));
    wait_full_credits(lane, full);
    read_error_counts(lane, counts);
    earlier = restarts[lane];

    for (int pair = 0; pair < joined_pairs; pair++) begin
      longint limit;
      allowed_group[lane] = 1 + pair;
      wait_sent(lane, second[pair], 2000);
      limit = core_cycle + 1000;
      while (restarts[lane] == earlier + pair && core_cycle < limit)
        wait_cycles(1);
      check_reserved(lane, full, $sformatf("joined code, pair %0d", pair + 1));
    end
    allowed_group[lane] = joined_pairs + 1;
    finish_traffic(6000);
    if (restarts[lane] != earlier + joined_pairs)
      fail($sformatf("joined code: lane %0d made %0d credit restarts for three pairs, expected 3", lane,
                     restarts[lane] - earlier));
    check_error_counts(lane, counts, 0, 3, 0, 6, "joined code");
    allowed_group[lane] = 15;
    note($sformatf("joined code: lane %0d restarted once for each pair", lane));
  endtask

  // 32-beat writes of 268 bytes with skips spread inside, 384 or 385 symbols
  // from SOP to EOP, each length with its SOP in both slots of the word. A
  // packet is aborted in the receive cycle that carries its 385th symbol.
  // An aborted 384-symbol write would be sent again and again, so the run
  // ends there.
  task automatic age_limit();
    int lane;
    int packet [$];
    int earlier;
    int full;
    int counts [3];
    int symbols;
    longint limit;
    lane = DROP_LANE;
    continue_case();
    for (int k = 0; k < age_writes; k++) begin
      packet.push_back(add_packet(lane, 32, 1 + k, 0, EDIT_NONE, 0, (k < 2) ? OUT_DELIVER : OUT_ABORT));
      spread[packet[k]] = (k < 2) ? 114 : 115;
    end
    void'(add_packet(lane, 0, 5));
    wait_full_credits(lane, full);
    read_error_counts(lane, counts);

    for (int k = 0; k < age_writes; k++) begin
      earlier = restarts[lane];
      symbols = 270 + spread[packet[k]];
      set_start_slot(lane, k % 2);
      allowed_group[lane] = 1 + k;
      wait_sent(lane, packet[k], 3000);
      limit = core_cycle + 1000;
      while (!acked[packet[k]] && restarts[lane] == earlier && core_cycle < limit)
        wait_cycles(1);
      if (k < 2 && (!acked[packet[k]] || restarts[lane] != earlier)) begin
        fail($sformatf("age limit: lane %0d packet of %0d symbols, SOP in adapter slot %0d, not taken (%0d restarts)",
                       lane, symbols, k % 2, restarts[lane] - earlier));
        finish_run();
      end
      if (k >= 2 && restarts[lane] != earlier + 1)
        fail($sformatf("age limit: lane %0d packet of %0d symbols, SOP in adapter slot %0d, not aborted", lane,
                       symbols, k % 2));
      wait_credits(lane, 3000);
    end
    set_start_slot(lane, -1);
    allowed_group[lane] = 5;
    finish_traffic(6000);
    check_error_counts(lane, counts, 0, 2, 0, 0, "age limit");
    check_reserved(lane, full, "age limit");
    allowed_group[lane] = 15;
    note($sformatf("age limit: lane %0d took both 384-symbol writes and aborted both of 385", lane));
  endtask

  // The cases run in a process of their own, so that each is built once
  // however many runs call it
  string directed_name = "";
  bit    directed_busy = 1'b0;
  event  directed_start;

  initial forever begin
    @(directed_start);
    case (directed_name)
      "ack_after_drop": ack_after_drop();
      "joined_code":    joined_code();
      "age_limit":      age_limit();
      default:          fail($sformatf("no directed case named %s", directed_name));
    endcase
    directed_busy = 1'b0;
  end

  task automatic directed_case(input string name);
    directed_name = name;
    directed_busy = 1'b1;
    -> directed_start;
    wait (!directed_busy);
  endtask

  task automatic run_directed();
    int base [LANES];
    logic [31:0] value;
    power_up();
    wait_trained();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 9, value);
      base[lane] = int'(value);
    end
    directed_case(test_name);
    check_registers(1'b1, 4'hF, base);
  endtask

  // ==========================================================================
  // Cases built in the bench
  // ==========================================================================
  logic [31:0] build_state = 32'h6A09_E667;

  function automatic logic [31:0] build_random();
    build_state ^= build_state << 13;
    build_state ^= build_state >> 17;
    build_state ^= build_state << 5;
    return build_state;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 0; i < 32; i++)
      crc = (crc[0] ^ word[i]) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  int build_words = 0;
  int build_beats = 0;
  int build_sequence [LANES] = '{0, 0, 0, 0};

  // One packet on the wire, an interrupt for 0 beats and a DMA write
  // otherwise. Bits 17:8 of the address hold the packet's index, so no two
  // packets share a beat address. A packet that must be dropped has no
  // beats in the pool.
  function automatic int add_packet(input int lane, input int beats, input int group, input int gap = 0,
                                    input int edit = EDIT_NONE, input int position = 0,
                                    input int outcome = OUT_DELIVER, input logic [31:0] crc_flip = '0);
    logic [63:0] header;
    logic [63:0] payload;
    logic [39:0] address;
    logic [31:0] random;
    logic [31:0] crc;
    logic [7:0]  vector;
    int p;
    p = packet_count;
    random = build_random();
    address = {random[21:0], 10'(p), 8'h00};
    random = build_random();
    vector = (beats == 0) ? random[7:0] : 8'h00;
    header = {address, vector, 8'(beats), (beats == 0) ? 8'h02 : 8'h01};

    packet_table[p] = {4'(lane), 4'(outcome), 4'(edit), 4'(group), 12'(build_sequence[lane]),
                       12'(position), 12'(gap), 20'd0, 20'(build_words), 8'(3 + 2 * beats), 20'(build_beats),
                       8'((outcome != OUT_DELIVER) ? 0 : (beats == 0) ? 1 : beats)};
    crc = 32'hFFFF_FFFF;
    word_pool[build_words++] = header[31:0];
    word_pool[build_words++] = header[63:32];
    crc = crc_word(crc_word(crc, header[31:0]), header[63:32]);
    for (int k = 0; k < beats; k++) begin
      payload = {build_random(), build_random()};
      word_pool[build_words++] = payload[31:0];
      word_pool[build_words++] = payload[63:32];
      crc = crc_word(crc_word(crc, payload[31:0]), payload[63:32]);
      if (outcome == OUT_DELIVER)
        beat_pool[build_beats++] = {4'd0, address + 40'(8 * k), payload};
    end
    word_pool[build_words++] = ~crc ^ crc_flip;
    if (beats == 0 && outcome == OUT_DELIVER)
      beat_pool[build_beats++] = {4'd1, address, 54'd0, 2'(lane), vector};

    if (address_map.exists(address))
      fail($sformatf("built packet %0d repeats address %010h", p, address));
    lane_packets[lane].push_back(p);
    address_map[address] = p;
    build_sequence[lane]++;
    packet_count++;
    return p;
  endfunction

  // Sizes of the rate run, in beats, with the skips left between packets.
  // The tables are variables, so that Verilator does not unroll the loops
  // that build the case.
  localparam int RATE_PHASES = 5;
  int rate_beats   [RATE_PHASES] = '{0, 0, 1, 2, 3};
  int rate_gap     [RATE_PHASES] = '{0, 2, 0, 0, 0};
  int rate_packets [RATE_PHASES] = '{72, 48, 48, 40, 40};

  // Bursts after idle: the first packet of each is a DMA write, so the
  // epoch that holds it starts with a payload beat
  int wake_beats [4] = '{2, 0, 1, 5};
  int wake_packets = 4;
  int reset_bursts = 3;

  task automatic build_case(input string name);
    for (int p = 0; p < MAX_PACKETS; p++)
      packet_table[p] = '1;
    $readmemh("tests/cases/code8b10b.hex", code_table);
    clear_state();
    packet_count = 0;
    case (name)
      "rate":
        for (int phase = 0; phase < RATE_PHASES; phase++)
          for (int lane = 0; lane < LANES; lane++)
            for (int i = 0; i < rate_packets[phase]; i++)
              void'(add_packet(lane, rate_beats[phase], phase, rate_gap[phase]));
      default:
        fail($sformatf("no case is built for %s", name));
    endcase
    if (code_table[{2'(SYM_CONTROL), 1'b0, K28_5}] == '0)
      fail("code table not loaded");
    note($sformatf("case %s built: %0d packets", name, packet_count));
  endtask

  function automatic bit built_case(input string name);
    return name == "rate";
  endfunction

  // Wake-up bursts go in behind a run's own case once its traffic is out.
  // Every lane is held at group -1 first, and words, beats and sequence
  // numbers carry on from the case's.
  function automatic void continue_case();
    for (int lane = 0; lane < LANES; lane++)
      allowed_group[lane] = -1;
    for (int p = 0; p < packet_count; p++) begin
      build_words = (field_word(p) + field_words(p) > build_words) ? field_word(p) + field_words(p) : build_words;
      build_beats = (field_beat(p) + field_beats(p) > build_beats) ? field_beat(p) + field_beats(p) : build_beats;
      if (field_sequence(p) >= build_sequence[field_lane(p)])
        build_sequence[field_lane(p)] = field_sequence(p) + 1;
    end
  endfunction

  function automatic void add_wake_case(input string name);
    int first;
    first = packet_count;
    continue_case();

    case (name)
      // Groups 0 to 3 wake one lane each, group 4 all lanes
      "idle_burst":
        for (int group = 0; group <= LANES; group++)
          for (int lane = 0; lane < LANES; lane++)
            if (group == lane || group == LANES)
              for (int i = 0; i < wake_packets; i++)
                void'(add_packet(lane, wake_beats[i], group));
      // One burst on every lane after each reset
      "idle_reset":
        for (int group = 0; group < reset_bursts; group++)
          for (int lane = 0; lane < LANES; lane++)
            for (int i = 0; i < wake_packets; i++)
              void'(add_packet(lane, wake_beats[i], group));
      default:
        fail($sformatf("no wake-up case named %s", name));
    endcase
    note($sformatf("%s: %0d packets added behind the case's %0d", name, packet_count - first, first));
  endfunction

  function automatic void set_start_slot(input int lane, input int slot);
    case (lane)
      0: g_lane[0].u_adapter.start_slot = slot;
      1: g_lane[1].u_adapter.start_slot = slot;
      2: g_lane[2].u_adapter.start_slot = slot;
      default: g_lane[3].u_adapter.start_slot = slot;
    endcase
  endfunction

  // ==========================================================================
  // Merge rate
  // ==========================================================================
  bit     rate_window = 1'b0;
  longint rate_rx_cycles [LANES];
  longint rate_waiting   [LANES];
  longint rate_edges = 0;
  longint rate_release_edges [$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rate_line
    always @(posedge rx_clk[lane])
      if (rate_window) begin
        rate_rx_cycles[lane]++;
        if (!in_packet[lane] && credits_held[lane] == 0 && !finished[lane])
          rate_waiting[lane]++;
      end
  end

  // marker_ready as sampled at each edge, one cycle behind, the same for every release
  always @(posedge core_clk) begin
    rate_edges++;
    if (a_marker_ready === 1'b1 && core_reset_edges == 0)
      rate_release_edges.push_back(rate_edges);
  end

  function automatic int acks_total();
    int sum;
    sum = 0;
    for (int lane = 0; lane < LANES; lane++)
      sum += acks[lane];
    return sum;
  endfunction

  // The merge's pop rate, measured from outside: an epoch holds the pops
  // from the swap before its release to its own swap, and its closing beat
  // counts them
  task automatic rate_phase(input int phase, output real per_cycle, output real waiting_percent);
    int     base [LANES];
    int     first_release;
    int     last_release;
    int     entries;
    int     acks_start;
    longint start_cycle;
    longint limit;
    longint window_cycles;
    bit     warm;
    bit     done;
    real    acks_per_cycle;
    longint waiting;
    longint cycles;

    for (int lane = 0; lane < LANES; lane++) begin
      base[lane] = next_packet[lane];
      allowed_group[lane] = phase;
    end

    // Warm up on 8 packets a lane, then measure until a lane runs out
    limit = core_cycle + 6000;
    do begin
      wait_cycles(1);
      warm = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (next_packet[lane] < base[lane] + 8)
          warm = 1'b0;
    end while (!warm && core_cycle < limit);
    for (int lane = 0; lane < LANES; lane++) begin
      rate_rx_cycles[lane] = 0;
      rate_waiting[lane] = 0;
    end
    first_release = rate_release_edges.size();
    acks_start = acks_total();
    start_cycle = core_cycle;
    rate_window = 1'b1;
    do begin
      wait_cycles(1);
      done = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (next_packet[lane] == base[lane] + rate_packets[phase])
          done = 1'b1;
    end while (!done && core_cycle < limit);
    rate_window = 1'b0;
    window_cycles = core_cycle - start_cycle;
    last_release = rate_release_edges.size() - 1;
    acks_per_cycle = real'(acks_total() - acks_start) / real'(window_cycles);
    if (!warm || !done)
      fail($sformatf("rate phase %0d: lanes did not send their packets", phase));

    // Epochs released inside the window, counted once they have closed
    limit = core_cycle + 4000;
    while (closing_entries.size() <= last_release && core_cycle < limit)
      wait_cycles(8);
    per_cycle = 0.0;
    if (last_release - first_release < 2 || closing_entries.size() <= last_release) begin
      fail($sformatf("rate phase %0d: epochs %0d to %0d released in the window, %0d closed", phase,
                     first_release, last_release, closing_entries.size()));
    end else begin
      entries = 0;
      for (int k = first_release + 1; k <= last_release; k++)
        entries += closing_entries[k];
      per_cycle = real'(entries) /
                  real'(rate_release_edges[last_release] - rate_release_edges[first_release]);
    end

    waiting = 0;
    cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      waiting += rate_waiting[lane];
      cycles += rate_rx_cycles[lane];
    end
    waiting_percent = 100.0 * real'(waiting) / real'(cycles);
    note($sformatf("rate phase %0d: %0d beats, %0d skips between packets: %0.4f pops and %0.4f acks per core cycle over %0d cycles, adapters waiting for a credit %0.1f%%",
                   phase, rate_beats[phase], rate_gap[phase], per_cycle, acks_per_cycle, window_cycles,
                   waiting_percent));
  endtask

  // The merge pops at most once every 3 core cycles. Packets of one beat
  // and more arrive slower than that and must pass without a credit wait.
  task automatic run_rate();
    real per_cycle [RATE_PHASES];
    real waiting [RATE_PHASES];
    real mhz;
    int  free_beats;
    for (int lane = 0; lane < LANES; lane++)
      allowed_group[lane] = -1;
    power_up();
    wait_trained();
    start_markers(100);
    for (int phase = 0; phase < RATE_PHASES; phase++) begin
      rate_phase(phase, per_cycle[phase], waiting[phase]);
      wait_cycles(200);
    end
    finish_traffic(12000);

    mhz = 1000.0 / core_period;
    $display("FIGURE merge_desc_per_cycle %0.4f", per_cycle[0]);
    $display("FIGURE merge_mdesc_per_s %0.2f", per_cycle[0] * mhz);
    free_beats = -1;
    for (int phase = RATE_PHASES - 1; phase >= 0; phase--)
      if (rate_gap[phase] == 0 && waiting[phase] < 0.5)
        free_beats = rate_beats[phase];
    $display("FIGURE merge_free_beats %0d", free_beats);

    for (int phase = 0; phase < RATE_PHASES; phase++) begin
      if (per_cycle[phase] > 1.0 / 3.0 + 0.002)
        fail($sformatf("rate phase %0d: merge pops %0.4f per core cycle, more than one in 3", phase,
                       per_cycle[phase]));
      if (rate_beats[phase] >= 1 && waiting[phase] >= 0.5)
        fail($sformatf("rate phase %0d: %0d-beat writes held back, adapters waiting %0.1f%%", phase,
                       rate_beats[phase], waiting[phase]));
    end
    check_restarts(one_restart, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  // ==========================================================================
  // Idle to burst to idle
  // ==========================================================================
  localparam longint IDLE_CYCLES = 300;

  // Trained lanes send skips only and both sides stay ready with no marker
  task automatic stay_idle(input longint cycles, input string what);
    int valid_before;
    int releases_before;
    int acks_before;
    valid_before = valid_cycles;
    releases_before = releases;
    acks_before = acks_total();
    wait_cycles(cycles);
    if (valid_cycles != valid_before || releases != releases_before || acks_total() != acks_before)
      fail($sformatf("%s: %0d beats, %0d releases and %0d acks while idle", what, valid_cycles - valid_before,
                     releases - releases_before, acks_total() - acks_before));
    for (int lane = 0; lane < LANES; lane++)
      if (in_packet[lane] || credits_held[lane] == 0)
        fail($sformatf("%s: lane %0d is not idle with its credits (%0d held)", what, lane, credits_held[lane]));
  endtask

  function automatic bit group_delivered(input int lane, input int group);
    for (int i = 0; i < lane_packets[lane].size(); i++)
      if (field_group(lane_packets[lane][i]) == group && !delivered[lane_packets[lane][i]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int group_first(input int lane, input int group);
    for (int i = 0; i < lane_packets[lane].size(); i++)
      if (field_group(lane_packets[lane][i]) == group)
        return lane_packets[lane][i];
    return -1;
  endfunction

  // One burst on the lanes of the mask, each SOP in the given adapter slot.
  // Once every packet is acknowledged and merged, a marker pair is presented
  // to the parked sides, and the epoch's first beat is held to the bound of
  // 12 core cycles. The first packet of each lane must be delivered as sent,
  // with no restart, so its first symbol after idle was received.
  task automatic wake_burst(input bit [3:0] mask, input int group, input int slot, input string what);
    int     earlier [LANES];
    longint limit;
    bit     acked_all;
    bit     done;
    int     p;
    int     count;

    earlier = restarts;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        set_start_slot(lane, slot);
        allowed_group[lane] = group;
      end
    limit = core_cycle + 3000;
    do begin
      wait_cycles(1);
      acked_all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < lane_packets[lane].size(); i++)
          if (field_group(lane_packets[lane][i]) == group && !acked[lane_packets[lane][i]])
            acked_all = 1'b0;
    end while (!acked_all && core_cycle < limit);
    if (!acked_all)
      fail($sformatf("%s: burst not acknowledged within 3000 cycles", what));

    // Head, floors and merge take a few cycles after the last ack
    wait_cycles(40);
    count = releases;
    present(1'b1, 1'b1, marker_value(marker_index));
    marker_index++;
    expect_release(count + 1, 40, what);
    check_first_beat(what);
    if (first_beat_kind != 2'd0)
      fail($sformatf("%s: first beat of kind %0d, the burst starts with a DMA write", what, first_beat_kind));

    // Anything merged after the swap goes out with one more epoch
    limit = core_cycle + 2000;
    do begin
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !group_delivered(lane, group))
          done = 1'b0;
      if (!done && !side_a_present && closings == releases && core_cycle + 40 < limit) begin
        present(1'b1, 1'b1, marker_value(marker_index));
        marker_index++;
      end
      wait_cycles(8);
    end while (!(done && closings == releases) && core_cycle < limit);
    if (!done)
      fail($sformatf("%s: burst not delivered", what));

    for (int lane = 0; lane < LANES; lane++) begin
      set_start_slot(lane, -1);
      if (!mask[lane])
        continue;
      p = group_first(lane, group);
      if (p < 0 || !delivered[p] || was_voided[p])
        fail($sformatf("%s: lane %0d first packet after idle not delivered as sent", what, lane));
      if (restarts[lane] != earlier[lane])
        fail($sformatf("%s: lane %0d made %0d restarts", what, lane, restarts[lane] - earlier[lane]));
    end
    note($sformatf("%s: delivered, first beat %0d cycles after the pair", what, first_beat_latency));
  endtask

  // Wake-up of each lane alone and of all four, at the end of the markers
  // run. The restarts expected are the run's own.
  task automatic idle_burst(input int expected [LANES]);
    logic [31:0] value;
    add_wake_case("idle_burst");
    marker_mode = MARKERS_MANUAL;
    stay_idle(IDLE_CYCLES, "before the first burst");

    // A ring access wakes the ring domain alone
    ring_read(STATION_TOP, 1, value);
    if (int'(value) != releases_since_reset)
      fail($sformatf("top counts %0d epochs released before the bursts, %0d seen", value,
                     releases_since_reset));

    for (int lane = 0; lane < LANES; lane++) begin
      wake_burst(4'b0001 << lane, lane, 0, $sformatf("lane %0d waking alone", lane));
      stay_idle(IDLE_CYCLES, $sformatf("after lane %0d woke", lane));
    end
    wake_burst(4'hF, LANES, 1, "all lanes waking, SOP in the second slot");
    stay_idle(IDLE_CYCLES, "after all lanes woke");

    // An empty epoch after idle gives its closing beat alone
    present(1'b1, 1'b1, marker_value(marker_index));
    marker_index++;
    expect_release(releases + 1, 40, "of an empty epoch after idle");
    check_first_beat("empty epoch after idle");
    check_restarts(expected, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  // Each domain's reset asserted while the block is idle, then a burst, at
  // the end of the reset_ring run. The receive reset restarts lane 1 once
  // and the core reset every lane once, on top of the run's own restarts.
  task automatic idle_reset(input int run_restarts [LANES]);
    int expected [LANES];
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++)
      expected[lane] = run_restarts[lane] + 1 + int'(lane == 1);
    add_wake_case("idle_reset");
    marker_mode = MARKERS_MANUAL;
    stay_idle(IDLE_CYCLES, "before the resets");

    // Receive reset of lane 1
    #0.7;
    rx_rst_n[1] = 1'b0;
    note("lane 1 receive reset asserted at idle");
    repeat (8) @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    wait_cycles(20);
    wait_credits(1, 3000);
    stay_idle(IDLE_CYCLES, "after the receive reset");
    wake_burst(4'hF, 0, -1, "burst after a receive reset at idle");
    stay_idle(IDLE_CYCLES, "after the first burst");

    // Core reset
    core_rst_n = 1'b0;
    note("core reset asserted at idle");
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      wait_credits(lane, 3000);
    stay_idle(IDLE_CYCLES, "after the core reset");
    wake_burst(4'hF, 1, -1, "burst after a core reset at idle");
    stay_idle(IDLE_CYCLES, "after the second burst");

    // Ring reset, then every station answers
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    note("ring reset asserted at idle");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_read(STATION_TOP, 1, value);
    if (int'(value) != releases_since_reset)
      fail($sformatf("top counts %0d epochs after the ring reset, %0d seen", value, releases_since_reset));
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane + 1, 0, value);
      if (value[2:0] != 3'b010)
        fail($sformatf("lane %0d core status %08h after the ring reset", lane, value));
    end
    stay_idle(IDLE_CYCLES, "after the ring reset");
    wake_burst(4'hF, 2, -1, "burst after a ring reset at idle");
    stay_idle(IDLE_CYCLES, "after the last burst");

    check_restarts(expected, exact);
    check_registers(1'b1, 4'hF, no_base);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if (built_case(test_name))
      build_case(test_name);
    else
      load_case(test_name inside {"ring_stopped_domain", "idle_capture", "ack_after_drop", "joined_code",
                                  "age_limit"} ? "idle" : test_name);
    watchdog_ns = (test_name inside {"offline_restart", "errors"}) ? 1_000_000 : 300_000;

    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":          run_workload();
      "idle":              run_idle();
      "idle_capture":      run_idle_capture();
      "reset_core":        run_reset_core();
      "reset_rx":          run_reset_rx();
      "reset_ring":        run_reset_ring();
      "stalls":            run_stalls();
      "markers":           run_markers();
      "errors":            run_errors();
      "full":              run_full();
      "drain_single_lane": run_drain_single_lane();
      "merge_order":       run_merge_order();
      "offline_restart":   run_offline_restart();
      "ring_stopped_domain": run_ring_stopped_domain();
      "rate":              run_rate();
      "ack_after_drop",
      "joined_code",
      "age_limit":         run_directed();
      default:             fail($sformatf("no run named %s", test_name));
    endcase

    if (ring_timeouts != 0)
      note($sformatf("%0d ring accesses went unanswered", ring_timeouts));
    finish_run();
  end

endmodule
