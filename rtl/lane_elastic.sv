// -----------------------------------------------------------------------------
// lane_elastic.sv    Elastic buffer between receive and core clocks
// -----------------------------------------------------------------------------

module lane_elastic (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_stage_clk,
  input  logic        rx_rst_n,
  input  logic        rx_word_wr,
  input  logic [31:0] rx_word_data,
  output logic        rx_word_full,
  input  logic        rx_record_valid,
  input  logic [31:0] rx_record_stamp,
  input  logic [6:0]  rx_record_words,
  input  logic [2:0]  rx_record_status,
  output logic        rx_record_full,
  input  logic [31:0] rx_floor_now,
  output logic        rx_flush,
  input  logic        rx_awake,
  output logic        rx_active,

  // core side
  input  logic        core_clk,
  input  logic        core_stage_clk,
  input  logic        core_rst_n,
  output logic        rec_valid,
  output logic [31:0] rec_stamp,
  output logic [6:0]  rec_words,
  output logic [2:0]  rec_status,
  output logic        rec_pending,
  input  logic        rec_pop,
  input  logic        word_rd,
  input  logic        word_skip,
  output logic [31:0] word_data,
  output logic [31:0] rx_floor,
  output logic        rx_floor_valid,
  output logic        restart_req,
  output logic        flush_busy,
  output logic        lane_offline,
  output logic        core_active
);

  function automatic logic [8:0] word_gray(input logic [8:0] binary);
    word_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] word_binary(input logic [8:0] gray);
    word_binary = gray;
    for (int span = 1; span < 9; span = span * 2) begin
      word_binary = word_binary ^ (word_binary >> span);
    end
  endfunction

  function automatic logic [5:0] record_gray(input logic [5:0] binary);
    record_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] record_binary(input logic [5:0] gray);
    record_binary = gray;
    for (int span = 1; span < 6; span = span * 2) begin
      record_binary = record_binary ^ (record_binary >> span);
    end
  endfunction

  // ===========================================================================
  // Receive side
  // ===========================================================================

  logic        flush_req_q;
  logic        flush_req_rx;
  logic        flush_ack_q;
  logic        ready_q;
  logic        snapshot_req_q;
  logic        snapshot_ack_q;
  logic        snapshot_ack_rx;
  logic [31:0] snapshot_floor_q;
  logic [5:0]  snapshot_pointer_q;
  logic [8:0]  word_wr_ptr_q;
  logic [8:0]  word_wr_gray_q;
  logic [8:0]  word_rd_gray_q;
  logic [8:0]  word_rd_gray_rx;
  logic [8:0]  word_rd_rx_q;
  // Record pointers count modulo 64 for 16 entries, so that a snapshot
  // pointer can be told apart as reached or still ahead.
  logic [5:0]  rec_wr_ptr_q;
  logic [5:0]  rec_wr_gray_q;
  logic [5:0]  rec_rd_gray_q;
  logic [5:0]  rec_rd_gray_rx;
  logic [5:0]  rec_rd_rx_q;
  logic        sram_wr_en_q;
  logic [7:0]  sram_wr_addr_q;
  logic [31:0] sram_wr_data_q;
  logic [41:0] records_q [16];
  logic [8:0]  word_used;
  logic [5:0]  rec_used;
  logic        record_write;
  logic        blocked;

  // ---------------------------------------------------------------------------
  // Crossings into the receive clock
  // ---------------------------------------------------------------------------

  ior_sync #(.WIDTH(1)) u_flush_req_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (flush_req_q),
    .q     (flush_req_rx)
  );

  ior_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (snapshot_ack_q),
    .q     (snapshot_ack_rx)
  );

  ior_sync #(.WIDTH(9)) u_word_rd_sync (
    .clk   (rx_stage_clk),
    .rst_n (rx_rst_n),
    .d     (word_rd_gray_q),
    .q     (word_rd_gray_rx)
  );

  ior_sync #(.WIDTH(6)) u_rec_rd_sync (
    .clk   (rx_stage_clk),
    .rst_n (rx_rst_n),
    .d     (rec_rd_gray_q),
    .q     (rec_rd_gray_rx)
  );

  // ---------------------------------------------------------------------------
  // Flush answer
  // ---------------------------------------------------------------------------

  // ready_q stays low from a receive reset until the core side has flushed,
  // and tells the core side not to trust the receive pointers meanwhile.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      flush_ack_q <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      flush_ack_q <= flush_req_rx;
      if (flush_req_rx) begin
        ready_q <= 1'b1;
      end
    end
  end

  assign rx_flush = flush_req_rx;
  assign blocked  = flush_req_rx || !ready_q;

  // ---------------------------------------------------------------------------
  // Space
  // ---------------------------------------------------------------------------

  // Pointer registers on both sides load only on a change, as the pointers
  // stand still at idle.
  always_ff @(posedge rx_stage_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word_rd_rx_q <= '0;
      rec_rd_rx_q  <= '0;
    end else begin
      if (word_binary(word_rd_gray_rx) != word_rd_rx_q) begin
        word_rd_rx_q <= word_binary(word_rd_gray_rx);
      end
      if (record_binary(rec_rd_gray_rx) != rec_rd_rx_q) begin
        rec_rd_rx_q <= record_binary(rec_rd_gray_rx);
      end
    end
  end

  // The word written in this cycle is not yet in the pointer, so it is
  // counted here to avoid writing one word too many.
  assign word_used      = word_wr_ptr_q - word_rd_rx_q;
  assign rec_used       = rec_wr_ptr_q - rec_rd_rx_q;
  assign rx_word_full   = blocked || word_used[8] || (word_used == 9'd255 && rx_word_wr);
  assign rx_record_full = blocked || rec_used >= 6'd16;
  assign record_write   = rx_record_valid && !rx_record_full;

  // ---------------------------------------------------------------------------
  // Word writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge rx_stage_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word_wr_ptr_q  <= '0;
      word_wr_gray_q <= '0;
      sram_wr_en_q   <= 1'b0;
      sram_wr_addr_q <= '0;
      sram_wr_data_q <= '0;
    end else if (flush_req_rx) begin
      word_wr_ptr_q  <= '0;
      word_wr_gray_q <= '0;
      sram_wr_en_q   <= 1'b0;
    end else begin
      if (word_gray(word_wr_ptr_q) != word_wr_gray_q) begin
        word_wr_gray_q <= word_gray(word_wr_ptr_q);
      end
      sram_wr_en_q <= rx_word_wr;
      if (rx_word_wr) begin
        word_wr_ptr_q  <= word_wr_ptr_q + 9'd1;
        sram_wr_addr_q <= word_wr_ptr_q[7:0];
        sram_wr_data_q <= rx_word_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge rx_stage_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rec_wr_ptr_q  <= '0;
      rec_wr_gray_q <= '0;
    end else if (flush_req_rx) begin
      rec_wr_ptr_q  <= '0;
      rec_wr_gray_q <= '0;
    end else begin
      if (record_gray(rec_wr_ptr_q) != rec_wr_gray_q) begin
        rec_wr_gray_q <= record_gray(rec_wr_ptr_q);
      end
      if (record_write) begin
        rec_wr_ptr_q <= rec_wr_ptr_q + 6'd1;
      end
    end
  end

  always_ff @(posedge rx_stage_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        records_q[entry] <= '0;
      end
    end else if (record_write) begin
      records_q[rec_wr_ptr_q[3:0]] <= {rx_record_stamp, rx_record_words, rx_record_status};
    end
  end

  // ---------------------------------------------------------------------------
  // Floor snapshot request
  // ---------------------------------------------------------------------------

  // The floor register lags the framing state by one cycle and the pointer is
  // taken from this cycle, so no record missing from the pointer is older
  // than the floor.
  // While the receive stages sleep, a snapshot goes out only every 32 receive
  // cycles. It then serves the core side's watchdog alone, since the top
  // bounds an idle lane from its own time count.
  logic [4:0] heartbeat_q;
  logic       snapshot_start;

  assign snapshot_start = !snapshot_req_q && !snapshot_ack_rx && !blocked
                       && (rx_awake || heartbeat_q == 5'd31);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      heartbeat_q <= '0;
    end else if (snapshot_start) begin
      heartbeat_q <= '0;
    end else if (heartbeat_q != 5'd31) begin
      heartbeat_q <= heartbeat_q + 5'd1;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      snapshot_req_q     <= 1'b0;
      snapshot_floor_q   <= '0;
      snapshot_pointer_q <= '0;
    end else if (snapshot_req_q) begin
      if (snapshot_ack_rx) begin
        snapshot_req_q <= 1'b0;
      end
    end else if (snapshot_start) begin
      snapshot_req_q     <= 1'b1;
      snapshot_floor_q   <= rx_floor_now;
      snapshot_pointer_q <= rec_wr_ptr_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive side activity
  // ---------------------------------------------------------------------------

  assign rx_active = flush_req_rx || sram_wr_en_q || rx_record_valid
                  || word_gray(word_wr_ptr_q) != word_wr_gray_q
                  || record_gray(rec_wr_ptr_q) != rec_wr_gray_q;

  // ===========================================================================
  // Buffer
  // ===========================================================================

  logic        sram_rd_en_q;
  logic [7:0]  sram_rd_addr_q;
  logic [31:0] sram_rd_data;

  ior_sram_2p_256x32 u_buffer (
    .wr_clk  (rx_stage_clk),
    .wr_en   (sram_wr_en_q),
    .wr_addr (sram_wr_addr_q),
    .wr_data (sram_wr_data_q),
    .rd_clk  (core_stage_clk),
    .rd_en   (sram_rd_en_q),
    .rd_addr (sram_rd_addr_q),
    .rd_data (sram_rd_data)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  // The flush and snapshot synchronizers, the flush sequence, the floor
  // handshake and the watchdog run on the free clock. The write pointers'
  // synchronizers, the record head, the read-ahead and the read pointers sit
  // behind the partition's core root gate.

  typedef enum logic [1:0] {
    FLUSH_IDLE    = 2'd0,
    FLUSH_REQ     = 2'd1,
    FLUSH_DROP    = 2'd2,
    FLUSH_RESTART = 2'd3
  } flush_state_t;

  flush_state_t flush_state_q;
  logic         flush_ack_core;
  logic         ready_core;
  logic         snapshot_req_core;
  logic [8:0]   word_wr_gray_core;
  logic [5:0]   rec_wr_gray_core;
  logic [8:0]   word_wr_q;
  logic [5:0]   rec_wr_q;
  logic         flushing;
  logic         usable;
  logic [7:0]   watchdog_q;
  logic         watchdog_fire;

  // ---------------------------------------------------------------------------
  // Crossings into the core clock
  // ---------------------------------------------------------------------------

  ior_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (flush_ack_q),
    .q     (flush_ack_core)
  );

  ior_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ready_q),
    .q     (ready_core)
  );

  ior_sync #(.WIDTH(1)) u_snapshot_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_req_q),
    .q     (snapshot_req_core)
  );

  ior_sync #(.WIDTH(9)) u_word_wr_sync (
    .clk   (core_stage_clk),
    .rst_n (core_rst_n),
    .d     (word_wr_gray_q),
    .q     (word_wr_gray_core)
  );

  ior_sync #(.WIDTH(6)) u_rec_wr_sync (
    .clk   (core_stage_clk),
    .rst_n (core_rst_n),
    .d     (rec_wr_gray_q),
    .q     (rec_wr_gray_core)
  );

  // A receive reset clears the write pointers at once. The extra register
  // here lets ready_core, which falls at the same instant, arrive no later
  // than a pointer value taken during that reset. The write pointers move
  // only while the receive side is awake, and the core root gate stays open
  // for as long and 15 cycles more, so their synchronizers sleep with it.
  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_wr_q <= '0;
      rec_wr_q  <= '0;
    end else begin
      if (word_binary(word_wr_gray_core) != word_wr_q) begin
        word_wr_q <= word_binary(word_wr_gray_core);
      end
      if (record_binary(rec_wr_gray_core) != rec_wr_q) begin
        rec_wr_q <= record_binary(rec_wr_gray_core);
      end
    end
  end

  assign flushing = flush_state_q != FLUSH_IDLE;
  assign usable   = !flushing && ready_core;

  // Credits stop in the cycle a flush cause is seen, one cycle ahead of the
  // flush state, and resume only after the restart request that ends it.
  assign flush_busy = flushing || !ready_core || watchdog_fire;

  // ---------------------------------------------------------------------------
  // Flush sequence
  // ---------------------------------------------------------------------------

  assign watchdog_fire = watchdog_q == 8'd255;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_state_q <= FLUSH_REQ;
      flush_req_q   <= 1'b1;
      restart_req   <= 1'b0;
    end else begin
      restart_req <= 1'b0;
      unique case (flush_state_q)
        FLUSH_IDLE: begin
          if (!ready_core || watchdog_fire) begin
            flush_state_q <= FLUSH_REQ;
            flush_req_q   <= 1'b1;
          end
        end

        FLUSH_REQ: begin
          if (flush_ack_core) begin
            flush_state_q <= FLUSH_DROP;
            flush_req_q   <= 1'b0;
          end
        end

        FLUSH_DROP: begin
          if (!flush_ack_core) begin
            flush_state_q <= FLUSH_RESTART;
            restart_req   <= 1'b1;
          end
        end

        default: begin
          flush_state_q <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record head
  // ---------------------------------------------------------------------------

  logic [5:0]  rec_fetch_q;
  logic        head_valid_q;
  logic        head_ready_q;
  logic        head_load;
  logic        head_pop;
  logic [41:0] head_entry;

  assign head_pop   = rec_pop && head_valid_q && usable;
  assign head_load  = usable && rec_wr_q != rec_fetch_q && (!head_valid_q || head_pop);
  assign head_entry = records_q[rec_fetch_q[3:0]];

  // The record array is read across the clock boundary without a
  // synchronizer. An entry is written one receive cycle before its pointer
  // step, and the step needs three core edges to arrive, so the entry is
  // stable when it is loaded here.
  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_fetch_q  <= '0;
      head_valid_q <= 1'b0;
      rec_stamp    <= '0;
      rec_words    <= '0;
      rec_status   <= '0;
    end else if (flushing) begin
      rec_fetch_q  <= '0;
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      rec_fetch_q  <= rec_fetch_q + 6'd1;
      head_valid_q <= 1'b1;
      {rec_stamp, rec_words, rec_status} <= head_entry;
    end else if (head_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  // The head is withdrawn in the first cycle of a flush, together with the
  // rise of lane_offline. A reader abandons a record it has started when
  // lane_offline rises. Before rec_pop it must have taken exactly rec_words
  // words or given one word_skip, and both are accepted only while rec_valid.
  assign rec_pending = head_valid_q && usable;
  assign rec_valid   = head_valid_q && head_ready_q && usable;

  // ---------------------------------------------------------------------------
  // Word read-ahead
  // ---------------------------------------------------------------------------

  // rec_valid waits until every word of the record is written and four are
  // read ahead, so the reader can take one word per cycle without a stall.

  localparam int AHEAD = 4;

  logic [8:0]  word_base_q;
  logic [8:0]  word_taken_q;
  logic [8:0]  word_fetch_q;
  logic [8:0]  word_shown_q;
  logic        stage1_q;
  logic        stage2_q;
  logic [31:0] ahead_q [AHEAD];
  logic [1:0]  ahead_wr_q;
  logic [1:0]  ahead_rd_q;
  logic [2:0]  ahead_count_q;
  logic        take;
  logic        skip;
  logic        issue;
  logic        arrive;
  logic [8:0]  word_end;
  logic [8:0]  fetch_room;
  logic [8:0]  head_written;
  logic [2:0]  in_flight;
  logic        words_ahead;

  assign take         = word_rd && usable && ahead_count_q != 3'd0;
  assign skip         = word_skip && usable && rec_valid;
  assign word_end     = word_base_q + 9'(rec_words);
  assign fetch_room   = word_wr_q - word_fetch_q;
  assign in_flight    = 3'(stage1_q) + 3'(stage2_q);
  assign issue        = usable && !skip && fetch_room != 9'd0
                     && (ahead_count_q + in_flight - 3'(take)) < 3'(AHEAD);
  assign arrive       = stage2_q && !skip;
  assign head_written = word_wr_q - word_base_q;
  assign words_ahead  = (rec_words > 7'(AHEAD)) ? (ahead_count_q == 3'(AHEAD))
                                                 : (ahead_count_q >= 3'(rec_words));

  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_rd_en_q   <= 1'b0;
      sram_rd_addr_q <= '0;
    end else begin
      sram_rd_en_q <= issue;
      if (issue) begin
        sram_rd_addr_q <= word_fetch_q[7:0];
      end
    end
  end

  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_base_q   <= '0;
      word_taken_q  <= '0;
      word_fetch_q  <= '0;
      stage1_q      <= 1'b0;
      stage2_q      <= 1'b0;
      ahead_wr_q    <= '0;
      ahead_rd_q    <= '0;
      ahead_count_q <= '0;
      head_ready_q  <= 1'b0;
    end else if (flushing) begin
      word_base_q   <= '0;
      word_taken_q  <= '0;
      word_fetch_q  <= '0;
      stage1_q      <= 1'b0;
      stage2_q      <= 1'b0;
      ahead_wr_q    <= '0;
      ahead_rd_q    <= '0;
      ahead_count_q <= '0;
      head_ready_q  <= 1'b0;
    end else if (skip) begin
      // reads already issued for the skipped words are dropped on arrival
      word_taken_q  <= word_end;
      word_fetch_q  <= word_end;
      stage1_q      <= 1'b0;
      stage2_q      <= 1'b0;
      ahead_wr_q    <= '0;
      ahead_rd_q    <= '0;
      ahead_count_q <= '0;
      if (head_pop) begin
        word_base_q  <= word_end;
        head_ready_q <= 1'b0;
      end
    end else begin
      stage1_q <= issue;
      stage2_q <= stage1_q;
      if (issue) begin
        word_fetch_q <= word_fetch_q + 9'd1;
      end
      if (arrive) begin
        ahead_wr_q <= ahead_wr_q + 2'd1;
      end
      if (take) begin
        ahead_rd_q   <= ahead_rd_q + 2'd1;
        word_taken_q <= word_taken_q + 9'd1;
      end
      ahead_count_q <= ahead_count_q + 3'(arrive) - 3'(take);

      if (head_pop) begin
        word_base_q  <= word_end;
        head_ready_q <= 1'b0;
      end else if (head_valid_q && head_written >= 9'(rec_words) && words_ahead) begin
        head_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int entry = 0; entry < AHEAD; entry++) begin
        ahead_q[entry] <= '0;
      end
    end else if (arrive) begin
      ahead_q[ahead_wr_q] <= sram_rd_data;
    end
  end

  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= '0;
    end else if (take) begin
      word_data <= ahead_q[ahead_rd_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointers back to the receive side
  // ---------------------------------------------------------------------------

  // A skip moves word_taken_q by a whole packet. The pointer shown to the
  // receive side follows it one step per cycle so that its Gray code never
  // changes more than one bit.
  always_ff @(posedge core_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_shown_q   <= '0;
      word_rd_gray_q <= '0;
      rec_rd_gray_q  <= '0;
    end else if (flushing) begin
      word_shown_q   <= '0;
      word_rd_gray_q <= '0;
      rec_rd_gray_q  <= '0;
    end else begin
      if (word_shown_q != word_taken_q) begin
        word_shown_q <= word_shown_q + 9'd1;
      end
      if (word_gray(word_shown_q) != word_rd_gray_q) begin
        word_rd_gray_q <= word_gray(word_shown_q);
      end
      if (record_gray(rec_fetch_q) != rec_rd_gray_q) begin
        rec_rd_gray_q <= record_gray(rec_fetch_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Floor snapshot and watchdog
  // ---------------------------------------------------------------------------

  logic        pending_valid_q;
  logic [1:0]  pending_age_q;
  logic [31:0] pending_floor_q;
  logic [5:0]  pending_pointer_q;
  logic        capture;
  logic [5:0]  pending_distance;
  logic        apply;

  assign capture          = snapshot_req_core && !snapshot_ack_q;
  assign pending_distance = rec_wr_q - pending_pointer_q;
  assign apply            = pending_valid_q && pending_age_q == 2'd2 && usable
                         && pending_distance < 6'd32
                         && (head_valid_q || rec_fetch_q == rec_wr_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else if (capture) begin
      snapshot_ack_q <= 1'b1;
    end else if (!snapshot_req_core) begin
      snapshot_ack_q <= 1'b0;
    end
  end

  // A snapshot waits two cycles before use, because a receive reset can clear
  // it while it is captured, and ready_core needs that long to show the reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid_q   <= 1'b0;
      pending_age_q     <= '0;
      pending_floor_q   <= '0;
      pending_pointer_q <= '0;
    end else if (flushing) begin
      pending_valid_q <= 1'b0;
    end else if (capture) begin
      pending_valid_q   <= 1'b1;
      pending_age_q     <= '0;
      pending_floor_q   <= snapshot_floor_q;
      pending_pointer_q <= snapshot_pointer_q;
    end else if (apply) begin
      pending_valid_q <= 1'b0;
    end else if (pending_age_q != 2'd2) begin
      pending_age_q <= pending_age_q + 2'd1;
    end
  end

  // The floor is also raised to the stamp of every record shown at the head,
  // so that it never falls below a record already handed to the parser while
  // the next snapshot is on its way. Stamps are compared modulo 2^32.
  logic stamp_over_floor;
  logic stamp_over_pending;

  assign stamp_over_floor   = (rec_stamp - rx_floor) < 32'h8000_0000;
  assign stamp_over_pending = (rec_stamp - pending_floor_q) < 32'h8000_0000;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_floor <= '0;
    end else if (head_valid_q && (apply ? stamp_over_pending : stamp_over_floor)) begin
      rx_floor <= rec_stamp;
    end else if (apply) begin
      rx_floor <= pending_floor_q;
    end
  end

  // The lane comes back online when the first snapshot after the flush is
  // applied, not merely captured.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      watchdog_q   <= '0;
      lane_offline <= 1'b1;
    end else if (flushing) begin
      watchdog_q <= '0;
      if (flush_state_q == FLUSH_REQ) begin
        lane_offline <= 1'b1;
      end
    end else begin
      if (!ready_core || watchdog_fire) begin
        lane_offline <= 1'b1;
      end else if (apply) begin
        lane_offline <= 1'b0;
      end

      if (capture) begin
        watchdog_q <= '0;
      end else if (!watchdog_fire) begin
        watchdog_q <= watchdog_q + 8'd1;
      end
    end
  end

  assign rx_floor_valid = !lane_offline;

  // ---------------------------------------------------------------------------
  // Core side activity
  // ---------------------------------------------------------------------------

  assign core_active = flushing || !ready_core || watchdog_fire || restart_req
                    || head_valid_q || rec_wr_q != rec_fetch_q
                    || issue || stage1_q || stage2_q || sram_rd_en_q
                    || word_shown_q != word_taken_q
                    || word_gray(word_shown_q) != word_rd_gray_q
                    || record_gray(rec_fetch_q) != rec_rd_gray_q;

endmodule
