// -----------------------------------------------------------------------------
// ior_reg_bridge.sv  Ring access target in the register's clock domain
// -----------------------------------------------------------------------------

module ior_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [31:0] wdata,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        ack,
  output logic [31:0] rdata
);

  logic req_sync;
  logic start;

  // The answer side has no reset. The ring station may still take rdata on
  // an ack already in its synchronizers when this domain is reset, so neither
  // may change then. ack falls once req is seen low, also after power-up.
  ior_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // New request
  assign start = req_sync & ~ack & ~reg_wr & ~reg_rd;

  // Access capture and strobes
  // write, addr and wdata are asynchronous but stable while req is high. A
  // reset of this domain before ack rises repeats the access afterwards,
  // because req is still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_wr <= start & write;
      reg_rd <= start & ~write;
      if (start) begin
        reg_addr  <= addr;
        reg_wdata <= wdata;
      end
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (reg_wr | reg_rd) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
    if (reg_rd) begin
      rdata <= reg_rdata;
    end
  end

endmodule
