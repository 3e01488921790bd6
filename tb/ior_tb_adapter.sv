// ==========================================================================
// ior_tb_adapter.sv
// Credit-driven 8b/10b lane adapter for the top bench
// ==========================================================================

`timescale 1ns/1ps

module ior_tb_adapter
  import ior_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        link_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        credit,
  input  logic        ack,
  output logic [19:0] rx_data,

  input  int          allowed_group,
  input  int          slips,
  input  int          initial_delay,
  input  int          answer_polarity,
  input  bit          answer_hold,
  input  int          answers_forced,
  input  int          uncredited,
  input  bit          noise,

  output int          credits_held,
  output int          restarts,
  output int          acks,
  output int          next_packet,
  output bit          in_packet,
  output bit          finished
);

  typedef enum int {LINK_IDLE, LINK_RESTART, LINK_NORMAL} link_state_t;

  // A receive reset reaches the core side through two flops, so pulses
  // registered at the first two core edges after it are still allowed. A
  // watchdog expiry is known here only to within a few cycles.
  localparam int RESET_GRACE_EDGES    = 2;
  localparam int WATCHDOG_GRACE_EDGES = 4;

  // K28.3 sent earlier than this after a request falls in the lane's guard
  // window and must not end the restart.
  localparam real GUARD_RX_CYCLES = 62.0;

  // ------------------------------------------------------------------------
  // Core side: credit, ack and restart requests
  // ------------------------------------------------------------------------
  int     granted = 0;
  int     granted_base = 0;
  int     restart_requests = 0;
  int     unacked [$];
  int     retry [$];
  bit     restart_due = 1'b1;
  bit     core_restart_due = 1'b1;
  longint grace_edge = 0;
  longint core_posedges = 0;
  real    request_ns = 0.0;
  bit     answered = 1'b1;
  longint last_rx_cycle = 0;
  bit     rx_quiet = 1'b0;

  initial begin
    credits_held = 0;
    restarts = 0;
    acks = 0;
  end

  // A restart voids every packet not acknowledged yet, and good ones are sent
  // again. The oldest of them may be the drop that caused the restart. A CRC,
  // code or header drop behind it is consumed in the restart wait, where it
  // is not counted and starts no restart of its own.
  function automatic void void_unacked();
    foreach (unacked[i]) begin
      int p;
      p = unacked[i];
      if (field_outcome(p) == OUT_DELIVER) begin
        voided[p] = 1'b1;
        was_voided[p] = 1'b1;
        retry.push_back(p);
      end else if (i > 0 && field_outcome(p) inside {OUT_CRC, OUT_CODE, OUT_HEADER}) begin
        was_voided[p] = 1'b1;
      end
    end
    unacked.delete();
    retry.sort();
  endfunction

  int reset_low_edges = 0;

  always @(posedge core_clk) begin
    core_posedges++;
    if (!core_rst_n)
      reset_low_edges++;
  end

  // The pins count once the core reset has acted. A netlist can start with
  // its pin registers set, and the reset reaches them only at a clock edge.
  bit core_reset_acted = 1'b0;

  always @(negedge core_clk) begin
    logic credit_seen;
    logic ack_seen;

    if (reset_low_edges >= 2)
      core_reset_acted = 1'b1;
    credit_seen = credit & core_reset_acted;
    ack_seen = ack & core_reset_acted;

    if (core_reset_edges >= 2 && (credit || ack))
      fail($sformatf("lane %0d credit or ack pulsed during core reset", LANE));
    if (!core_rst_n) begin
      restart_due = 1'b1;
      core_restart_due = 1'b1;
      grace_edge = 0;
    end

    // A lane whose receive clock stopped goes offline after 256 cycles
    if (!rx_quiet && core_cycle > last_rx_cycle + 256 + 8) begin
      rx_quiet = 1'b1;
      restart_due = 1'b1;
      grace_edge = core_posedges + WATCHDOG_GRACE_EDGES;
    end

    // Acks of packets parsed before a receive reset may still precede the request
    if (credit_seen && !ack_seen && restart_due && core_posedges > grace_edge && core_rst_n)
      fail($sformatf("lane %0d credit granted before the restart request that follows a reset or an expiry",
                     LANE));
    if (ack_seen && !credit_seen && core_restart_due && core_rst_n)
      fail($sformatf("lane %0d ack pulsed before the restart request that follows a core reset", LANE));
    if (credit_seen && !ack_seen && !answered)
      fail($sformatf("lane %0d credit granted before a K28.3 sent after the guard of the last request",
                     LANE));

    if (trace && (credit_seen || ack_seen))
      note($sformatf("lane %0d %s", LANE, (credit_seen && ack_seen) ? "restart request"
                                   : credit_seen ? "credit" : "ack"));

    if (credit_seen && ack_seen) begin
      count_void = 1'b0;
      restart_requests++;
      restarts <= restart_requests;
      restart_due = 1'b0;
      core_restart_due = 1'b0;
      request_ns = $realtime;
      answered = 1'b0;
      void_unacked();
    end else if (credit_seen) begin
      granted++;
    end else if (ack_seen) begin
      // Each ack accepts the oldest packet sent and not yet acknowledged,
      // whatever its fate, so an ack that names a bad packet means the lane
      // dropped one without a restart
      if (unacked.size() == 0) begin
        fail($sformatf("lane %0d ack with no packet outstanding", LANE));
      end else begin
        if (field_outcome(unacked[0]) != OUT_DELIVER)
          fail($sformatf("lane %0d ack taken for packet %0d, which must be dropped (outcome %0d)", LANE,
                         field_sequence(unacked[0]), field_outcome(unacked[0])));
        acked[unacked[0]] = 1'b1;
        void'(unacked.pop_front());
      end
      acks <= acks + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Receive-clock side: symbols, 8b/10b, serializer
  // ------------------------------------------------------------------------
  link_state_t state = LINK_IDLE;
  int          spent = 0;
  int          spent_base = 0;
  int          restarts_handled = 0;
  int          skips_before_answer = 8;
  int          answers_sent = 0;
  int          uncredited_sent = 0;
  bit          count_void = 1'b0;
  bit          disparity_positive = 1'b0;
  int          skips_since_packet = 0;
  int          current = -1;
  int          symbol_count = 0;
  int          symbol_index = 0;
  logic [9:0]  symbols [400];
  logic [19:0] previous_word = '0;
  int          bit_delay = 0;
  int          slips_applied = 0;
  int          slot = 0;
  real         rx_period_ns = 10.0;
  real         last_edge_ns = 0.0;
  bit          link_reset_seen = 1'b1;
  int          held_reported = 0;
  int          sum_reported = 0;

  // Symbol slot in which every packet must start, or -1 for either. The
  // bench sets it by name to place an SOP after idle in a chosen slot.
  int          start_slot = -1;

  initial begin
    next_packet = 0;
    in_packet = 1'b0;
    finished = 1'b0;
    rx_data = '0;
  end

  function automatic int held();
    return (granted - granted_base) - (spent - spent_base);
  endfunction

  function automatic void drop_credits();
    granted_base = granted;
    spent_base = spent;
    in_packet = 1'b0;
    current = -1;
  endfunction

  // Packet symbols: {kind[1:0], byte[7:0]}
  function automatic void load_packet(int p);
    int edit;
    int position;
    int length;
    bit orphan;
    edit = field_edit(p);
    position = field_position(p);
    length = 4 * field_words(p);
    if (edit == EDIT_CUT_SOP || edit == EDIT_CUT_STALL)
      length = position;
    if (edit == EDIT_EMPTY)
      length = 0;

    // Data byte i follows the SOP in slot (slot + 1 + i) mod 2
    if ((edit == EDIT_K28_3_SLOT0 || edit == EDIT_K28_3_SLOT1) &&
        (slot + 1 + position) % 2 != edit - EDIT_K28_3_SLOT0)
      position++;
    symbol_count = 0;
    orphan = edit == EDIT_ORPHAN_K28_3 || edit == EDIT_ORPHAN_ERROR;
    symbols[symbol_count++] = (edit == EDIT_SOP_CODE || orphan) ? {2'(SYM_CODE), 8'h00} : {2'(SYM_CONTROL), K27_7};
    for (int i = 0; i < length; i++) begin
      if ((edit == EDIT_CODE || edit == EDIT_CODE_SOP) && i == position)
        symbols[symbol_count++] = {2'(SYM_CODE), 8'h00};
      else if (edit == EDIT_CODE_SOP && i == position + 2)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K27_7};
      else if (edit == EDIT_DISPARITY && i == position)
        symbols[symbol_count++] = {2'(SYM_DISPARITY), 8'h00};
      else if (edit == EDIT_K23_7 && i == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K23_7};
      else if (edit inside {EDIT_K28_3, EDIT_K28_3_SLOT0, EDIT_K28_3_SLOT1} && i == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K28_3};
      else
        symbols[symbol_count++] = {2'(SYM_DATA), wire_byte(p, i)};
      if (edit == EDIT_SKIP && i + 1 == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K28_5};
      repeat ((i + 1) * spread[p] / length - i * spread[p] / length)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K28_5};
    end
    if (edit == EDIT_EXTRA_BYTE)
      symbols[symbol_count++] = {2'(SYM_DATA), 8'h5A};
    if (orphan && (slot + symbol_count) % 2 != position)
      symbols[symbol_count++] = {2'(SYM_CONTROL), K28_5};
    if (edit == EDIT_ORPHAN_K28_3)
      symbols[symbol_count++] = {2'(SYM_CONTROL), K28_3};
    else if (edit == EDIT_CODE && position == length)
      symbols[symbol_count++] = {2'(SYM_CODE), 8'h00};
    else if (edit != EDIT_CUT_SOP && edit != EDIT_CUT_STALL) begin
      if (orphan)
        symbols[symbol_count++] = {2'(SYM_CODE), 8'h00};
      symbols[symbol_count++] = {2'(SYM_CONTROL), K29_7};
    end
    symbol_index = 0;
  endfunction

  // A gap of GAP_WAIT holds a packet until the restart that the packet
  // before it causes has been requested
  function automatic bit may_start(int p);
    int need;
    int previous;
    bit settled;
    need = (field_edit(p) == EDIT_CUT_SOP) ? 2 : 1;
    settled = skips_since_packet >= field_gap(p);
    if (field_gap(p) == GAP_WAIT) begin
      previous = lane_packets[LANE][next_packet - 1];
      settled = skips_since_packet >= 8 && restarts_handled > first_restarts[previous];
    end
    return field_group(p) <= allowed_group &&
           core_cycle >= start_base + longint'(field_start(p)) &&
           settled && (held() >= need || (held() == 0 && need == 1 && uncredited_sent < uncredited));
  endfunction

  function automatic void start_sending(int p);
    current = p;
    if (held() > 0) begin
      spent++;
    end else begin
      uncredited_sent++;
      count_void = 1'b1;
    end
    if (!sent[p])
      first_restarts[p] = restarts_handled;
    sent[p] = 1'b1;
    voided[p] = 1'b0;
    sop_cycle[p] = core_cycle;
    sop_ns[p] = $realtime + rx_period_ns * real'(10 * slot + (bit_delay + initial_delay) % 20) / 20.0;
    unacked.push_back(p);
    load_packet(p);
    in_packet = 1'b1;
    if (trace)
      note($sformatf("lane %0d sends packet %0d", LANE, field_sequence(p)));
  endfunction

  function automatic logic [9:0] next_symbol();
    logic [9:0] symbol;
    symbol = {2'(SYM_CONTROL), K28_5};

    if (state == LINK_IDLE && held() > 0)
      state = LINK_NORMAL;

    // At least eight skips before each K28.3, so the lane can align first
    if (state == LINK_RESTART) begin
      if (held() > 0) begin
        state = LINK_NORMAL;
      end else if (answers_forced != answers_sent) begin
        // One K28.3 at the time the bench asks for, whatever the guard
        answers_sent++;
        if ($realtime >= request_ns + GUARD_RX_CYCLES * rx_period_ns)
          answered = 1'b1;
        return {2'(SYM_CONTROL), K28_3};
      end else if (answer_hold) begin
        return symbol;
      end else if (answer_polarity != 0) begin
        // Commas of one running disparity only, always in the first slot.
        // K28.3 flips the disparity back, and EOP, which is balanced, moves
        // the comma into the first slot.
        if (disparity_positive == (answer_polarity == 2))
          return (slot == 0) ? symbol : {2'(SYM_CONTROL), K29_7};
        if ($realtime >= request_ns + GUARD_RX_CYCLES * rx_period_ns)
          answered = 1'b1;
        return {2'(SYM_CONTROL), K28_3};
      end else if (skips_before_answer > 0) begin
        skips_before_answer--;
        return symbol;
      end else begin
        skips_before_answer = 8;
        if ($realtime >= request_ns + GUARD_RX_CYCLES * rx_period_ns)
          answered = 1'b1;
        return {2'(SYM_CONTROL), K28_3};
      end
    end

    if (state == LINK_NORMAL && !in_packet && (start_slot < 0 || slot == start_slot)) begin
      if (retry.size() > 0 && held() > 0 && field_group(retry[0]) <= allowed_group) begin
        start_sending(retry.pop_front());
      end else if (retry.size() == 0 && next_packet < lane_packets[LANE].size()) begin
        if (may_start(lane_packets[LANE][next_packet])) begin
          next_packet++;
          start_sending(lane_packets[LANE][next_packet - 1]);
        end
      end
    end

    if (state == LINK_NORMAL && in_packet) begin
      symbol = symbols[symbol_index++];
      if (symbol_index == symbol_count) begin
        in_packet = 1'b0;
        skips_since_packet = 0;
      end
      return symbol;
    end

    if (skips_since_packet < 100000)
      skips_since_packet++;
    return symbol;
  endfunction

  function automatic logic [9:0] encode(logic [9:0] symbol);
    logic [10:0] entry;
    entry = code_table[{symbol[9:8], disparity_positive, symbol[7:0]}];
    if (entry == '0)
      fail($sformatf("lane %0d adapter has no code for symbol %03h", LANE, symbol));
    disparity_positive = entry[10];
    return entry[9:0];
  endfunction

  always @(negedge rx_clk or negedge link_rst_n) begin
    logic [19:0] word;
    logic [39:0] stream;

    if (!link_rst_n) begin
      if (!link_reset_seen) begin
        note($sformatf("lane %0d receive reset asserted", LANE));
        grace_edge = core_posedges + RESET_GRACE_EDGES;
      end
      link_reset_seen = 1'b1;
      if (in_packet && current >= 0) begin
        voided[current] = 1'b1;
        was_voided[current] = 1'b1;
      end
      drop_credits();
      restart_due = 1'b1;
      state = LINK_IDLE;
      disparity_positive = 1'b0;
      skips_since_packet = 1000;
      credits_held <= 0;
      rx_data <= '0;
    end else begin
      link_reset_seen = 1'b0;
      if (last_edge_ns > 0.0 && $realtime - last_edge_ns < 11.0)
        rx_period_ns = $realtime - last_edge_ns;
      last_edge_ns = $realtime;
      last_rx_cycle = core_cycle;
      rx_quiet = 1'b0;

      // Stop at once: the packet on the wire is voided with the others
      if (restarts_handled != restart_requests) begin
        restarts_handled = restart_requests;
        if (in_packet && current >= 0) begin
          voided[current] = 1'b1;
          was_voided[current] = 1'b1;
        end
        drop_credits();
        skips_before_answer = 8;
        note($sformatf("lane %0d adapter got a credit restart request", LANE));
        state = LINK_RESTART;
      end

      // Noise between packets: K23.7, a valid code group with no meaning on
      // the link, in both slots. Each is a code error, while the decoder and
      // the alignment see clean symbols.
      if (noise && !in_packet) begin
        slot = 0;
        word[9:0] = encode({2'(SYM_CONTROL), K23_7});
        slot = 1;
        word[19:10] = encode({2'(SYM_CONTROL), K23_7});
      end else begin
        slot = 0;
        word[9:0] = encode(next_symbol());
        slot = 1;
        word[19:10] = encode(next_symbol());
      end
      credits_held <= held();
      finished <= (next_packet == lane_packets[LANE].size()) && !in_packet && retry.size() == 0;

      // A packet sent without a credit ends one of the lane's count when it
      // is consumed, so the two counts part until the next restart request.
      // Each new excess is reported once.
      if (held() > MAX_CREDITS && !count_void && held() != held_reported)
        fail($sformatf("lane %0d adapter holds %0d credits", LANE, held()));
      held_reported = (held() > MAX_CREDITS && !count_void) ? held() : 0;
      if (held() + unacked.size() > MAX_CREDITS + 2 && !count_void && held() + unacked.size() != sum_reported)
        fail($sformatf("lane %0d credits and unacked packets reach %0d", LANE, held() + unacked.size()));
      sum_reported = (held() + unacked.size() > MAX_CREDITS + 2 && !count_void) ? held() + unacked.size() : 0;

      // One bit of delay per slip
      if (slips_applied != slips) begin
        slips_applied++;
        bit_delay = (bit_delay + 1) % 20;
      end
      stream = {word, previous_word};
      rx_data <= stream[20 - (bit_delay + initial_delay) % 20 +: 20];
      previous_word = word;
    end
  end

endmodule
