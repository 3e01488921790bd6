// -----------------------------------------------------------------------------
// lane_rx_frame.sv   Packet framing, word packing and records
// -----------------------------------------------------------------------------

module lane_rx_frame (
  input  logic        clk,
  input  logic        rst_n,

  // decoded symbols
  input  logic [7:0]  data0,
  input  logic        k0,
  input  logic        error0,
  input  logic [7:0]  data1,
  input  logic        k1,
  input  logic        error1,
  input  logic        valid,
  input  logic [31:0] time_now,
  input  logic        scan_mode,

  // elastic buffer, receive side
  input  logic        flush,
  input  logic        restart_toggle,
  input  logic        word_full,
  input  logic        record_full,
  output logic        word_wr,
  output logic [31:0] word_data,
  output logic        record_valid,
  output logic [31:0] record_stamp,
  output logic [6:0]  record_words,
  output logic [2:0]  record_status,
  output logic [31:0] rx_floor,

  // status
  output logic        restart_wait,
  input  logic        code_error_clear,
  output logic [15:0] code_error_count,
  output logic        active
);

  // ---------------------------------------------------------------------------
  // Symbols, status and limits
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SYM_SKIP,
    SYM_DATA,
    SYM_SOP,
    SYM_EOP,
    SYM_ACK,
    SYM_ERROR
  } symbol_t;

  localparam logic [2:0] STATUS_GOOD        = 3'd0;
  localparam logic [2:0] STATUS_CODE        = 3'd1;
  localparam logic [2:0] STATUS_FRAMING     = 3'd2;
  localparam logic [2:0] STATUS_ORPHAN      = 3'd3;
  localparam logic [2:0] STATUS_ABORT       = 3'd4;
  localparam logic [2:0] STATUS_RESTART     = 3'd5;
  localparam logic [2:0] STATUS_RESTART_ACK = 3'd6;
  localparam logic [2:0] STATUS_OVERFLOW    = 3'd7;

  // ABORT at byte 269, or at the 385th symbol counted from the SOP (the SOP
  // is the first) when no EOP or SOP has ended the packet by its 384th
  // symbol: 192 receive cycles of line time at every symbol offset. An SOP
  // within 8 cycles of a flush is ignored, so its data ends as an orphan run.
  localparam logic [8:0] MAX_BYTES = 9'd268;
  localparam logic [7:0] MAX_AGE   = 8'd191;
  localparam logic [3:0] GUARD     = 4'd8;

  // K28.3 is ignored for 72 cycles after a new restart request is seen. That
  // covers the adapter's 64-cycle round trip at the pins, the six-cycle
  // symbol pipeline ahead of the framing stage and two cycles of margin, so
  // an accepted K28.3 answers the newest request.
  localparam logic [6:0] ACK_GUARD = 7'd72;

  typedef struct packed {
    logic waiting;
    logic in_packet;
    logic in_orphan;
    logic code;
    logic empty;
  } frame_t;

  typedef struct packed {
    frame_t state;
    logic   start;
    logic   data_byte;
    logic   packet_end;
    logic   sop_end;
    logic   aborted;
    logic   orphan_start;
    logic   orphan_end;
    logic   ack;
  } step_t;

  function automatic symbol_t classify(input logic [7:0] data, input logic k, input logic error);
    if (error) begin
      classify = SYM_ERROR;
    end else if (!k) begin
      classify = SYM_DATA;
    end else begin
      unique case (data)
        8'hBC:   classify = SYM_SKIP;
        8'hFB:   classify = SYM_SOP;
        8'hFD:   classify = SYM_EOP;
        8'h7C:   classify = SYM_ACK;
        default: classify = SYM_ERROR;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify and count code errors
  // ---------------------------------------------------------------------------

  logic       frame_clk;
  logic       frame_quiet;
  symbol_t    class0_q;
  symbol_t    class1_q;
  logic [7:0] byte0_q;
  logic [7:0] byte1_q;
  logic       valid_q;
  symbol_t    class0;
  symbol_t    class1;
  logic [1:0] errors_now;

  assign class0     = classify(data0, k0, error0);
  assign class1     = classify(data1, k1, error1);
  assign errors_now = valid ? (2'(class0 == SYM_ERROR) + 2'(class1 == SYM_ERROR)) : 2'd0;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      class0_q <= SYM_SKIP;
      class1_q <= SYM_SKIP;
      byte0_q  <= '0;
      byte1_q  <= '0;
      valid_q  <= 1'b0;
    end else begin
      class0_q <= class0;
      class1_q <= class1;
      byte0_q  <= data0;
      byte1_q  <= data1;
      valid_q  <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_error_count <= '0;
    end else if (code_error_clear) begin
      code_error_count <= '0;
    end else if (errors_now != 2'd0) begin
      if (code_error_count > 16'hFFFF - 16'(errors_now)) begin
        code_error_count <= 16'hFFFF;
      end else begin
        code_error_count <= code_error_count + 16'(errors_now);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framing step, applied to symbol 0 and then to symbol 1
  // ---------------------------------------------------------------------------

  // A skip is dropped everywhere. An error symbol neither starts nor ends an
  // orphan run, so a packet that lost its SOP returns exactly one record.
  // K28.3 outside the restart wait ends an orphan run and marks a packet as
  // CODE. An empty packet (SOP followed by SOP or EOP) also ends with a
  // record, because the adapter spent a credit on it.
  function automatic step_t frame_step(input frame_t state, input symbol_t symbol,
                                       input logic guard, input logic at_limit,
                                       input logic ack_allowed);
    step_t result;

    result       = '0;
    result.state = state;

    if (state.waiting) begin
      if (symbol == SYM_ACK && ack_allowed) begin
        result.ack           = 1'b1;
        result.state.waiting = 1'b0;
      end
    end else begin
      unique case (symbol)
        SYM_DATA: begin
          if (state.in_packet && at_limit) begin
            result.aborted         = 1'b1;
            result.state.in_packet = 1'b0;
            result.state.waiting   = 1'b1;
          end else if (state.in_packet) begin
            result.data_byte   = 1'b1;
            result.state.empty = 1'b0;
          end else if (!state.in_orphan) begin
            result.orphan_start    = 1'b1;
            result.state.in_orphan = 1'b1;
          end
        end

        SYM_SOP: begin
          if (!guard) begin
            result.packet_end      = state.in_packet;
            result.sop_end         = state.in_packet;
            result.orphan_end      = state.in_orphan;
            result.start           = 1'b1;
            result.state.in_packet = 1'b1;
            result.state.in_orphan = 1'b0;
            result.state.code      = 1'b0;
            result.state.empty     = 1'b1;
          end
        end

        SYM_EOP: begin
          result.packet_end      = state.in_packet;
          result.orphan_end      = state.in_orphan;
          result.state.in_packet = 1'b0;
          result.state.in_orphan = 1'b0;
        end

        SYM_ACK: begin
          if (state.in_packet) begin
            result.state.code  = 1'b1;
            result.state.empty = 1'b0;
          end
          result.orphan_end      = state.in_orphan;
          result.state.in_orphan = 1'b0;
        end

        SYM_ERROR: begin
          if (state.in_packet) begin
            result.state.code  = 1'b1;
            result.state.empty = 1'b0;
          end
        end

        default: begin
        end
      endcase
    end

    frame_step = result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 2: registers
  // ---------------------------------------------------------------------------

  frame_t      frame_q;
  logic        overflow_q;
  logic        blocked_q;
  logic        owed_q;
  logic        linked_q;
  logic [3:0]  guard_q;
  logic [31:0] run_stamp_q;
  logic [8:0]  bytes_q;
  logic [7:0]  age_q;
  logic        late_q;
  logic [6:0]  words_q;
  logic [1:0]  pack_count_q;
  logic [23:0] pack_q;
  logic        toggle_seen_q;
  logic [6:0]  ack_guard_q;
  logic        hold_valid_q;
  logic [31:0] hold_stamp_q;
  logic [6:0]  hold_words_q;
  logic [2:0]  hold_status_q;

  // ---------------------------------------------------------------------------
  // Stage 2: events of the cycle
  // ---------------------------------------------------------------------------

  logic  record_accept;
  logic  record_stuck;
  logic  link_lost;
  logic  restart_seen;
  logic  age_abort;
  logic  live;
  logic  guard_active;
  logic  ack_allowed;
  logic  at_limit0;
  logic  at_limit1;
  step_t step0;
  step_t step1;

  // Every change of the request toggle is a new restart request from the
  // core side, and the symbols of that cycle are dropped.
  assign record_accept = record_valid && !record_full;
  assign record_stuck  = record_valid && record_full;
  assign link_lost     = !valid_q && linked_q;
  assign restart_seen  = restart_toggle != toggle_seen_q;
  // age_q counts the words after the SOP's word. A packet whose SOP was
  // symbol 1 of its word (late_q) may still end with symbol 0 of word 192.
  assign age_abort     = valid_q && frame_q.in_packet && age_q == MAX_AGE
                         && !(late_q && step0.packet_end);
  assign live          = valid_q && !age_abort && !restart_seen;
  assign guard_active  = guard_q != 4'd0;
  assign ack_allowed   = frame_q.waiting && !owed_q && !record_stuck && !hold_valid_q && ack_guard_q == 7'd0;
  assign at_limit0     = bytes_q == MAX_BYTES;

  assign step0 = frame_step(frame_q, class0_q, guard_active, at_limit0, ack_allowed);

  assign at_limit1 = step0.start     ? 1'b0
                   : step0.data_byte ? (bytes_q == MAX_BYTES - 9'd1)
                   : at_limit0;

  assign step1 = frame_step(step0.state, class1_q, guard_active, at_limit1, ack_allowed);

  // ---------------------------------------------------------------------------
  // Stage 2: word packing
  // ---------------------------------------------------------------------------

  logic        byte0;
  logic        byte1;
  logic        start0;
  logic        start1;
  logic        complete0;
  logic        complete1;
  logic [1:0]  count_mid;
  logic [23:0] pack_mid;
  logic [1:0]  count_next;
  logic [23:0] pack_next;
  logic [31:0] word_next;
  logic        word_complete;
  logic        word_fail;
  logic        word_ok;
  logic        written0;

  assign start0    = live && step0.start;
  assign start1    = live && step1.start;
  assign byte0     = live && step0.data_byte;
  assign byte1     = live && step1.data_byte;
  assign complete0 = byte0 && pack_count_q == 2'd3;
  assign complete1 = byte1 && count_mid == 2'd3;

  always_comb begin
    pack_mid  = pack_q;
    count_mid = start0 ? 2'd0 : pack_count_q;
    word_next = {byte0_q, pack_q};
    if (byte0) begin
      unique case (pack_count_q)
        2'd0:    pack_mid[7:0]   = byte0_q;
        2'd1:    pack_mid[15:8]  = byte0_q;
        2'd2:    pack_mid[23:16] = byte0_q;
        default: pack_mid        = pack_q;
      endcase
      count_mid = pack_count_q + 2'd1;
    end

    pack_next  = pack_mid;
    count_next = count_mid;
    if (byte1) begin
      if (!complete0) begin
        word_next = {byte1_q, pack_mid};
      end
      unique case (count_mid)
        2'd0:    pack_next[7:0]   = byte1_q;
        2'd1:    pack_next[15:8]  = byte1_q;
        2'd2:    pack_next[23:16] = byte1_q;
        default: pack_next        = pack_mid;
      endcase
      count_next = count_mid + 2'd1;
    end

    if (live && (!step1.state.in_packet || start1)) begin
      count_next = 2'd0;
    end
  end

  // A packet writes its first word only while no record waits for the queue,
  // so every packet with words in the buffer finds the record slot free.
  assign word_complete = complete0 || complete1;
  assign word_fail     = word_full || blocked_q || (words_q == 7'd0 && (record_stuck || hold_valid_q));
  assign word_ok       = word_complete && !word_fail;
  assign written0      = complete0 && !word_fail;

  // ---------------------------------------------------------------------------
  // Stage 2: records
  // ---------------------------------------------------------------------------

  logic        record_new;
  logic        extra_new;
  logic [31:0] stamp_new;
  logic [6:0]  words_new;
  logic [2:0]  status_new;
  logic        overflow_mid;
  logic        slot_free;
  logic        hold_to_slot;
  logic        new_to_slot;
  logic        new_to_hold;
  logic        extra_to_hold;
  logic        restart_now;
  logic        record_lost;

  assign overflow_mid = overflow_q || record_full || (complete0 && word_fail);

  function automatic logic [2:0] end_status(input logic code, input logic framing,
                                            input logic misaligned, input logic overflow);
    if (code) begin
      end_status = STATUS_CODE;
    end else if (framing || misaligned) begin
      end_status = STATUS_FRAMING;
    end else if (overflow) begin
      end_status = STATUS_OVERFLOW;
    end else begin
      end_status = STATUS_GOOD;
    end
  endfunction

  // Symbol 1 can end a second record only when symbol 0 ended one with an
  // SOP and symbol 1 ends the new packet empty. That FRAMING record goes to
  // the holding register and carries the stamp of this cycle.
  always_comb begin
    record_new = 1'b1;
    extra_new  = 1'b0;
    stamp_new  = run_stamp_q;
    words_new  = words_q;
    status_new = STATUS_CODE;
    if (link_lost || restart_seen) begin
      // the words already written still need a record
      record_new = frame_q.in_packet && !frame_q.empty;
    end else if (age_abort) begin
      status_new = STATUS_ABORT;
    end else if (!live) begin
      record_new = 1'b0;
    end else if (step0.ack || step1.ack) begin
      stamp_new  = time_now;
      words_new  = '0;
      status_new = STATUS_RESTART_ACK;
    end else if (step0.orphan_end || step1.orphan_end) begin
      extra_new  = step1.packet_end;
      words_new  = '0;
      status_new = STATUS_ORPHAN;
    end else if (step0.aborted) begin
      status_new = STATUS_ABORT;
    end else if (step0.packet_end) begin
      extra_new  = step1.packet_end;
      status_new = end_status(frame_q.code, step0.sop_end || frame_q.empty, pack_count_q != 2'd0,
                              overflow_q || record_full);
    end else if (step1.aborted) begin
      words_new  = words_q + 7'(written0);
      status_new = STATUS_ABORT;
    end else if (step1.packet_end) begin
      if (start0) begin
        stamp_new = time_now;
        words_new = '0;
      end else begin
        words_new = words_q + 7'(written0);
      end
      status_new = end_status(step0.state.code, step1.sop_end || step0.state.empty, count_mid != 2'd0,
                              overflow_mid);
    end else begin
      record_new = 1'b0;
    end
  end

  // The output slot and the holding register keep records in order. A record
  // that finds both taken is lost and the receive side owes a RESTART record.
  // A lost record never holds words, because a packet writes its first word
  // only while both are free.
  assign slot_free     = !record_stuck;
  assign hold_to_slot  = hold_valid_q && slot_free;
  assign new_to_slot   = record_new && slot_free && !hold_valid_q;
  assign new_to_hold   = record_new && (hold_valid_q ? slot_free : !slot_free);
  assign extra_to_hold = extra_new && new_to_slot;
  assign record_lost   = (record_new && !new_to_slot && !new_to_hold) || (extra_new && !extra_to_hold);
  assign restart_now   = owed_q && !record_new && slot_free && !hold_valid_q && !link_lost;

  // ---------------------------------------------------------------------------
  // Stage 2: state update
  // ---------------------------------------------------------------------------

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q.waiting   <= 1'b1;
      frame_q.in_packet <= 1'b0;
      frame_q.in_orphan <= 1'b0;
      frame_q.code      <= 1'b0;
      frame_q.empty     <= 1'b0;
      overflow_q        <= 1'b0;
      blocked_q         <= 1'b0;
      owed_q            <= 1'b0;
      linked_q          <= 1'b0;
      guard_q           <= GUARD;
      run_stamp_q       <= '0;
      bytes_q           <= '0;
      age_q             <= '0;
      late_q            <= 1'b0;
      words_q           <= '0;
      pack_count_q      <= '0;
      pack_q            <= '0;
    end else if (flush) begin
      frame_q.waiting   <= 1'b1;
      frame_q.in_packet <= 1'b0;
      frame_q.in_orphan <= 1'b0;
      frame_q.code      <= 1'b0;
      frame_q.empty     <= 1'b0;
      owed_q            <= 1'b0;
      linked_q          <= 1'b0;
      guard_q           <= GUARD;
      pack_count_q      <= '0;
    end else begin
      linked_q <= valid_q;

      if (guard_active) begin
        guard_q <= guard_q - 4'd1;
      end

      // loss of alignment, lost record, restart request, time limit
      if (link_lost || record_lost || restart_seen || age_abort) begin
        frame_q.waiting   <= 1'b1;
        frame_q.in_packet <= 1'b0;
        frame_q.in_orphan <= 1'b0;
        frame_q.code      <= 1'b0;
        frame_q.empty     <= 1'b0;
      end else if (live) begin
        frame_q <= step1.state;
      end

      if (link_lost || record_lost) begin
        owed_q <= 1'b1;
      end else if (restart_now) begin
        owed_q <= 1'b0;
      end

      // packet counters
      if (start0 || start1) begin
        run_stamp_q <= time_now;
        age_q       <= '0;
        late_q      <= start1;
        overflow_q  <= 1'b0;
        blocked_q   <= 1'b0;
      end else if (live && (step0.orphan_start || step1.orphan_start)) begin
        run_stamp_q <= time_now;
      end else if (frame_q.in_packet) begin
        age_q      <= age_q + 8'd1;
        overflow_q <= overflow_mid || (complete1 && word_fail);
        if (word_complete && word_fail && words_q == 7'd0) begin
          blocked_q <= 1'b1;
        end
      end

      if (start0 || start1) begin
        bytes_q <= 9'(byte1);
      end else begin
        bytes_q <= bytes_q + 9'(byte0) + 9'(byte1);
      end

      if (start0 || start1) begin
        words_q <= '0;
      end else if (word_ok) begin
        words_q <= words_q + 7'd1;
      end

      pack_count_q <= count_next;
      pack_q       <= pack_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Restart request toggle
  // ---------------------------------------------------------------------------

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      ack_guard_q   <= '0;
    end else begin
      toggle_seen_q <= restart_toggle;
      if (restart_seen) begin
        ack_guard_q <= ACK_GUARD;
      end else if (ack_guard_q != 7'd0) begin
        ack_guard_q <= ack_guard_q - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framing clock gate
  // ---------------------------------------------------------------------------

  // Skip pairs outside a packet, with no record, word, guard or restart
  // pending, leave every register of both stages as it is. The code error
  // count and the floor run on the free clock.
  assign frame_quiet = valid && class0 == SYM_SKIP && class1 == SYM_SKIP
                    && valid_q && class0_q == SYM_SKIP && class1_q == SYM_SKIP
                    && linked_q && !flush && !restart_seen && !guard_active
                    && !frame_q.in_packet && !owed_q && pack_count_q == 2'd0
                    && !word_wr && !record_valid && !hold_valid_q && ack_guard_q == 7'd0;

  ior_clock_gate u_frame_clock_gate (
    .clk       (clk),
    .enable    (!frame_quiet | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (frame_clk)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The word register loads only with a write, as the buffer reads it only
  // then.
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr   <= 1'b0;
      word_data <= '0;
    end else begin
      word_wr <= word_ok && !flush;
      if (word_ok) begin
        word_data <= word_next;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid  <= 1'b0;
      record_stamp  <= '0;
      record_words  <= '0;
      record_status <= STATUS_GOOD;
    end else if (flush) begin
      record_valid <= 1'b0;
    end else if (hold_to_slot) begin
      record_valid  <= 1'b1;
      record_stamp  <= hold_stamp_q;
      record_words  <= hold_words_q;
      record_status <= hold_status_q;
    end else if (new_to_slot) begin
      record_valid  <= 1'b1;
      record_stamp  <= stamp_new;
      record_words  <= words_new;
      record_status <= status_new;
    end else if (restart_now) begin
      record_valid  <= 1'b1;
      record_stamp  <= time_now;
      record_words  <= '0;
      record_status <= STATUS_RESTART;
    end else if (record_accept) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q  <= 1'b0;
      hold_stamp_q  <= '0;
      hold_words_q  <= '0;
      hold_status_q <= STATUS_GOOD;
    end else if (flush) begin
      hold_valid_q <= 1'b0;
    end else if (new_to_hold) begin
      hold_valid_q  <= 1'b1;
      hold_stamp_q  <= stamp_new;
      hold_words_q  <= words_new;
      hold_status_q <= status_new;
    end else if (extra_to_hold) begin
      hold_valid_q  <= 1'b1;
      hold_stamp_q  <= time_now;
      hold_words_q  <= '0;
      hold_status_q <= STATUS_FRAMING;
    end else if (hold_to_slot) begin
      hold_valid_q <= 1'b0;
    end
  end

  // The floor register lags the framing state by one cycle, which can only
  // make it older. A record waiting for the queue is older than any packet
  // in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_floor <= '0;
    end else if (record_valid) begin
      rx_floor <= record_stamp;
    end else if (frame_q.in_packet || frame_q.in_orphan) begin
      rx_floor <= run_stamp_q;
    end else begin
      rx_floor <= time_now;
    end
  end

  assign restart_wait = frame_q.waiting;
  assign active       = !frame_quiet;

endmodule
