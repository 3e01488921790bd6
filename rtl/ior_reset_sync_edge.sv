// -----------------------------------------------------------------------------
// ior_reset_sync_edge.sv  Reset synchronizer asserting at a clock edge
// -----------------------------------------------------------------------------

module ior_reset_sync_edge (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the reset move at a clock edge, so that every register of the
  // domain, on either side edge of the die, enters and leaves reset in one cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
