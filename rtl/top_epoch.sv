// -----------------------------------------------------------------------------
// top_epoch.sv       Two epoch banks, one filling and one draining
// -----------------------------------------------------------------------------

module top_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        full,
  input  logic        swap,
  output logic        busy,
  output logic [8:0]  entries,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        done,
  output logic        clock_enable
);

  logic             enable;
  logic             gclk;
  logic             fill_bank;
  logic [8:0]       fill_count;
  logic             accept;
  logic             release_epoch;
  logic             read_bank;
  logic [1:0]       bank_en;
  logic [1:0]       bank_wr;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_data;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  // The enable is not registered here, because a write comes with no warning
  // and a registered enable would lose the first one after an idle spell.
  // All four terms leave flops in the merge, the boundary and the drain.
  assign enable = wr_en | rd_en | swap | done | ~rst_n;

  assign clock_enable = enable;

  ior_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  // ---------------------------------------------------------------------------
  // Filling bank
  // ---------------------------------------------------------------------------

  // Full, counting this cycle's write
  assign full   = fill_count[8] | ((fill_count == 9'd255) & wr_en);
  assign accept = wr_en & ~fill_count[8];

  // Swap only while idle
  assign release_epoch = swap & ~busy;

  // Swap-cycle write stays in the closed epoch
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank  <= 1'b0;
      fill_count <= '0;
      entries    <= '0;
    end else if (release_epoch) begin
      fill_bank  <= ~fill_bank;
      fill_count <= '0;
      entries    <= fill_count + 9'(accept);
    end else if (accept) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Draining bank
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (release_epoch) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Bank of the last read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (rd_en) begin
      read_bank <= ~fill_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Port steering
  // A read in the swap cycle would still address the bank drained before, so
  // the drain must start reading one cycle after the swap at the earliest.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fill_bank == 1'(b)) begin
        bank_en[b]   = accept;
        bank_wr[b]   = 1'b1;
        bank_addr[b] = fill_count[7:0];
      end else begin
        bank_en[b]   = rd_en;
        bank_wr[b]   = 1'b0;
        bank_addr[b] = rd_addr;
      end
    end
  end

  ior_sram_1p_256x64 u_bank0 (
    .clk     (gclk),
    .en      (bank_en[0]),
    .wr      (bank_wr[0]),
    .addr    (bank_addr[0]),
    .wr_data (wr_data),
    .rd_data (bank_data[0])
  );

  ior_sram_1p_256x64 u_bank1 (
    .clk     (gclk),
    .en      (bank_en[1]),
    .wr      (bank_wr[1]),
    .addr    (bank_addr[1]),
    .wr_data (wr_data),
    .rd_data (bank_data[1])
  );

  // Unregistered read data
  // The reader registers it at once, which keeps the read latency at one
  // cycle after a 5.2 ns access.
  assign rd_data = bank_data[read_bank];

endmodule
