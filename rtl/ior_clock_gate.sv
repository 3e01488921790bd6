// -----------------------------------------------------------------------------
// ior_clock_gate.sv  Latch-based clock gate with test enable
// -----------------------------------------------------------------------------

module ior_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gclk)
  );

endmodule
