// -----------------------------------------------------------------------------
// scan_cells.v  Clock gate models missing from Liberty
// -----------------------------------------------------------------------------

// Liberty describes the integrated clock gates only by their timing group, so
// the models that Yosys reads from it leave them out.

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule
