// -----------------------------------------------------------------------------
// lane_credit.sv  Credit and acknowledge pulses toward the adapter
// -----------------------------------------------------------------------------

module lane_credit #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  used_entries,
  input  logic [9:0]  used_beats,
  input  logic        consumed,
  input  logic [2:0]  consumed_status,
  input  logic [31:0] consumed_stamp,
  input  logic        consumed_drop,
  input  logic        pushed,
  input  logic        flush,
  input  logic        restart_req,
  input  logic [31:0] time_low,

  output logic        credit,
  output logic        ack,
  output logic [4:0]  reserved,
  output logic        restart_wait,
  output logic        restart_toggle,
  output logic        active
);

  // --------------------------------------------------------------------------
  // Record status codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] STATUS_FRAMING     = 3'd2;
  localparam logic [2:0] STATUS_ORPHAN      = 3'd3;
  localparam logic [2:0] STATUS_ABORT       = 3'd4;
  localparam logic [2:0] STATUS_RESTART     = 3'd5;
  localparam logic [2:0] STATUS_RESTART_ACK = 3'd6;

  localparam logic [10:0] BEAT_LIMIT = 11'd480;

  // An acknowledge answers the latest request only if it was stamped at least
  // this many core cycles after the request. The receive side ignores K28.3
  // for 72 receive cycles (83 core cycles) after it sees the request toggle,
  // while an older acknowledge is stamped within a few cycles of the request.
  localparam logic [31:0] ACK_MIN_AGE = 32'd32;

  logic        request_pending;
  logic [11:0] repeat_timer;
  logic [1:0]  ack_pending;
  logic [31:0] request_time;
  logic        request_sent;
  logic        ack_fresh;

  logic        uncertain;
  logic        restart_trigger;
  logic        restart_done;
  logic        ends_credit;
  logic        send_ack;
  logic        send_restart;
  logic        entries_free;
  logic        beats_free;
  logic        grant;
  logic [10:0] beats_needed;
  logic [31:0] ack_age;

  // --------------------------------------------------------------------------
  // Record events
  // --------------------------------------------------------------------------
  assign uncertain = (consumed_status == STATUS_FRAMING) | (consumed_status == STATUS_ORPHAN)
                   | (consumed_status == STATUS_ABORT) | (consumed_status == STATUS_RESTART);

  // A dropped packet (consumed_drop) gets no ack, so the adapter's acks
  // would no longer name their packets without a restart.
  assign restart_trigger = restart_req | (consumed & uncertain) | consumed_drop;

  // A restart acknowledge counts only while the latest request is out and
  // was seen by the receive side before the K28.3 arrived. A stale one would
  // end the wait while the adapter still voids credits for the newer request.
  // The age compare is registered. The parser holds a record's stamp for at
  // least one cycle before it consumes the record, and a request sent in that
  // cycle blocks the acknowledge through request_sent.
  assign ack_age = consumed_stamp - request_time;

  assign restart_done = consumed & (consumed_status == STATUS_RESTART_ACK) & restart_wait & ack_fresh
                      & ~request_sent & ~restart_trigger & ~request_pending & ~flush;

  assign ends_credit = consumed & (consumed_status != STATUS_RESTART) & (consumed_status != STATUS_RESTART_ACK);

  // --------------------------------------------------------------------------
  // Pulse selection
  // --------------------------------------------------------------------------
  // Pending acknowledges go out before a restart request. The adapter voids
  // every packet not acknowledged when it sees the request, so an acknowledge
  // sent after it would announce a packet the adapter already counts as lost.
  // The request itself waits for the end of a flush, which sends a new one.
  assign send_ack     = (ack_pending != 2'd0);
  assign send_restart = request_pending & ~send_ack & ~pushed & ~flush;

  // --------------------------------------------------------------------------
  // Grant rule
  // --------------------------------------------------------------------------
  // flush stops the grants in the cycle the receive reset or the watchdog is
  // seen, before restart_wait has risen.
  assign beats_needed = {1'b0, used_beats} + {1'b0, reserved, 5'd0};
  assign entries_free = ({1'b0, used_entries} + {2'b0, reserved}) < 7'(DESC_DEPTH);
  assign beats_free   = beats_needed <= BEAT_LIMIT;

  assign grant = ~restart_wait & ~flush & ~request_pending & ~credit & ~send_ack & entries_free & beats_free;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
      ack    <= 1'b0;
    end else begin
      credit <= grant | send_restart;
      ack    <= send_ack | send_restart;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending <= 2'd0;
    end else if (pushed && !send_ack) begin
      ack_pending <= ack_pending + 2'd1;
    end else if (!pushed && send_ack) begin
      ack_pending <= ack_pending - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Reserved credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else if (restart_done) begin
      reserved <= 5'd0;
    end else if (grant && !(ends_credit && reserved != 5'd0)) begin
      reserved <= reserved + 5'd1;
    end else if (!grant && ends_credit && reserved != 5'd0) begin
      reserved <= reserved - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Restart sequence
  // --------------------------------------------------------------------------
  // The lane leaves reset waiting for a restart acknowledge. Credits granted
  // before a core reset are still held by the adapter, and only a completed
  // restart makes the adapter drop them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_wait    <= 1'b1;
      request_pending <= 1'b0;
      repeat_timer    <= 12'd0;
    end else begin
      if (restart_trigger || flush) begin
        restart_wait <= 1'b1;
      end else if (restart_done) begin
        restart_wait <= 1'b0;
      end

      if (restart_trigger || (restart_wait && repeat_timer == 12'hfff)) begin
        request_pending <= 1'b1;
      end else if (send_restart || restart_done) begin
        request_pending <= 1'b0;
      end

      if (restart_wait && !send_restart) begin
        repeat_timer <= repeat_timer + 12'd1;
      end else if (repeat_timer != 12'd0) begin
        repeat_timer <= 12'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle and time
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_toggle <= 1'b0;
      request_time   <= '0;
    end else if (send_restart) begin
      restart_toggle <= ~restart_toggle;
      request_time   <= time_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
      ack_fresh    <= 1'b0;
    end else begin
      request_sent <= send_restart;
      ack_fresh    <= ~ack_age[31] & (ack_age >= ACK_MIN_AGE);
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  // With every credit out and nothing to send or repeat, no register moves.
  assign active = grant | send_restart | credit | ack | (ack_pending != 2'd0) | request_pending
                | request_sent | restart_wait | restart_trigger | flush;

endmodule
