// -----------------------------------------------------------------------------
// ring_station.sv    Register access station on the byte-serial ring
// -----------------------------------------------------------------------------

module ring_station #(
  parameter int DOMAINS = 1
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [7:0]               in_data,
  input  logic                     in_frame,
  output logic [7:0]               out_data,
  output logic                     out_frame,
  output logic [DOMAINS-1:0]       acc_req,
  output logic [DOMAINS-1:0]       acc_write,
  output logic [DOMAINS-1:0][6:0]  acc_addr,
  output logic [DOMAINS-1:0][31:0] acc_wdata,
  input  logic [DOMAINS-1:0]       acc_ack,
  input  logic [DOMAINS-1:0][31:0] acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SEND
  } state_t;

  localparam logic [7:0] HOP_DONE    = 8'hFF;
  localparam logic [7:0] HOP_TIMEOUT = 8'hFE;
  localparam logic [6:0] WAIT_LIMIT  = 7'd64;

  state_t             state;
  logic [DOMAINS-1:0] ack_sync;
  logic [DOMAINS-1:0] select;
  logic [DOMAINS-1:0] raise;
  logic               domain;
  logic               domain_req;
  logic               domain_ack;
  logic               domain_free;
  logic               posted;
  logic               answer;
  logic               frame_write;
  logic [6:0]         frame_addr;
  logic [31:0]        frame_data;
  logic [2:0]         position;
  logic               frame_pass;
  logic               frame_mine;
  logic [2:0]         send_index;
  logic [6:0]         wait_cycles;
  logic               timed_out;
  logic               first_byte;
  logic               hop_zero;
  logic               forward;
  logic [7:0]         forward_data;
  logic [31:0]        reply_data;
  logic [7:0]         send_data;

  ior_sync #(
    .WIDTH (DOMAINS)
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

  // Frame bytes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_write <= 1'b0;
      frame_addr  <= '0;
      frame_data  <= '0;
      domain      <= 1'b0;
    end else if (frame_mine && in_frame) begin
      case (position)
        3'd1: begin
          frame_write <= in_data[7];
          frame_addr  <= in_data[6:0];
          domain      <= (DOMAINS > 1) & in_data[3];
        end
        3'd2: frame_data[7:0]   <= in_data;
        3'd3: frame_data[15:8]  <= in_data;
        3'd4: frame_data[23:16] <= in_data;
        3'd5: frame_data[31:24] <= in_data;
        default: ;
      endcase
    end
  end

  // Addressed domain
  assign select      = DOMAINS'(1) << domain;
  assign domain_req  = |(acc_req & select);
  assign domain_ack  = |(ack_sync & select);
  assign domain_free = ~domain_req & ~domain_ack;
  assign answer      = (state == ACCESS) & posted & domain_req & domain_ack;

  // The command is loaded at the edge that raises req. A bridge takes it
  // two of its own edges after it has seen req, long after it has settled.
  assign raise = (state == ACCESS && !posted && domain_free && wait_cycles != WAIT_LIMIT) ?
                 select : '0;

  // Command and data of each domain
  // A domain's command changes only while its handshake is closed, so a
  // request still up after a time-out keeps its own command, and the other
  // domain can be served meanwhile. acc_wdata also carries the read data of
  // the reply. It is overwritten at the edge that lowers acc_req, long after
  // the target sampled it. The command has no reset: a ring reset withdraws
  // the request, but a bridge that has already seen it takes the command
  // two of its own edges later, so the command must not change under it.
  // It is qualified by the request everywhere it is read.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_command
    always_ff @(posedge ring_clk) begin
      if (raise[d]) begin
        acc_write[d] <= frame_write;
        acc_addr[d]  <= frame_addr;
        acc_wdata[d] <= frame_data;
      end else if (answer && select[d] && !acc_write[d]) begin
        acc_wdata[d] <= acc_rdata[d];
      end
    end
  end

  // Four-phase handshake of each domain
  // A request stays up until its domain answers, also past the time-out, so
  // every answer ends the request that caused it. An answer that arrives
  // after the time-out finds posted low and is dropped, and the domain takes
  // a new request only once its ack has fallen. req rises only while the
  // synchronized ack is low, so an ack left high by an access cut short by a
  // ring reset is not taken for a new answer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acc_req <= '0;
    end else begin
      acc_req <= (acc_req & ~ack_sync) | raise;
    end
  end

  // Frame sequence
  // The wait is counted from the first ACCESS cycle, so a domain that does
  // not answer is given WAIT_LIMIT ring cycles. The station is idle again
  // after its reply whether or not the domain has answered.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state       <= IDLE;
      posted      <= 1'b0;
      send_index  <= '0;
      wait_cycles <= '0;
      timed_out   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_cycles <= '0;
          posted      <= 1'b0;
          if (frame_mine && in_frame && position == 3'd5) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          wait_cycles <= wait_cycles + 7'd1;
          posted      <= posted | (|raise);
          if (answer) begin
            send_index <= '0;
            timed_out  <= 1'b0;
            state      <= SEND;
          end else if (wait_cycles == WAIT_LIMIT) begin
            send_index <= '0;
            timed_out  <= 1'b1;
            state      <= SEND;
          end
        end
        // SEND
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd5) begin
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
  // A timed-out reply sends zero data, while the domain keeps the command
  // for a late answer.
  always_comb begin
    reply_data = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (select[d] && !timed_out) begin
        reply_data = acc_wdata[d];
      end
    end
    case (send_index)
      3'd0:    send_data = timed_out ? HOP_TIMEOUT : HOP_DONE;
      3'd1:    send_data = {frame_write, frame_addr};
      3'd2:    send_data = reply_data[7:0];
      3'd3:    send_data = reply_data[15:8];
      3'd4:    send_data = reply_data[23:16];
      default: send_data = reply_data[31:24];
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
