// -----------------------------------------------------------------------------
// lane_credit.sv  Credit and acknowledge pulses toward the adapter
// -----------------------------------------------------------------------------

module lane_credit #(
  parameter int DESC_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [5:0] used_entries,
  input  logic [9:0] used_beats,
  input  logic       consumed,
  input  logic [2:0] consumed_status,
  input  logic       pushed,
  input  logic       restart_req,

  output logic       credit,
  output logic       ack,
  output logic [4:0] reserved,
  output logic       restart_wait
);

  // --------------------------------------------------------------------------
  // Record status codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] STATUS_ABORT       = 3'd4;
  localparam logic [2:0] STATUS_RESTART     = 3'd5;
  localparam logic [2:0] STATUS_RESTART_ACK = 3'd6;

  localparam logic [10:0] BEAT_LIMIT = 11'd480;

  logic        request_pending;
  logic [11:0] repeat_timer;
  logic [1:0]  ack_pending;

  logic        restart_trigger;
  logic        restart_done;
  logic        ends_credit;
  logic        send_ack;
  logic        send_restart;
  logic        entries_free;
  logic        beats_free;
  logic        grant;
  logic [10:0] beats_needed;

  // --------------------------------------------------------------------------
  // Record events
  // --------------------------------------------------------------------------
  assign restart_trigger = restart_req | (consumed & (consumed_status == STATUS_ABORT || consumed_status == STATUS_RESTART));

  // A restart acknowledge only counts while one is awaited, so a stray K28.3
  // never clears credits that the adapter still holds.
  assign restart_done = consumed & (consumed_status == STATUS_RESTART_ACK) & restart_wait & ~restart_trigger;

  assign ends_credit = consumed & (consumed_status != STATUS_RESTART) & (consumed_status != STATUS_RESTART_ACK);

  // --------------------------------------------------------------------------
  // Pulse selection
  // --------------------------------------------------------------------------
  // Pending acknowledges go out before a restart request. The adapter voids
  // every packet not acknowledged when it sees the request, so an acknowledge
  // sent after it would announce a packet the adapter already counts as lost.
  assign send_ack     = (ack_pending != 2'd0);
  assign send_restart = request_pending & ~send_ack & ~pushed;

  // --------------------------------------------------------------------------
  // Grant rule
  // --------------------------------------------------------------------------
  assign beats_needed = {1'b0, used_beats} + {1'b0, reserved, 5'd0};
  assign entries_free = ({1'b0, used_entries} + {2'b0, reserved}) < 7'(DESC_DEPTH);
  assign beats_free   = beats_needed <= BEAT_LIMIT;

  assign grant = ~restart_wait & ~request_pending & ~credit & ~send_ack & entries_free & beats_free;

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
      if (restart_trigger) begin
        restart_wait <= 1'b1;
      end else if (restart_done) begin
        restart_wait <= 1'b0;
      end

      if (restart_trigger || (restart_wait && repeat_timer == 12'hfff)) begin
        request_pending <= 1'b1;
      end else if (send_restart || restart_done) begin
        request_pending <= 1'b0;
      end

      if (!restart_wait || send_restart) begin
        repeat_timer <= 12'd0;
      end else begin
        repeat_timer <= repeat_timer + 12'd1;
      end
    end
  end

endmodule
