// -----------------------------------------------------------------------------
// lane_parse.sv  Packet checks, descriptor build and timestamp floor
// -----------------------------------------------------------------------------

module lane_parse #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        free_clk,
  input  logic        clk,
  input  logic        packet_clk,
  input  logic        rst_n,

  input  logic [31:0] time_gray,
  input  logic [23:0] time_high,

  input  logic        rec_valid,
  input  logic [31:0] rec_stamp,
  input  logic [6:0]  rec_words,
  input  logic [2:0]  rec_status,
  input  logic        rec_pending,
  output logic        rec_pop,
  output logic        word_rd,
  output logic        word_skip,
  input  logic [31:0] word_data,
  input  logic [31:0] rx_floor,
  input  logic        rx_floor_valid,
  input  logic        lane_offline,

  output logic        push,
  output logic [55:0] push_time,
  output logic [63:0] push_desc,
  input  logic [5:0]  entries,
  input  logic        occupied,
  input  logic        head_valid,
  input  logic [55:0] head_time,
  input  logic        head_load,
  input  logic [55:0] head_load_time,

  output logic        pack_valid,
  output logic [63:0] pack_data,
  output logic        pack_commit,
  output logic        pack_rollback,
  input  logic        pack_taken,
  input  logic [8:0]  start_beat,
  input  logic        space_ok,

  output logic        consumed,
  output logic [2:0]  consumed_status,
  output logic [31:0] consumed_stamp,
  output logic        consumed_drop,
  output logic [31:0] time_low,
  input  logic        restart_wait,

  output logic [55:0] head_floor,
  output logic        head_floor_valid,

  output logic        online,
  output logic [31:0] delivered_count,
  output logic [15:0] crc_error_count,
  output logic [15:0] framing_drop_count,
  input  logic        clear_delivered,
  input  logic        clear_crc_errors,
  input  logic        clear_framing_drops,

  output logic        packet_clock_enable
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] STATUS_GOOD        = 3'd0;
  localparam logic [2:0] STATUS_CODE        = 3'd1;
  localparam logic [2:0] STATUS_OVERFLOW    = 3'd7;
  localparam logic [2:0] STATUS_RESTART     = 3'd5;
  localparam logic [2:0] STATUS_RESTART_ACK = 3'd6;

  localparam logic [7:0] TYPE_DMA       = 8'h01;
  localparam logic [7:0] TYPE_INTERRUPT = 8'h02;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hedb88320;
  localparam logic [1:0]  BEAT_RESERVE   = 2'd3;

  typedef enum logic [2:0] {
    WORD_NONE,
    WORD_HEADER_LOW,
    WORD_HEADER_HIGH,
    WORD_PAYLOAD_LOW,
    WORD_PAYLOAD_HIGH,
    WORD_EXTRA,
    WORD_CHECK
  } word_kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_READ,
    STATE_DRAIN,
    STATE_COMMIT,
    STATE_DROP,
    STATE_ABORT,
    STATE_GUARD
  } parse_state_t;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] value;
    value = gray;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      value = value ^ (value >> shift);
    end
    return value;
  endfunction

  // Reflected CRC-32, one word of four bytes, first byte in bits 7:0
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[0] ^ data[bit_index]) begin
        value = (value >> 1) ^ CRC_POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Time count
  // ==========================================================================
  logic [31:0] gray_pin;
  logic [23:0] high_pin;
  logic [55:0] now;

  // The count sleeps with the core root gate. Nothing extends a stamp in the
  // first two cycles after a wake-up, and a count still held from before it
  // only gives an older floor candidate. The high half steps once in 2^32
  // cycles and loads only on a change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_pin   <= '0;
      high_pin   <= '0;
      now        <= '0;
    end else begin
      gray_pin   <= time_gray;
      now[31:0]  <= gray_to_binary(gray_pin);
      if (time_high != high_pin) begin
        high_pin <= time_high;
      end
      if (high_pin != now[55:32]) begin
        now[55:32] <= high_pin;
      end
    end
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      online <= 1'b0;
    end else begin
      online <= rx_floor_valid & ~lane_offline;
    end
  end

  // ==========================================================================
  // Packet path
  // ==========================================================================
  parse_state_t state;

  logic [31:0] record_stamp;
  logic [6:0]  record_words;
  logic [2:0]  record_status;
  logic [6:0]  word_index;
  logic [1:0]  beats_reserved;

  word_kind_t  issue_kind;
  word_kind_t  flight_kind;
  word_kind_t  data_kind;
  logic [31:0] data_word;

  logic [31:0] crc;
  logic        crc_seen;
  logic        crc_ok;
  logic        header_ok;
  logic        length_ok;
  logic        header_interrupt;
  logic [5:0]  header_beats;
  logic [7:0]  header_vector;
  logic [39:0] header_address;
  logic [31:0] low_word;

  logic        stamp_borrow;
  logic [23:0] stamp_now_high;
  logic [23:0] stamp_high;
  logic        stamp_zero;

  logic        skip_record;
  logic        room;
  logic        issue_allowed;
  logic        last_issue;
  logic        packet_good;
  logic        crc_error;

  // --------------------------------------------------------------------------
  // Word issue
  // --------------------------------------------------------------------------
  always_comb begin
    if (word_index == record_words - 7'd1) begin
      issue_kind = WORD_CHECK;
    end else if (word_index == 7'd0) begin
      issue_kind = WORD_HEADER_LOW;
    end else if (word_index == 7'd1) begin
      issue_kind = WORD_HEADER_HIGH;
    end else if (word_index >= 7'd66) begin
      issue_kind = WORD_EXTRA;
    end else if (word_index[0]) begin
      issue_kind = WORD_PAYLOAD_HIGH;
    end else begin
      issue_kind = WORD_PAYLOAD_LOW;
    end
  end

  // While a credit restart is awaited the adapter has already voided every
  // packet it sent, so good packets are skipped like bad ones and not counted.
  assign skip_record   = (record_status != STATUS_GOOD) | restart_wait;
  assign room          = space_ok & (entries < 6'(DESC_DEPTH));
  assign issue_allowed = (issue_kind != WORD_PAYLOAD_HIGH) | (beats_reserved != BEAT_RESERVE);
  assign last_issue    = (word_index == record_words - 7'd1);

  assign word_rd   = (state == STATE_READ) & online & (word_index != record_words) & issue_allowed;
  assign word_skip = (state == STATE_START) & online & skip_record & (record_words != 7'd0);
  assign rec_pop   = (state == STATE_COMMIT) | (state == STATE_DROP);

  // --------------------------------------------------------------------------
  // Parser state
  // --------------------------------------------------------------------------
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (rec_valid && online) begin
            if (rec_status == STATUS_GOOD && !restart_wait && room) begin
              state <= STATE_READ;
            end else begin
              state <= STATE_START;
            end
          end
        end

        STATE_START: begin
          if (!online) begin
            state <= STATE_ABORT;
          end else if (skip_record) begin
            state <= STATE_DROP;
          end else if (room) begin
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (!online) begin
            state <= STATE_ABORT;
          end else if (record_words == 7'd0 || (word_rd && last_issue)) begin
            state <= STATE_DRAIN;
          end
        end

        // The last word is checked in the cycle that leaves this state, and
        // its result is registered by the time the commit is decided.
        STATE_DRAIN: begin
          if (!online) begin
            state <= STATE_ABORT;
          end else if (flight_kind == WORD_NONE && beats_reserved == 2'd0) begin
            state <= STATE_COMMIT;
          end
        end

        STATE_ABORT: begin
          state <= STATE_IDLE;
        end

        STATE_COMMIT,
        STATE_DROP: begin
          state <= STATE_GUARD;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign packet_clock_enable = (state != STATE_IDLE) | (rec_valid & online);

  // --------------------------------------------------------------------------
  // Record capture and word count
  // --------------------------------------------------------------------------
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stamp  <= '0;
      record_words  <= '0;
      record_status <= '0;
      word_index    <= '0;
    end else if (state == STATE_IDLE) begin
      record_stamp  <= rec_stamp;
      record_words  <= rec_words;
      record_status <= rec_status;
      word_index    <= '0;
    end else if (word_rd) begin
      word_index <= word_index + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Payload beat reservation
  // --------------------------------------------------------------------------
  // A beat is reserved when its second word is read, so the staging buffer in
  // the payload bank never holds more beats than it has entries.
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_reserved <= '0;
    end else if (state == STATE_ABORT) begin
      beats_reserved <= '0;
    end else if (word_rd && issue_kind == WORD_PAYLOAD_HIGH && !pack_taken) begin
      beats_reserved <= beats_reserved + 2'd1;
    end else if (!(word_rd && issue_kind == WORD_PAYLOAD_HIGH) && pack_taken) begin
      beats_reserved <= beats_reserved - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data pipeline
  // --------------------------------------------------------------------------
  // word_data is valid in the cycle after word_rd and is registered at once.
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_kind <= WORD_NONE;
      data_kind   <= WORD_NONE;
      data_word   <= '0;
    end else if (state == STATE_ABORT) begin
      flight_kind <= WORD_NONE;
      data_kind   <= WORD_NONE;
    end else begin
      if (word_rd) begin
        flight_kind <= issue_kind;
      end else begin
        flight_kind <= WORD_NONE;
      end
      data_kind <= flight_kind;
      if (flight_kind != WORD_NONE) begin
        data_word <= word_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CRC and header checks
  // --------------------------------------------------------------------------
  logic [7:0] field_type;
  logic [7:0] field_beats;
  logic [7:0] field_vector;
  logic       dma_header_ok;
  logic       interrupt_header_ok;
  logic [8:0] expected_words;

  assign field_type   = data_word[7:0];
  assign field_beats  = data_word[15:8];
  assign field_vector = data_word[23:16];

  // A DMA header must also carry vector 0.
  assign dma_header_ok       = (field_type == TYPE_DMA) & (field_beats >= 8'd1) & (field_beats <= 8'd32) & (field_vector == 8'd0);
  assign interrupt_header_ok = (field_type == TYPE_INTERRUPT) & (field_beats == 8'd0);
  assign expected_words      = {field_beats, 1'b1} + 9'd2;

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc              <= '1;
      crc_seen         <= 1'b0;
      crc_ok           <= 1'b0;
      header_ok        <= 1'b0;
      length_ok        <= 1'b0;
      header_interrupt <= 1'b0;
      header_beats     <= '0;
      header_vector    <= '0;
      header_address   <= '0;
      low_word         <= '0;
    end else if (state == STATE_IDLE) begin
      crc       <= '1;
      crc_seen  <= 1'b0;
      crc_ok    <= 1'b0;
      header_ok <= 1'b0;
      length_ok <= 1'b0;
    end else begin
      case (data_kind)
        WORD_HEADER_LOW: begin
          crc                  <= crc_word(crc, data_word);
          header_interrupt     <= (field_type == TYPE_INTERRUPT);
          header_beats         <= field_beats[5:0];
          header_vector        <= field_vector;
          header_address[7:0]  <= data_word[31:24];
          header_ok            <= dma_header_ok | interrupt_header_ok;
          length_ok            <= expected_words == {2'd0, record_words};
        end

        WORD_HEADER_HIGH: begin
          crc                  <= crc_word(crc, data_word);
          header_address[39:8] <= data_word;
        end

        WORD_PAYLOAD_LOW: begin
          crc      <= crc_word(crc, data_word);
          low_word <= data_word;
        end

        WORD_PAYLOAD_HIGH,
        WORD_EXTRA: begin
          crc <= crc_word(crc, data_word);
        end

        WORD_CHECK: begin
          crc_seen <= 1'b1;
          crc_ok   <= (data_word == ~crc);
        end

        default: begin
        end
      endcase
    end
  end

  assign pack_valid = (data_kind == WORD_PAYLOAD_HIGH);
  assign pack_data  = {data_word, low_word};

  // --------------------------------------------------------------------------
  // Stamp extension
  // --------------------------------------------------------------------------
  // The extended stamp is now - ((now[31:0] - stamp) mod 2^32). Its low half
  // is the stamp itself, and its high half is now[55:32] less one when the
  // stamp lies above now[31:0]. Below zero it saturates at zero, which only
  // happens with a stamp from before a core reset.
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_borrow   <= 1'b0;
      stamp_now_high <= '0;
      stamp_high     <= '0;
      stamp_zero     <= 1'b0;
    end else begin
      stamp_borrow   <= record_stamp > now[31:0];
      stamp_now_high <= now[55:32];
      stamp_high     <= stamp_now_high - {23'd0, stamp_borrow};
      stamp_zero     <= stamp_borrow & (stamp_now_high == 24'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  assign packet_good = crc_seen & crc_ok & header_ok & length_ok & ~restart_wait;
  assign crc_error   = crc_seen & ~crc_ok;

  assign push          = (state == STATE_COMMIT) & packet_good;
  assign pack_commit   = (state == STATE_COMMIT) & packet_good;
  assign pack_rollback = ((state == STATE_COMMIT) & ~packet_good) | (state == STATE_ABORT);

  assign consumed        = rec_pop;
  assign consumed_status = record_status;
  assign consumed_stamp  = record_stamp;

  // A record consumed outside a restart wait that drops its packet without an
  // ack: CODE and OVERFLOW, and GOOD records that fail the CRC, header or
  // length check. The adapter counts every ack against its oldest packet, so
  // such a drop starts a credit restart like a FRAMING record.
  assign consumed_drop = ~restart_wait
                       & (((state == STATE_COMMIT) & ~packet_good)
                          | ((state == STATE_DROP)
                             & ((record_status == STATUS_CODE) | (record_status == STATUS_OVERFLOW))));
  assign time_low        = now[31:0];

  assign push_time = stamp_zero ? 56'd0 : {stamp_high, record_stamp};

  assign push_desc[39:0]  = header_address;
  assign push_desc[40]    = header_interrupt;
  assign push_desc[46:41] = header_beats;
  assign push_desc[55:47] = header_interrupt ? 9'd0 : start_beat;
  assign push_desc[63:56] = header_interrupt ? header_vector : 8'd0;

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic count_delivered;
  logic count_crc_error;
  logic count_framing_drop;

  // A header or length error with a good CRC counts as a framing drop.
  assign count_delivered    = push;
  assign count_crc_error    = (state == STATE_COMMIT) & ~restart_wait & crc_error;
  assign count_framing_drop = ((state == STATE_COMMIT) & ~restart_wait & ~crc_error & ~packet_good)
                            | ((state == STATE_DROP) & (record_status != STATUS_GOOD)
                               & (record_status != STATUS_RESTART) & (record_status != STATUS_RESTART_ACK));

  // Error counters stop at their maximum, the packet count wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_count    <= '0;
      crc_error_count    <= '0;
      framing_drop_count <= '0;
    end else begin
      if (clear_delivered) begin
        delivered_count <= '0;
      end else if (count_delivered) begin
        delivered_count <= delivered_count + 32'd1;
      end

      if (clear_crc_errors) begin
        crc_error_count <= '0;
      end else if (count_crc_error && crc_error_count != 16'hffff) begin
        crc_error_count <= crc_error_count + 16'd1;
      end

      if (clear_framing_drops) begin
        framing_drop_count <= '0;
      end else if (count_framing_drop && framing_drop_count != 16'hffff) begin
        framing_drop_count <= framing_drop_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Timestamp floor
  // ==========================================================================
  // Every candidate is a lower bound for the stamps that can still reach the
  // head, and that bound never falls, so a late candidate is only
  // conservative. The floor keeps the largest candidate seen while online.
  logic        candidate_valid;
  logic        select_valid;
  logic        select_queue;
  logic [31:0] select_raw;
  logic        extend_valid;
  logic        extend_queue;
  logic [31:0] extend_raw;
  logic        extend_borrow;
  logic [23:0] extend_now_high;
  logic        result_valid;
  logic [55:0] result_time;

  logic        compare_phase;
  logic        compare_valid;
  logic        compare_fresh;
  logic [55:0] compare_time;
  logic        compare_above_high;
  logic        compare_equal_high;
  logic        compare_above_low;
  logic        compare_take;

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------
  // The elastic head is not trusted in the cycle after a pop, and a head
  // record that carries no packet gives no bound, so the floor holds. A queue
  // candidate takes head_time two cycles late. By then it may belong to a
  // newer head or to one already popped, and either is still a lower bound.
  assign candidate_valid = online & (occupied | ((state != STATE_GUARD) & (~rec_pending | (rec_status == STATUS_GOOD))));

  // --------------------------------------------------------------------------
  // Load enables
  // --------------------------------------------------------------------------
  // At idle the candidate moves only with each floor snapshot. Each wide
  // register loads only after an input of its stage has moved, and the
  // result also while it takes the queue head.
  logic [31:0] select_next;
  logic        select_moved_q;
  logic        now_high_moved;
  logic        borrow_next;
  logic        extend_moved_q;
  logic        result_enable;
  logic        result_dirty_q;
  logic [55:0] result_next;

  assign select_next    = rec_pending ? rec_stamp : rx_floor;
  assign now_high_moved = now[55:32] != extend_now_high;
  assign borrow_next    = select_raw > now[31:0];
  assign result_enable  = extend_queue | extend_moved_q;

  always_comb begin
    if (extend_queue) begin
      result_next = head_time;
    end else if (extend_borrow && extend_now_high == 24'd0) begin
      result_next = '0;
    end else begin
      result_next = {extend_now_high - {23'd0, extend_borrow}, extend_raw};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_moved_q <= 1'b0;
      extend_moved_q <= 1'b0;
      result_dirty_q <= 1'b0;
    end else begin
      select_moved_q <= select_next != select_raw;
      extend_moved_q <= select_moved_q | now_high_moved | (borrow_next != extend_borrow)
                      | (select_queue != extend_queue);
      result_dirty_q <= result_enable | (result_dirty_q & compare_phase);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      select_queue    <= 1'b0;
      select_raw      <= '0;
      extend_valid    <= 1'b0;
      extend_queue    <= 1'b0;
      extend_raw      <= '0;
      extend_borrow   <= 1'b0;
      extend_now_high <= '0;
      result_valid    <= 1'b0;
      result_time     <= '0;
    end else begin
      select_valid <= candidate_valid;
      select_queue <= occupied;
      if (select_next != select_raw) begin
        select_raw <= select_next;
      end

      extend_valid  <= select_valid & online;
      extend_queue  <= select_queue;
      extend_borrow <= borrow_next;
      if (select_moved_q) begin
        extend_raw <= select_raw;
      end
      if (now_high_moved) begin
        extend_now_high <= now[55:32];
      end

      result_valid <= extend_valid & online;
      if (result_enable) begin
        result_time <= result_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Running maximum
  // --------------------------------------------------------------------------
  // The 56-bit compare takes two cycles. The floor moves only in the second,
  // and a compare made before a head load or offline is discarded.
  assign compare_take = compare_above_high | (compare_equal_high & compare_above_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_phase      <= 1'b0;
      compare_valid      <= 1'b0;
      compare_fresh      <= 1'b0;
      compare_time       <= '0;
      compare_above_high <= 1'b0;
      compare_equal_high <= 1'b0;
      compare_above_low  <= 1'b0;
      head_floor         <= '0;
      head_floor_valid   <= 1'b0;
    end else begin
      compare_phase <= ~compare_phase;

      if (!compare_phase) begin
        compare_valid      <= result_valid & online;
        compare_above_high <= result_time[55:32] > head_floor[55:32];
        compare_equal_high <= result_time[55:32] == head_floor[55:32];
        compare_above_low  <= result_time[31:0] > head_floor[31:0];
      end

      if (!compare_phase && result_dirty_q) begin
        compare_time <= result_time;
      end

      if (!online) begin
        compare_fresh    <= 1'b0;
        head_floor       <= '0;
        head_floor_valid <= 1'b0;
      end else if (head_load) begin
        compare_fresh    <= 1'b0;
        head_floor       <= head_load_time;
        head_floor_valid <= 1'b1;
      end else if (!compare_phase) begin
        compare_fresh <= 1'b1;
      end else if (compare_valid && compare_fresh && (!head_floor_valid || (!head_valid && compare_take))) begin
        head_floor       <= compare_time;
        head_floor_valid <= 1'b1;
      end
    end
  end

endmodule
