// -----------------------------------------------------------------------------
// ior_lane.sv  Lane partition top
// -----------------------------------------------------------------------------

module ior_lane #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  output logic        credit,
  output logic        ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] time_gray,
  input  logic [23:0] time_high,

  output logic        head_valid,
  output logic [55:0] head_time,
  output logic [63:0] head_desc,
  output logic [55:0] head_floor,
  output logic        head_floor_valid,
  output logic        head_floor_idle,
  input  logic        head_pop,

  input  logic        pay_rd_en,
  input  logic [8:0]  pay_rd_addr,
  output logic        pay_rd_valid,
  output logic [63:0] pay_rd_data,
  input  logic        pay_free,
  input  logic [5:0]  pay_free_beats,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // ===========================================================================
  // Receive clock and reset
  // ===========================================================================
  logic rx_clock;
  logic rx_reset_n;

  ior_clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clock)
  );

  ior_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_reset_n)
  );

  // ===========================================================================
  // Receive root gate
  // ===========================================================================
  // Only the input register, the time synchronizer, the floor handshake and
  // the synchronizers on the free clock run at idle. Every later receive
  // stage opens with the first word that differs from the repeated skip pair,
  // and closes 8 cycles after the last stage has settled.
  logic       rx_stage_clock;
  logic       rx_front_active;
  logic       rx_buffer_active;
  logic       rx_busy;
  logic       rx_awake;
  logic       rx_awake_q;
  logic [3:0] rx_quiet_q;
  logic       rx_reg_wr;
  logic       rx_reg_rd;

  assign rx_busy  = rx_front_active | rx_buffer_active | rx_reg_wr | rx_reg_rd;
  assign rx_awake = rx_busy | (rx_quiet_q != 4'd8);

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      rx_quiet_q <= '0;
      rx_awake_q <= 1'b1;
    end else begin
      rx_awake_q <= rx_awake;
      if (rx_busy) begin
        rx_quiet_q <= '0;
      end else if (rx_quiet_q != 4'd8) begin
        rx_quiet_q <= rx_quiet_q + 4'd1;
      end
    end
  end

  ior_clock_gate u_rx_root_gate (
    .clk       (rx_clock),
    .enable    (rx_awake | ~rx_reset_n),
    .scan_mode (scan_mode),
    .gclk      (rx_stage_clock)
  );

  // ===========================================================================
  // Receive front end
  // ===========================================================================
  logic        rx_flush;
  logic        rx_word_full;
  logic        rx_record_full;
  logic        rx_word_wr;
  logic [31:0] rx_word_data;
  logic        rx_record_valid;
  logic [31:0] rx_record_stamp;
  logic [6:0]  rx_record_words;
  logic [2:0]  rx_record_status;
  logic [31:0] rx_floor_now;
  logic        rx_aligned;
  logic        rx_restart_wait;
  logic        code_error_clear;
  logic [15:0] code_error_count;
  logic        restart_toggle;

  lane_rx u_rx (
    .rx_clk           (rx_clock),
    .stage_clk        (rx_stage_clock),
    .rx_rst_n         (rx_reset_n),
    .rx_data          (rx_data),
    .time_gray        (time_gray),
    .scan_mode        (scan_mode),
    .flush            (rx_flush),
    .restart_toggle   (restart_toggle),
    .word_full        (rx_word_full),
    .record_full      (rx_record_full),
    .word_wr          (rx_word_wr),
    .word_data        (rx_word_data),
    .record_valid     (rx_record_valid),
    .record_stamp     (rx_record_stamp),
    .record_words     (rx_record_words),
    .record_status    (rx_record_status),
    .rx_floor         (rx_floor_now),
    .aligned          (rx_aligned),
    .restart_wait     (rx_restart_wait),
    .code_error_clear (code_error_clear),
    .code_error_count (code_error_count),
    .active           (rx_front_active)
  );

  // ===========================================================================
  // Elastic buffer
  // ===========================================================================
  logic        rec_valid;
  logic [31:0] rec_stamp;
  logic [6:0]  rec_words;
  logic [2:0]  rec_status;
  logic        rec_pending;
  logic        rec_pop;
  logic        word_rd;
  logic        word_skip;
  logic [31:0] word_data;
  logic [31:0] rx_floor;
  logic        rx_floor_valid;
  logic        restart_req;
  logic        flush_busy;
  logic        lane_offline;
  logic        elastic_active;
  logic        core_stage_clock;

  lane_elastic u_elastic (
    .rx_clk           (rx_clock),
    .rx_stage_clk     (rx_stage_clock),
    .rx_rst_n         (rx_reset_n),
    .rx_word_wr       (rx_word_wr),
    .rx_word_data     (rx_word_data),
    .rx_word_full     (rx_word_full),
    .rx_record_valid  (rx_record_valid),
    .rx_record_stamp  (rx_record_stamp),
    .rx_record_words  (rx_record_words),
    .rx_record_status (rx_record_status),
    .rx_record_full   (rx_record_full),
    .rx_floor_now     (rx_floor_now),
    .rx_flush         (rx_flush),
    .rx_awake         (rx_awake_q),
    .rx_active        (rx_buffer_active),
    .core_clk         (core_clk),
    .core_stage_clk   (core_stage_clock),
    .core_rst_n       (core_rst_n),
    .rec_valid        (rec_valid),
    .rec_stamp        (rec_stamp),
    .rec_words        (rec_words),
    .rec_status       (rec_status),
    .rec_pending      (rec_pending),
    .rec_pop          (rec_pop),
    .word_rd          (word_rd),
    .word_skip        (word_skip),
    .word_data        (word_data),
    .rx_floor         (rx_floor),
    .rx_floor_valid   (rx_floor_valid),
    .restart_req      (restart_req),
    .flush_busy       (flush_busy),
    .lane_offline     (lane_offline),
    .core_active      (elastic_active)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================
  logic        packet_clock;
  logic        file_clock;
  logic        bank_clock;
  logic        packet_clock_enable;
  logic        file_clock_enable;
  logic        bank_clock_enable;

  logic        push;
  logic [55:0] push_time;
  logic [63:0] push_desc;
  logic [5:0]  entries;
  logic        occupied;
  logic        head_load;
  logic [55:0] head_load_time;

  logic        pack_valid;
  logic [63:0] pack_data;
  logic        pack_commit;
  logic        pack_rollback;
  logic        pack_taken;
  logic [8:0]  start_beat;
  logic [9:0]  used_beats;
  logic        space_ok;

  logic        consumed;
  logic [2:0]  consumed_status;
  logic [31:0] consumed_stamp;
  logic        consumed_drop;
  logic [31:0] time_low;
  logic [4:0]  reserved;
  logic        restart_wait;

  logic        online;
  logic [31:0] delivered_count;
  logic [15:0] crc_error_count;
  logic [15:0] framing_drop_count;
  logic        clear_delivered;
  logic        clear_crc_errors;
  logic        clear_framing_drops;

  // ---------------------------------------------------------------------------
  // Core root gate
  // ---------------------------------------------------------------------------
  // The elastic buffer's synchronizers, flush sequence, floor handshake and
  // watchdog, the time count, the register bridge and this control run on
  // the free clock. The gate closes after 15 quiet cycles, and from then on
  // head_floor_idle tells the merge to bound the lane from its own count.
  logic       credit_active;
  logic       core_reg_wr;
  logic       core_reg_rd;
  logic       rx_awake_core;
  logic       core_busy;
  logic       core_awake;
  logic [3:0] core_quiet_q;

  ior_sync #(.WIDTH(1)) u_rx_awake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_awake_q),
    .q     (rx_awake_core)
  );

  assign core_busy  = packet_clock_enable | file_clock_enable | bank_clock_enable | occupied
                    | (used_beats != 10'd0) | credit_active | elastic_active | rx_awake_core
                    | core_reg_wr | core_reg_rd | (online ^ head_floor_valid);
  assign core_awake = core_busy | (core_quiet_q != 4'd15);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_quiet_q    <= '0;
      head_floor_idle <= 1'b0;
    end else begin
      head_floor_idle <= ~core_awake & online;
      if (core_busy) begin
        core_quiet_q <= '0;
      end else if (core_quiet_q != 4'd15) begin
        core_quiet_q <= core_quiet_q + 4'd1;
      end
    end
  end

  ior_clock_gate u_core_root_gate (
    .clk       (core_clk),
    .enable    (core_awake | ~core_rst_n),
    .scan_mode (scan_mode),
    .gclk      (core_stage_clock)
  );

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------
  // Every unit gate stays open while its domain's reset is held. A reset that
  // is low from power-up has no edge, and the registers behind a closed gate
  // would then never see it in a two-state simulation.
  ior_clock_gate u_parse_clock_gate (
    .clk       (core_stage_clock),
    .enable    (packet_clock_enable | ~core_rst_n),
    .scan_mode (scan_mode),
    .gclk      (packet_clock)
  );

  ior_clock_gate u_queue_clock_gate (
    .clk       (core_stage_clock),
    .enable    (file_clock_enable | ~core_rst_n),
    .scan_mode (scan_mode),
    .gclk      (file_clock)
  );

  ior_clock_gate u_payload_clock_gate (
    .clk       (core_stage_clock),
    .enable    (bank_clock_enable | ~core_rst_n),
    .scan_mode (scan_mode),
    .gclk      (bank_clock)
  );

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  lane_parse #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_parse (
    .free_clk            (core_clk),
    .clk                 (core_stage_clock),
    .packet_clk          (packet_clock),
    .rst_n               (core_rst_n),
    .time_gray           (time_gray),
    .time_high           (time_high),
    .rec_valid           (rec_valid),
    .rec_stamp           (rec_stamp),
    .rec_words           (rec_words),
    .rec_status          (rec_status),
    .rec_pending         (rec_pending),
    .rec_pop             (rec_pop),
    .word_rd             (word_rd),
    .word_skip           (word_skip),
    .word_data           (word_data),
    .rx_floor            (rx_floor),
    .rx_floor_valid      (rx_floor_valid),
    .lane_offline        (lane_offline),
    .push                (push),
    .push_time           (push_time),
    .push_desc           (push_desc),
    .entries             (entries),
    .occupied            (occupied),
    .head_valid          (head_valid),
    .head_time           (head_time),
    .head_load           (head_load),
    .head_load_time      (head_load_time),
    .pack_valid          (pack_valid),
    .pack_data           (pack_data),
    .pack_commit         (pack_commit),
    .pack_rollback       (pack_rollback),
    .pack_taken          (pack_taken),
    .start_beat          (start_beat),
    .space_ok            (space_ok),
    .consumed            (consumed),
    .consumed_status     (consumed_status),
    .consumed_stamp      (consumed_stamp),
    .consumed_drop       (consumed_drop),
    .time_low            (time_low),
    .restart_wait        (restart_wait),
    .head_floor          (head_floor),
    .head_floor_valid    (head_floor_valid),
    .online              (online),
    .delivered_count     (delivered_count),
    .crc_error_count     (crc_error_count),
    .framing_drop_count  (framing_drop_count),
    .clear_delivered     (clear_delivered),
    .clear_crc_errors    (clear_crc_errors),
    .clear_framing_drops (clear_framing_drops),
    .packet_clock_enable (packet_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  lane_desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clk               (core_stage_clock),
    .file_clk          (file_clock),
    .rst_n             (core_rst_n),
    .push              (push),
    .push_time         (push_time),
    .push_desc         (push_desc),
    .head_pop          (head_pop),
    .head_valid        (head_valid),
    .head_time         (head_time),
    .head_desc         (head_desc),
    .head_load         (head_load),
    .head_load_time    (head_load_time),
    .occupied          (occupied),
    .entries           (entries),
    .file_clock_enable (file_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Payload bank
  // ---------------------------------------------------------------------------
  lane_payload u_payload (
    .clk               (core_stage_clock),
    .bank_clk          (bank_clock),
    .rst_n             (core_rst_n),
    .pay_rd_en         (pay_rd_en),
    .pay_rd_addr       (pay_rd_addr),
    .pay_rd_valid      (pay_rd_valid),
    .pay_rd_data       (pay_rd_data),
    .pay_free          (pay_free),
    .pay_free_beats    (pay_free_beats),
    .pack_valid        (pack_valid),
    .pack_data         (pack_data),
    .pack_commit       (pack_commit),
    .pack_rollback     (pack_rollback),
    .pack_taken        (pack_taken),
    .start_beat        (start_beat),
    .used_beats        (used_beats),
    .space_ok          (space_ok),
    .bank_clock_enable (bank_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  lane_credit #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_credit (
    .clk             (core_stage_clock),
    .rst_n           (core_rst_n),
    .used_entries    (entries),
    .used_beats      (used_beats),
    .consumed        (consumed),
    .consumed_status (consumed_status),
    .consumed_stamp  (consumed_stamp),
    .consumed_drop   (consumed_drop),
    .pushed          (push),
    .flush           (flush_busy),
    .restart_req     (restart_req),
    .time_low        (time_low),
    .credit          (credit),
    .ack             (ack),
    .reserved        (reserved),
    .restart_wait    (restart_wait),
    .restart_toggle  (restart_toggle),
    .active          (credit_active)
  );

  // ===========================================================================
  // Ring station and register bridges
  // ===========================================================================
  logic [1:0]       acc_req;
  logic [1:0]       acc_write;
  logic [1:0][6:0]  acc_addr;
  logic [1:0][31:0] acc_wdata;
  logic [1:0]       acc_ack;

  logic        core_req;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [6:0]  core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic [31:0] core_reg_rdata;

  logic        rx_req;
  logic        rx_ack;
  logic [31:0] rx_rdata;
  logic [6:0]  rx_reg_addr;
  logic [31:0] rx_reg_wdata;
  logic [31:0] rx_reg_rdata;

  ring_station #(
    .DOMAINS (2)
  ) u_ring_station (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  ({rx_rdata, core_rdata})
  );

  // ---------------------------------------------------------------------------
  // Domain select
  // ---------------------------------------------------------------------------
  // The station keeps a handshake and a command for each domain (0 core,
  // 1 receive), so a receive clock that stops under an access leaves the
  // core registers reachable. Each bridge gets its own registered request,
  // and each answer is synchronized on its own, so that every first
  // synchronizer stage sees exactly one flop of another domain.
  logic       core_ack_ring;
  logic       rx_ack_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_req <= 1'b0;
      rx_req   <= 1'b0;
    end else begin
      core_req <= acc_req[0];
      rx_req   <= acc_req[1];
    end
  end

  ior_sync #(.WIDTH(2)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_ack, rx_ack}),
    .q     ({core_ack_ring, rx_ack_ring})
  );

  assign acc_ack = {rx_ack_ring, core_ack_ring};

  ior_reg_bridge u_core_bridge (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (core_req),
    .write     (acc_write[0]),
    .addr      (acc_addr[0]),
    .wdata     (acc_wdata[0]),
    .reg_wr    (core_reg_wr),
    .reg_rd    (core_reg_rd),
    .reg_addr  (core_reg_addr),
    .reg_wdata (core_reg_wdata),
    .reg_rdata (core_reg_rdata),
    .ack       (core_ack),
    .rdata     (core_rdata)
  );

  ior_reg_bridge u_rx_bridge (
    .clk       (rx_clock),
    .rst_n     (rx_reset_n),
    .req       (rx_req),
    .write     (acc_write[1]),
    .addr      (acc_addr[1]),
    .wdata     (acc_wdata[1]),
    .reg_wr    (rx_reg_wr),
    .reg_rd    (rx_reg_rd),
    .reg_addr  (rx_reg_addr),
    .reg_wdata (rx_reg_wdata),
    .reg_rdata (rx_reg_rdata),
    .ack       (rx_ack),
    .rdata     (rx_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------
  always_comb begin
    case (core_reg_addr)
      7'd0:    core_reg_rdata = {16'd0, 3'd0, reserved, 5'd0, restart_wait, online, 1'b0};
      7'd1:    core_reg_rdata = delivered_count;
      7'd2:    core_reg_rdata = {16'd0, crc_error_count};
      7'd3:    core_reg_rdata = {16'd0, framing_drop_count};
      default: core_reg_rdata = 32'd0;
    endcase
  end

  assign clear_delivered     = core_reg_wr & (core_reg_addr == 7'd1);
  assign clear_crc_errors    = core_reg_wr & (core_reg_addr == 7'd2);
  assign clear_framing_drops = core_reg_wr & (core_reg_addr == 7'd3);

  // ---------------------------------------------------------------------------
  // Receive registers
  // ---------------------------------------------------------------------------
  always_comb begin
    case (rx_reg_addr)
      7'd8:    rx_reg_rdata = {30'd0, rx_restart_wait, rx_aligned};
      7'd9:    rx_reg_rdata = {16'd0, code_error_count};
      default: rx_reg_rdata = 32'd0;
    endcase
  end

  assign code_error_clear = rx_reg_wr & (rx_reg_addr == 7'd9);

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are stitched after synthesis.
  assign scan_out = 3'd0;

endmodule
