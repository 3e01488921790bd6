// -----------------------------------------------------------------------------
// lane_align.sv      Comma search and symbol alignment
// -----------------------------------------------------------------------------

module lane_align (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        rst_n,
  input  logic [19:0] rx_data,
  input  logic        check_valid,
  input  logic        check_error,
  input  logic        scan_mode,
  output logic [9:0]  sym0,
  output logic [9:0]  sym1,
  output logic        sym_valid,
  output logic        sym_loaded,
  output logic        aligned,
  output logic        active
);

  logic [19:0] data_q;
  logic [9:0]  previous_q;
  logic [29:0] window;
  logic [19:0] comma_at;
  logic [9:0]  comma_q;
  logic [29:0] window_q;
  logic [9:0]  offset_q;
  logic [1:0]  comma_count_q;
  logic [1:0]  error_run_q;
  logic        single_offset;
  logic        foreign_comma;
  logic        lose;
  logic [9:0]  sym0_next;
  logic [9:0]  sym1_next;
  logic        window_moved;
  logic        window_loaded_q;
  logic        symbol_enable;
  logic        window_clk;
  logic        symbol_clk;

  // ---------------------------------------------------------------------------
  // Input register and window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q     <= '0;
      previous_q <= '0;
    end else begin
      data_q     <= rx_data;
      previous_q <= data_q[19:10];
    end
  end

  // Bit 0 of the window is the earliest bit received.
  assign window = {data_q, previous_q};

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  // A trained link that sends skips repeats the same word, so the stages
  // behind the input register load only when the window has moved.
  assign window_moved  = window != window_q;
  assign symbol_enable = window_loaded_q || !(aligned && sym_valid);
  assign active        = window_moved || symbol_enable;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_loaded_q <= 1'b0;
      sym_loaded      <= 1'b0;
    end else begin
      window_loaded_q <= window_moved;
      sym_loaded      <= symbol_enable;
    end
  end

  ior_clock_gate u_window_clock_gate (
    .clk       (stage_clk),
    .enable    (window_moved | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (window_clk)
  );

  ior_clock_gate u_symbol_clock_gate (
    .clk       (stage_clk),
    .enable    (symbol_enable | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (symbol_clk)
  );

  // ---------------------------------------------------------------------------
  // Comma search
  // ---------------------------------------------------------------------------

  // abcdeif = 0011111 or 1100000, with a in the lowest bit
  always_comb begin
    for (int position = 0; position < 20; position++) begin
      comma_at[position] = (window[position +: 7] == 7'b1111100)
                         | (window[position +: 7] == 7'b0000011);
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_q  <= '0;
      window_q <= '0;
    end else begin
      comma_q  <= comma_at[9:0] | comma_at[19:10];
      window_q <= window;
    end
  end

  // ---------------------------------------------------------------------------
  // Acquire and lose alignment
  // ---------------------------------------------------------------------------

  assign single_offset = (comma_q != '0) && ((comma_q & (comma_q - 10'd1)) == '0);
  assign foreign_comma = (comma_q & ~offset_q) != '0;
  assign lose          = foreign_comma || (check_valid && check_error && error_run_q == 2'd2);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      offset_q      <= '0;
      comma_count_q <= '0;
      error_run_q   <= '0;
    end else if (aligned) begin
      if (lose) begin
        aligned       <= 1'b0;
        comma_count_q <= '0;
        error_run_q   <= '0;
      end else if (check_valid && check_error) begin
        error_run_q <= error_run_q + 2'd1;
      end else if (check_valid) begin
        error_run_q <= '0;
      end
    end else if (comma_q != '0) begin
      if (!single_offset) begin
        comma_count_q <= '0;
      end else if (comma_q != offset_q || comma_count_q == 2'd0) begin
        offset_q      <= comma_q;
        comma_count_q <= 2'd1;
      end else if (comma_count_q == 2'd2) begin
        aligned       <= 1'b1;
        comma_count_q <= '0;
      end else begin
        comma_count_q <= comma_count_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol extraction
  // ---------------------------------------------------------------------------

  always_comb begin
    sym0_next = '0;
    sym1_next = '0;
    for (int offset = 0; offset < 10; offset++) begin
      sym0_next = sym0_next | (window_q[offset +: 10] & {10{offset_q[offset]}});
      sym1_next = sym1_next | (window_q[offset + 10 +: 10] & {10{offset_q[offset]}});
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym0      <= '0;
      sym1      <= '0;
      sym_valid <= 1'b0;
    end else begin
      sym0      <= sym0_next;
      sym1      <= sym1_next;
      sym_valid <= aligned;
    end
  end

endmodule
