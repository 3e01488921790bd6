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

  output int          credits_held,
  output int          restarts,
  output int          acks,
  output int          next_packet,
  output bit          in_packet,
  output bit          finished
);

  typedef enum int {LINK_IDLE, LINK_RESTART, LINK_NORMAL} link_state_t;

  // ------------------------------------------------------------------------
  // Core side: credit, ack and restart requests
  // ------------------------------------------------------------------------
  int     granted = 0;
  int     granted_base = 0;
  int     restart_requests = 0;
  int     unacked [$];
  bit     restart_due = 1'b1;
  longint pulse_grace_end = 0;

  initial begin
    credits_held = 0;
    restarts = 0;
    acks = 0;
  end

  // After either reset the first pulse must be a restart request. A receive
  // reset reaches the core side through synchronizers, so pulses already on
  // their way in the first eight core cycles are let through.
  always @(negedge core_clk) begin
    if (core_reset_edges >= 2 && (credit || ack))
      fail($sformatf("lane %0d credit or ack pulsed during core reset", LANE));
    if (!core_rst_n) begin
      restart_due = 1'b1;
      pulse_grace_end = 0;
    end

    if ((credit || ack) && !(credit && ack) && restart_due && core_cycle > pulse_grace_end && core_rst_n)
      fail($sformatf("lane %0d %s pulsed before the restart request that follows a reset", LANE,
                     credit ? "credit" : "ack"));

    if (trace && (credit || ack))
      note($sformatf("lane %0d %s", LANE, (credit && ack) ? "restart request" : credit ? "credit" : "ack"));

    if (credit && ack) begin
      restart_requests++;
      restarts <= restart_requests;
      restart_due = 1'b0;
      void_unacked();
    end else if (credit) begin
      granted++;
    end else if (ack) begin
      if (unacked.size() == 0) begin
        fail($sformatf("lane %0d ack with no packet outstanding", LANE));
      end else begin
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
  bit          disparity_positive = 1'b0;
  bit          restart_toggle = 1'b0;
  int          skips_since_packet = 0;
  int          current = -1;
  int          symbol_count = 0;
  int          symbol_index = 0;
  logic [9:0]  symbols [304];
  logic [19:0] previous_word = '0;
  int          bit_delay = 0;
  int          slips_applied = 0;

  initial begin
    next_packet = 0;
    in_packet = 1'b0;
    finished = 1'b0;
    rx_data = '0;
  end

  function automatic int held();
    return (granted - granted_base) - (spent - spent_base);
  endfunction

  // A restart voids the credits and every packet not acknowledged yet
  function automatic void drop_credits();
    granted_base = granted;
    spent_base = spent;
    in_packet = 1'b0;
    current = -1;
  endfunction

  function automatic void void_unacked();
    foreach (unacked[i])
      voided[unacked[i]] = 1'b1;
    unacked.delete();
  endfunction

  // Packet symbols: {kind[1:0], byte[7:0]}
  function automatic void load_packet(int p);
    int edit;
    int position;
    int length;
    edit = field_edit(p);
    position = field_position(p);
    length = 4 * field_words(p);
    if (edit == EDIT_CUT_SOP || edit == EDIT_CUT_STALL)
      length = position;
    symbol_count = 0;
    symbols[symbol_count++] = (edit == EDIT_SOP_CODE) ? {2'(SYM_CODE), 8'h00} : {2'(SYM_CONTROL), K27_7};
    for (int i = 0; i < length; i++) begin
      if (edit == EDIT_CODE && i == position)
        symbols[symbol_count++] = {2'(SYM_CODE), 8'h00};
      else if (edit == EDIT_DISPARITY && i == position)
        symbols[symbol_count++] = {2'(SYM_DISPARITY), 8'h00};
      else if (edit == EDIT_K23_7 && i == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K23_7};
      else if (edit == EDIT_K28_3 && i == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K28_3};
      else
        symbols[symbol_count++] = {2'(SYM_DATA), wire_byte(p, i)};
      if (edit == EDIT_SKIP && i + 1 == position)
        symbols[symbol_count++] = {2'(SYM_CONTROL), K28_5};
    end
    if (edit == EDIT_EXTRA_BYTE)
      symbols[symbol_count++] = {2'(SYM_DATA), 8'h5A};
    if (edit != EDIT_CUT_SOP && edit != EDIT_CUT_STALL)
      symbols[symbol_count++] = {2'(SYM_CONTROL), K29_7};
    symbol_index = 0;
  endfunction

  function automatic bit may_start(int p);
    int need;
    need = (field_edit(p) == EDIT_CUT_SOP) ? 2 : 1;
    return field_group(p) <= allowed_group &&
           core_cycle >= start_base + longint'(field_start(p)) &&
           skips_since_packet >= field_gap(p) &&
           held() >= need;
  endfunction

  function automatic logic [9:0] next_symbol();
    logic [9:0] symbol;
    symbol = {2'(SYM_CONTROL), K28_5};

    if (state == LINK_IDLE && held() > 0)
      state = LINK_NORMAL;

    if (state == LINK_RESTART) begin
      restart_toggle = !restart_toggle;
      if (held() > 0)
        state = LINK_NORMAL;
      else
        return restart_toggle ? {2'(SYM_CONTROL), K28_3} : symbol;
    end

    if (state == LINK_NORMAL) begin
      if (!in_packet && next_packet < lane_packets[LANE].size()) begin
        if (may_start(lane_packets[LANE][next_packet])) begin
          current = lane_packets[LANE][next_packet];
          next_packet++;
          spent++;
          sent[current] = 1'b1;
          sop_cycle[current] = core_cycle;
          if (field_outcome(current) == OUT_DELIVER)
            unacked.push_back(current);
          load_packet(current);
          in_packet = 1'b1;
          if (trace)
            note($sformatf("lane %0d sends packet %0d", LANE, field_sequence(current)));
        end
      end
      if (in_packet) begin
        symbol = symbols[symbol_index++];
        if (symbol_index == symbol_count) begin
          in_packet = 1'b0;
          skips_since_packet = 0;
        end
        return symbol;
      end
    end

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
      if (state != LINK_IDLE)
        note($sformatf("lane %0d adapter held in link reset", LANE));
      drop_credits();
      restart_due = 1'b1;
      pulse_grace_end = core_cycle + 8;
      state = LINK_IDLE;
      disparity_positive = 1'b0;
      skips_since_packet = 1000;
      credits_held <= 0;
      rx_data <= '0;
    end else begin
      if (restarts_handled != restart_requests) begin
        restarts_handled = restart_requests;
        if (in_packet && current >= 0) begin
          voided[current] = 1'b1;
          if (unacked.size() > 0 && unacked[unacked.size() - 1] == current)
            void'(unacked.pop_back());
        end
        drop_credits();
        note($sformatf("lane %0d adapter got a credit restart request", LANE));
        state = LINK_RESTART;
      end

      word[9:0] = encode(next_symbol());
      word[19:10] = encode(next_symbol());
      credits_held <= held();
      finished <= (next_packet == lane_packets[LANE].size()) && !in_packet;

      if (held() > DESC_DEPTH)
        fail($sformatf("lane %0d adapter holds %0d credits", LANE, held()));
      if (held() + unacked.size() > DESC_DEPTH + 2)
        fail($sformatf("lane %0d credits and unacked packets reach %0d", LANE, held() + unacked.size()));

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
