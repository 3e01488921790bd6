// -----------------------------------------------------------------------------
// top_time_count.sv  Free-running 56-bit time count
// -----------------------------------------------------------------------------

module top_time_count (
  input  logic        clk,
  input  logic        rst_n,
  output logic [55:0] count,
  output logic [31:0] gray,
  output logic [23:0] high
);

  // The high half and its copy load only on a carry, so that their clocks
  // stand still between carries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count[31:0] <= count[31:0] + 32'd1;
      if (&count[31:0]) begin
        count[55:32] <= count[55:32] + 24'd1;
      end
    end
  end

  // Gray and high half of one count value
  // gray feeds synchronizers in four clock domains, so it is taken straight
  // from this register and steps by exactly one bit per cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray <= '0;
      high <= '0;
    end else begin
      gray <= count[31:0] ^ {1'b0, count[31:1]};
      if (high != count[55:32]) begin
        high <= count[55:32];
      end
    end
  end

endmodule
