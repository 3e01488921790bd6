// -----------------------------------------------------------------------------
// ior_sram_1p_512x64.sv  Single-port 512x64 SRAM
// -----------------------------------------------------------------------------

module ior_sram_1p_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic write_enable;
  logic read_enable;

  // A write leaves the output register unchanged because REN is low.
  assign write_enable = en & wr;
  assign read_enable  = en & ~wr;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),

    // BIST tied off
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
