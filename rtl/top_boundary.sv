// -----------------------------------------------------------------------------
// top_boundary.sv  Epoch marker compare, release and top registers
// -----------------------------------------------------------------------------

module top_boundary (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] a_marker,
  input  logic        a_marker_valid,
  output logic        a_marker_ready,
  input  logic [31:0] b_marker,
  input  logic        b_marker_valid,
  output logic        b_marker_ready,

  input  logic        busy,
  output logic        swap,
  output logic [31:0] marker,

  input  logic        beat_delivered,

  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [6:0]  reg_addr,
  // Only bit 0 is written, the mismatch clear
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata
);

  localparam logic [6:0] REG_STATUS = 7'd0;
  localparam logic [6:0] REG_EPOCHS = 7'd1;
  localparam logic [6:0] REG_BEATS  = 7'd2;
  localparam logic [6:0] REG_MARKER = 7'd3;

  logic [31:0] a_marker_q;
  logic        a_valid_q;
  logic [31:0] b_marker_q;
  logic        b_valid_q;

  logic [1:0]  stale;
  logic        both_valid;
  logic        equal;
  logic        accept;
  logic        mismatch_seen;

  logic        mismatch;
  logic [31:0] epochs;
  logic        delivered_q;
  logic [31:0] beats;

  // ---------------------------------------------------------------------------
  // Marker capture at each edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_marker_q <= '0;
      a_valid_q  <= 1'b0;
      b_marker_q <= '0;
      b_valid_q  <= 1'b0;
    end else begin
      a_valid_q <= a_marker_valid;
      b_valid_q <= b_marker_valid;
      if (a_marker_valid) begin
        a_marker_q <= a_marker;
      end
      if (b_marker_valid) begin
        b_marker_q <= b_marker;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and release at the centre
  // ---------------------------------------------------------------------------

  // marker_ready is seen by the sides two cycles after the release edge, so
  // the captured markers stay stale for the release cycle and two more.
  // busy only rises at the swap edge and cannot cover the first of them.
  assign both_valid    = a_valid_q & b_valid_q;
  assign equal         = a_marker_q == b_marker_q;
  assign accept        = both_valid & equal & ~busy & ~swap & (stale == 2'b00);
  assign mismatch_seen = both_valid & ~equal & ~swap & (stale == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap   <= 1'b0;
      stale  <= 2'b00;
      marker <= '0;
    end else begin
      swap  <= accept;
      stale <= {stale[0], swap};
      if (accept) begin
        marker <= a_marker_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Marker ready at each edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_marker_ready <= 1'b0;
      b_marker_ready <= 1'b0;
    end else begin
      a_marker_ready <= swap;
      b_marker_ready <= swap;
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  // A mismatch seen in the cycle of a clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (mismatch_seen) begin
      mismatch <= 1'b1;
    end else if (reg_wr && reg_addr == REG_STATUS && reg_wdata[0]) begin
      mismatch <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epochs <= '0;
    end else if (reg_wr && reg_addr == REG_EPOCHS) begin
      epochs <= '0;
    end else if (swap) begin
      epochs <= epochs + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_q <= 1'b0;
      beats       <= '0;
    end else begin
      delivered_q <= beat_delivered;
      if (reg_wr && reg_addr == REG_BEATS) begin
        beats <= '0;
      end else if (delivered_q) begin
        beats <= beats + 32'd1;
      end
    end
  end

  // Read mux, sampled by the bridge in its reg_rd cycle
  always_comb begin
    reg_rdata = '0;
    if (reg_rd) begin
      case (reg_addr)
        REG_STATUS: reg_rdata = {30'd0, busy, mismatch};
        REG_EPOCHS: reg_rdata = epochs;
        REG_BEATS:  reg_rdata = beats;
        REG_MARKER: reg_rdata = marker;
        default:    reg_rdata = '0;
      endcase
    end
  end

endmodule
