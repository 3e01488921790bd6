// -----------------------------------------------------------------------------
// ring_station.sv    Register access station on the byte-serial ring
// -----------------------------------------------------------------------------

module ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        acc_req,
  output logic        acc_write,
  output logic [6:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SEND,
    RELEASE
  } state_t;

  localparam logic [7:0] HOP_DONE    = 8'hFF;
  localparam logic [7:0] HOP_TIMEOUT = 8'hFE;
  localparam logic [6:0] WAIT_LIMIT  = 7'd64;

  state_t      state;
  logic        ack_sync;
  logic [2:0]  position;
  logic        frame_pass;
  logic        frame_mine;
  logic [2:0]  send_index;
  logic [6:0]  wait_cycles;
  logic        timed_out;
  logic        first_byte;
  logic        hop_zero;
  logic        forward;
  logic [7:0]  forward_data;
  logic [7:0]  send_data;

  ior_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acc_ack),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Frame alignment
  // ---------------------------------------------------------------------------

  // Byte position in the frame
  // A frame is accepted from the first cycle after reset. The tail of a frame
  // cut by a ring reset is then taken for a short frame, which performs no
  // access because the master leaves a gap after every frame.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (!in_frame) begin
      position <= '0;
    end else if (position == 3'd5) begin
      position <= '0;
    end else begin
      position <= position + 3'd1;
    end
  end

  assign first_byte = in_frame & (position == 3'd0);
  assign hop_zero   = (in_data == 8'd0);

  // Frame ownership
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_pass <= 1'b0;
      frame_mine <= 1'b0;
    end else if (!in_frame) begin
      frame_pass <= 1'b0;
      frame_mine <= 1'b0;
    end else if (first_byte) begin
      frame_pass <= (state == IDLE) & ~hop_zero;
      frame_mine <= (state == IDLE) & hop_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // Command and data bytes
  // acc_wdata also carries the read data of the reply. It is overwritten at
  // the edge that lowers acc_req, long after the target sampled it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acc_write <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else if (frame_mine && in_frame) begin
      case (position)
        3'd1: begin
          acc_write <= in_data[7];
          acc_addr  <= in_data[6:0];
        end
        3'd2: acc_wdata[7:0]   <= in_data;
        3'd3: acc_wdata[15:8]  <= in_data;
        3'd4: acc_wdata[23:16] <= in_data;
        3'd5: acc_wdata[31:24] <= in_data;
        default: ;
      endcase
    end else if (state == ACCESS && acc_req && ack_sync && !acc_write) begin
      acc_wdata <= acc_rdata;
    end
  end

  // Four-phase handshake and reply
  // req rises only while the synchronized ack is low, so an ack left high by
  // an access cut short by a ring reset is not taken for a new answer.
  // The wait is counted from the first ACCESS cycle and req rises one cycle
  // later, so a time-out leaves req high for exactly WAIT_LIMIT ring cycles.
  // A time-out also ends in RELEASE, so no frame is taken while a late ack is
  // high. An ack still inside the target's synchronizer at that point is not
  // seen, and the next frame may then be loaded under it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state       <= IDLE;
      acc_req     <= 1'b0;
      send_index  <= '0;
      wait_cycles <= '0;
      timed_out   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_cycles <= '0;
          if (frame_mine && in_frame && position == 3'd5) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          wait_cycles <= wait_cycles + 7'd1;
          if (!acc_req && !ack_sync && wait_cycles != WAIT_LIMIT) begin
            acc_req <= 1'b1;
          end else if (acc_req && ack_sync) begin
            acc_req    <= 1'b0;
            send_index <= '0;
            timed_out  <= 1'b0;
            state      <= SEND;
          end else if (wait_cycles == WAIT_LIMIT) begin
            acc_req    <= 1'b0;
            send_index <= '0;
            timed_out  <= 1'b1;
            state      <= SEND;
          end
        end
        SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd5) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  assign forward = first_byte ? ((state == IDLE) & ~hop_zero) : (frame_pass & in_frame);

  // Replies, including time-outs, pass with their hop count unchanged
  always_comb begin
    forward_data = in_data;
    if (first_byte && in_data != HOP_DONE && in_data != HOP_TIMEOUT) begin
      forward_data = in_data - 8'd1;
    end
  end

  // Reply bytes
  // A timed-out reply sends zero data but leaves acc_wdata alone, so a target
  // that wakes up late still writes the data the master sent.
  always_comb begin
    case (send_index)
      3'd0:    send_data = timed_out ? HOP_TIMEOUT : HOP_DONE;
      3'd1:    send_data = {acc_write, acc_addr};
      3'd2:    send_data = timed_out ? 8'd0 : acc_wdata[7:0];
      3'd3:    send_data = timed_out ? 8'd0 : acc_wdata[15:8];
      3'd4:    send_data = timed_out ? 8'd0 : acc_wdata[23:16];
      default: send_data = timed_out ? 8'd0 : acc_wdata[31:24];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_frame <= 1'b0;
      out_data  <= '0;
    end else if (state == SEND) begin
      out_frame <= 1'b1;
      out_data  <= send_data;
    end else if (forward) begin
      out_frame <= 1'b1;
      out_data  <= forward_data;
    end else begin
      out_frame <= 1'b0;
    end
  end

endmodule
