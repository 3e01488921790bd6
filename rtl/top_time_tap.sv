// -----------------------------------------------------------------------------
// top_time_tap.sv    Time count register stage beside a partition
// -----------------------------------------------------------------------------

module top_time_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] gray_in,
  input  logic [23:0] high_in,
  output logic [31:0] gray_out,
  output logic [23:0] high_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_out <= '0;
      high_out <= '0;
    end else begin
      gray_out <= gray_in;
      high_out <= high_in;
    end
  end

endmodule
