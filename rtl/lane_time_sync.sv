// -----------------------------------------------------------------------------
// lane_time_sync.sv  Time count into the receive clock domain
// -----------------------------------------------------------------------------

module lane_time_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] time_gray,
  output logic [31:0] time_now
);

  logic [31:0] gray_sync;
  logic [31:0] prefix;

  ior_sync #(.WIDTH(32)) u_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_gray),
    .q     (gray_sync)
  );

  // Gray to binary
  always_comb begin
    prefix = gray_sync;
    for (int level = 0; level < 5; level++) begin
      prefix = prefix ^ (prefix >> (1 << level));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= prefix;
    end
  end

endmodule
