// -----------------------------------------------------------------------------
// top_side.sv  Side port output, skid and ready registers
// -----------------------------------------------------------------------------

module top_side (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        ready,
  output logic        ready_q,
  input  logic        other_ready_q,

  input  logic        feed_valid,
  input  logic [63:0] feed_data,
  input  logic [39:0] feed_addr,
  input  logic [1:0]  feed_kind,
  input  logic        feed_pending,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [39:0] out_addr,
  output logic [1:0]  out_kind,
  output logic        clock_enable
);

  logic        gated_clk;
  logic        pending_q;

  logic [63:0] skid_data [2];
  logic [39:0] skid_addr [2];
  logic [1:0]  skid_kind [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  held;

  logic        enable;
  logic        available;
  logic        take;
  logic [63:0] head_data;
  logic [39:0] head_addr;
  logic [1:0]  head_kind;

  // ---------------------------------------------------------------------------
  // Ready and wake-up registers, never gated
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      ready_q   <= ready;
      pending_q <= feed_pending;
    end
  end

  // The centre raises feed_pending a cycle before any beat it launches, so
  // the gate is open whenever a beat, a held beat or a valid must change.
  assign clock_enable = pending_q | out_valid | (held != 2'd0);

  ior_clock_gate u_output_clock_gate (
    .clk       (stage_clk),
    .enable    (clock_enable | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Common stall enable
  // ---------------------------------------------------------------------------

  // other_ready_q crosses the die from the opposite edge without a register,
  // which takes about 3 ns of the cycle on repeated Metal5.
  assign enable    = ready_q & other_ready_q;
  assign available = (held != 2'd0) | feed_valid;
  assign take      = enable & available;

  // Oldest held beat first
  assign head_data = (held != 2'd0) ? skid_data[read_slot] : feed_data;
  assign head_addr = (held != 2'd0) ? skid_addr[read_slot] : feed_addr;
  assign head_kind = (held != 2'd0) ? skid_kind[read_slot] : feed_kind;

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  // Every arriving beat is written, also one that goes straight out, so the
  // slot write enables do not depend on the stall enable.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data[0] <= '0;
      skid_data[1] <= '0;
      skid_addr[0] <= '0;
      skid_addr[1] <= '0;
      skid_kind[0] <= '0;
      skid_kind[1] <= '0;
    end else if (feed_valid) begin
      skid_data[write_slot] <= feed_data;
      skid_addr[write_slot] <= feed_addr;
      skid_kind[write_slot] <= feed_kind;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      held       <= 2'd0;
    end else begin
      if (feed_valid) begin
        write_slot <= ~write_slot;
      end
      if (take) begin
        read_slot <= ~read_slot;
      end
      held <= held + {1'b0, feed_valid} - {1'b0, take};
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // Valid follows the enable in every cycle, while the beat fields hold
  // between beats.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_addr  <= '0;
      out_kind  <= '0;
    end else begin
      out_valid <= take;
      if (take) begin
        out_data <= head_data;
        out_addr <= head_addr;
        out_kind <= head_kind;
      end
    end
  end

endmodule
