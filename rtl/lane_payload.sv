// -----------------------------------------------------------------------------
// lane_payload.sv  Payload bank ring buffer and read port
// -----------------------------------------------------------------------------

module lane_payload (
  input  logic        clk,
  input  logic        bank_clk,
  input  logic        rst_n,

  input  logic        pay_rd_en,
  input  logic [8:0]  pay_rd_addr,
  output logic        pay_rd_valid,
  output logic [63:0] pay_rd_data,
  input  logic        pay_free,
  input  logic [5:0]  pay_free_beats,

  input  logic        pack_valid,
  input  logic [63:0] pack_data,
  input  logic        pack_commit,
  input  logic        pack_rollback,
  output logic        pack_taken,
  output logic [8:0]  start_beat,
  output logic [9:0]  used_beats,
  output logic        space_ok,

  output logic        bank_clock_enable
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // Three beats cover the parser's reads in flight when a drain read run starts.
  localparam int            STAGING_DEPTH = 3;
  localparam logic [9:0]    SPACE_LIMIT   = 10'd480;
  localparam logic [1:0]    LAST_STAGE    = 2'(STAGING_DEPTH - 1);

  logic        read_request;
  logic [8:0]  read_address;
  logic        free_request;
  logic [5:0]  free_count;

  logic [9:0]  write_pointer;
  logic [9:0]  commit_pointer;
  logic [9:0]  free_pointer;
  logic [9:0]  commit_next;
  logic [9:0]  free_next;
  logic [9:0]  used_next;

  logic [63:0] staging [STAGING_DEPTH];
  logic [1:0]  staging_head;
  logic [1:0]  staging_tail;
  logic [1:0]  staging_count;

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read_data;
  logic        sram_read;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
      free_request <= 1'b0;
      free_count   <= '0;
    end else begin
      read_request <= pay_rd_en;
      read_address <= pay_rd_addr;
      free_request <= pay_free;
      free_count   <= pay_free_beats;
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // A read always takes the port, and the staged beat waits for a free cycle.
  assign pack_taken   = ~read_request & (staging_count != 2'd0);
  assign sram_enable  = read_request | pack_taken;
  assign sram_write   = pack_taken;
  assign sram_address = read_request ? read_address : write_pointer[8:0];

  assign bank_clock_enable = read_request | sram_read | pay_rd_valid | pack_valid | (staging_count != 2'd0) | pack_rollback;

  ior_sram_1p_512x64 u_bank (
    .clk     (bank_clk),
    .en      (sram_enable),
    .wr      (sram_write),
    .addr    (sram_address),
    .wr_data (staging[staging_head]),
    .rd_data (sram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read    <= 1'b0;
      pay_rd_valid <= 1'b0;
      pay_rd_data  <= '0;
    end else begin
      sram_read    <= read_request;
      pay_rd_valid <= sram_read;
      if (sram_read) begin
        pay_rd_data <= sram_read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGING_DEPTH; stage++) begin
        staging[stage] <= '0;
      end
    end else if (pack_valid && !pack_rollback) begin
      staging[staging_tail] <= pack_data;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_head  <= '0;
      staging_tail  <= '0;
      staging_count <= '0;
    end else if (pack_rollback) begin
      staging_head  <= '0;
      staging_tail  <= '0;
      staging_count <= '0;
    end else begin
      if (pack_valid) begin
        staging_tail <= (staging_tail == LAST_STAGE) ? 2'd0 : staging_tail + 2'd1;
      end

      if (pack_taken) begin
        staging_head <= (staging_head == LAST_STAGE) ? 2'd0 : staging_head + 2'd1;
      end

      if (pack_valid && !pack_taken) begin
        staging_count <= staging_count + 2'd1;
      end else if (!pack_valid && pack_taken) begin
        staging_count <= staging_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  // A bad packet rolls the pointer back to the last commit. A beat written in
  // the rollback cycle lands above the commit point, in space still free.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pack_rollback) begin
      write_pointer <= commit_pointer;
    end else if (pack_taken) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  // The count follows a commit in the same cycle, because the credit rule
  // reads it together with the reserved credits that the commit releases. A
  // release reaches the count one cycle late, which only delays a grant.
  assign commit_next = pack_commit ? write_pointer : commit_pointer;
  assign free_next   = free_request ? free_pointer + {4'd0, free_count} : free_pointer;
  assign used_next   = commit_next - free_pointer;

  assign start_beat = commit_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      free_pointer   <= '0;
      used_beats     <= '0;
      space_ok       <= 1'b1;
    end else begin
      commit_pointer <= commit_next;
      free_pointer   <= free_next;
      used_beats     <= used_next;
      space_ok       <= used_next <= SPACE_LIMIT;
    end
  end

endmodule
