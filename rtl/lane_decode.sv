// -----------------------------------------------------------------------------
// lane_decode.sv     Two 8b/10b decoders with running disparity
// -----------------------------------------------------------------------------

module lane_decode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] sym0,
  input  logic [9:0] sym1,
  input  logic       sym_valid,
  input  logic       sym_loaded,
  input  logic       scan_mode,
  output logic [7:0] data0,
  output logic       k0,
  output logic       error0,
  output logic [7:0] data1,
  output logic       k1,
  output logic       error1,
  output logic       valid,
  output logic       active
);

  // ---------------------------------------------------------------------------
  // Code tables
  // ---------------------------------------------------------------------------

  // 5b/6b, code written abcdei; returns {valid, EDCBA}
  function automatic logic [5:0] decode_six(input logic [5:0] code);
    unique case (code)
      6'b100111, 6'b011000: decode_six = {1'b1, 5'd0};
      6'b011101, 6'b100010: decode_six = {1'b1, 5'd1};
      6'b101101, 6'b010010: decode_six = {1'b1, 5'd2};
      6'b110001:            decode_six = {1'b1, 5'd3};
      6'b110101, 6'b001010: decode_six = {1'b1, 5'd4};
      6'b101001:            decode_six = {1'b1, 5'd5};
      6'b011001:            decode_six = {1'b1, 5'd6};
      6'b111000, 6'b000111: decode_six = {1'b1, 5'd7};
      6'b111001, 6'b000110: decode_six = {1'b1, 5'd8};
      6'b100101:            decode_six = {1'b1, 5'd9};
      6'b010101:            decode_six = {1'b1, 5'd10};
      6'b110100:            decode_six = {1'b1, 5'd11};
      6'b001101:            decode_six = {1'b1, 5'd12};
      6'b101100:            decode_six = {1'b1, 5'd13};
      6'b011100:            decode_six = {1'b1, 5'd14};
      6'b010111, 6'b101000: decode_six = {1'b1, 5'd15};
      6'b011011, 6'b100100: decode_six = {1'b1, 5'd16};
      6'b100011:            decode_six = {1'b1, 5'd17};
      6'b010011:            decode_six = {1'b1, 5'd18};
      6'b110010:            decode_six = {1'b1, 5'd19};
      6'b001011:            decode_six = {1'b1, 5'd20};
      6'b101010:            decode_six = {1'b1, 5'd21};
      6'b011010:            decode_six = {1'b1, 5'd22};
      6'b111010, 6'b000101: decode_six = {1'b1, 5'd23};
      6'b110011, 6'b001100: decode_six = {1'b1, 5'd24};
      6'b100110:            decode_six = {1'b1, 5'd25};
      6'b010110:            decode_six = {1'b1, 5'd26};
      6'b110110, 6'b001001: decode_six = {1'b1, 5'd27};
      6'b001110:            decode_six = {1'b1, 5'd28};
      6'b001111, 6'b110000: decode_six = {1'b1, 5'd28};
      6'b101110, 6'b010001: decode_six = {1'b1, 5'd29};
      6'b011110, 6'b100001: decode_six = {1'b1, 5'd30};
      6'b101011, 6'b010100: decode_six = {1'b1, 5'd31};
      default:              decode_six = {1'b0, 5'd0};
    endcase
  endfunction

  // 3b/4b, code written fghj; returns {valid, HGF}
  function automatic logic [3:0] decode_four(input logic [3:0] code);
    unique case (code)
      4'b1011, 4'b0100: decode_four = {1'b1, 3'd0};
      4'b1001:          decode_four = {1'b1, 3'd1};
      4'b0101:          decode_four = {1'b1, 3'd2};
      4'b1100, 4'b0011: decode_four = {1'b1, 3'd3};
      4'b1101, 4'b0010: decode_four = {1'b1, 3'd4};
      4'b1010:          decode_four = {1'b1, 3'd5};
      4'b0110:          decode_four = {1'b1, 3'd6};
      4'b1110, 4'b0001: decode_four = {1'b1, 3'd7};
      4'b0111, 4'b1000: decode_four = {1'b1, 3'd7};
      default:          decode_four = {1'b0, 3'd0};
    endcase
  endfunction

  // Disparity of a sub-block as {needs positive, needs negative, sets positive,
  // sets negative}. 000111/111000 and 0011/1100 are balanced but legal in one
  // running disparity only, and they leave it at that value.
  function automatic logic [3:0] six_disparity(input logic [5:0] code);
    logic [2:0] ones;
    ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
    if (code == 6'b000111) begin
      six_disparity = 4'b1010;
    end else if (code == 6'b111000) begin
      six_disparity = 4'b0101;
    end else if (ones > 3'd3) begin
      six_disparity = 4'b0110;
    end else if (ones < 3'd3) begin
      six_disparity = 4'b1001;
    end else begin
      six_disparity = 4'b0000;
    end
  endfunction

  function automatic logic [3:0] four_disparity(input logic [3:0] code);
    logic [2:0] ones;
    ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]);
    if (code == 4'b0011) begin
      four_disparity = 4'b1010;
    end else if (code == 4'b1100) begin
      four_disparity = 4'b0101;
    end else if (ones > 3'd2) begin
      four_disparity = 4'b0110;
    end else if (ones < 3'd2) begin
      four_disparity = 4'b1001;
    end else begin
      four_disparity = 4'b0000;
    end
  endfunction

  // Table lookup and every check that does not depend on running disparity;
  // returns {code ok, K, HGF EDCBA, six disparity, four disparity}
  function automatic logic [17:0] lookup(input logic [9:0] sym);
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_k28;
    logic [5:0] six_entry;
    logic [3:0] four_entry;
    logic       k28;
    logic       k_alt;
    logic       alt_seven;
    logic       primary_seven;
    logic       run_of_ones;
    logic       run_of_zeros;
    logic       seven_ok;

    six  = {sym[0], sym[1], sym[2], sym[3], sym[4], sym[5]};
    four = {sym[6], sym[7], sym[8], sym[9]};

    // K28 with positive running disparity inverts the balanced 3b/4b codes
    k28      = (six == 6'b001111) || (six == 6'b110000);
    four_k28 = (six == 6'b110000) ? ~four : four;

    six_entry  = decode_six(six);
    four_entry = decode_four(four_k28);

    // D.x.A7 only where D.x.P7 would make a run of five, K.x.7 otherwise
    alt_seven     = (four == 4'b0111) || (four == 4'b1000);
    primary_seven = (four == 4'b1110) || (four == 4'b0001);
    run_of_ones   = sym[4] && sym[5];
    run_of_zeros  = !sym[4] && !sym[5];
    k_alt         = alt_seven && !k28
                  && !(four == 4'b0111 && run_of_ones)
                  && !(four == 4'b1000 && run_of_zeros);
    if (k28) begin
      seven_ok = !((four_k28 == 4'b1110) || (four_k28 == 4'b0001));
    end else if (k_alt) begin
      seven_ok = (six_entry[4:0] == 5'd23) || (six_entry[4:0] == 5'd27)
              || (six_entry[4:0] == 5'd29) || (six_entry[4:0] == 5'd30);
    end else if (primary_seven) begin
      seven_ok = !((four == 4'b1110 && run_of_ones) || (four == 4'b0001 && run_of_zeros));
    end else begin
      seven_ok = 1'b1;
    end

    lookup = {six_entry[5] && four_entry[3] && seven_ok,
              k28 || k_alt,
              four_entry[2:0], six_entry[4:0],
              six_disparity(six),
              four_disparity(four)};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  // Each stage loads only after its inputs have moved. The second stage also
  // loads while its own disparity or valid bit still changes.
  logic [17:0] entry0_q;
  logic [17:0] entry1_q;
  logic        valid_q;
  logic        disparity_q;
  logic        disparity_end;
  logic        entry_loaded_q;
  logic        output_moved;
  logic        output_moved_q;
  logic        output_enable;
  logic        entry_clk;
  logic        output_clk;

  assign output_moved  = (disparity_end != disparity_q) || (valid_q != valid);
  assign output_enable = entry_loaded_q || output_moved_q || output_moved;
  assign active        = sym_loaded || output_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_loaded_q <= 1'b0;
      output_moved_q <= 1'b0;
    end else begin
      entry_loaded_q <= sym_loaded;
      output_moved_q <= output_moved;
    end
  end

  ior_clock_gate u_entry_clock_gate (
    .clk       (clk),
    .enable    (sym_loaded | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (entry_clk)
  );

  ior_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (output_enable | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (output_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: table lookup
  // ---------------------------------------------------------------------------

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_q <= '0;
      entry1_q <= '0;
      valid_q  <= 1'b0;
    end else begin
      entry0_q <= lookup(sym0);
      entry1_q <= lookup(sym1);
      valid_q  <= sym_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: running disparity across the four sub-blocks
  // ---------------------------------------------------------------------------

  logic       running;
  logic [3:0] rule [4];
  logic [3:0] wrong;

  assign rule[0] = entry0_q[7:4];
  assign rule[1] = entry0_q[3:0];
  assign rule[2] = entry1_q[7:4];
  assign rule[3] = entry1_q[3:0];

  always_comb begin
    running = disparity_q;
    for (int block = 0; block < 4; block++) begin
      wrong[block] = (rule[block][3] && !running) || (rule[block][2] && running);
      if (rule[block][1]) begin
        running = 1'b1;
      end else if (rule[block][0]) begin
        running = 1'b0;
      end
    end
    disparity_end = running;
  end

  // Running disparity starts negative after reset. The first word after
  // alignment is not checked against it, because the words before alignment
  // left it at an arbitrary value.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_q <= 1'b0;
      data0       <= '0;
      k0          <= 1'b0;
      error0      <= 1'b0;
      data1       <= '0;
      k1          <= 1'b0;
      error1      <= 1'b0;
      valid       <= 1'b0;
    end else begin
      disparity_q <= disparity_end;
      data0       <= entry0_q[15:8];
      k0          <= entry0_q[16];
      error0      <= !entry0_q[17] || (valid && (wrong[0] || wrong[1]));
      data1       <= entry1_q[15:8];
      k1          <= entry1_q[16];
      error1      <= !entry1_q[17] || (valid && (wrong[2] || wrong[3]));
      valid       <= valid_q;
    end
  end

endmodule
