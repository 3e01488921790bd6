// ==========================================================================
// merge_unit_tb.sv
// Unit bench of top_merge stamp comparison
// ==========================================================================

`timescale 1ns/1ps

module merge_unit_tb;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       head_valid = '0;
  logic [3:0][55:0] head_time = '0;
  logic [3:0][63:0] head_desc = '0;
  logic [3:0][55:0] head_floor = '0;
  logic [3:0]       head_floor_valid = '0;
  logic [3:0]       head_pop;
  logic             wr_en;
  logic [63:0]      wr_data;
  logic             full = 1'b0;

  top_merge dut (
    .clk              (clk),
    .stage_clk        (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .head_valid       (head_valid),
    .head_time        (head_time),
    .head_desc        (head_desc),
    .head_floor       (head_floor),
    .head_floor_valid (head_floor_valid),
    .head_floor_idle  (4'b0000),
    .time_now         (56'd0),
    .clock_enable     (),
    .head_pop         (head_pop),
    .wr_en            (wr_en),
    .wr_data          (wr_data),
    .full             (full)
  );

  initial forever #4.348 clk = !clk;

  // ------------------------------------------------------------------------
  // Vectors and checks
  // ------------------------------------------------------------------------
  logic [459:0] vectors [1024];
  int           errors = 0;
  int           pops = 0;
  int           writes = 0;
  logic [63:0]  expected_entry = '0;
  bit           entry_due = 1'b0;
  logic [31:0]  random_state = 32'h1F2E3D4C;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] merge_entry(int lane, logic [63:0] desc);
    logic [63:0] entry;
    entry = '0;
    entry[40:0] = desc[40:0];
    entry[46:41] = desc[46:41];
    entry[55:47] = desc[40] ? {1'b0, desc[63:56]} : desc[55:47];
    entry[57:56] = 2'(lane);
    return entry;
  endfunction

  // Every entry written must be the one popped
  always @(negedge clk) begin
    if (rst_n && wr_en) begin
      writes++;
      if (!entry_due)
        fail($sformatf("entry %016h written with no pop", wr_data));
      else if (wr_data != expected_entry)
        fail($sformatf("entry %016h written, expected %016h", wr_data, expected_entry));
      entry_due = 1'b0;
    end
  end

  task automatic apply(input logic [459:0] vector, input bit bank_full);
    logic [3:0] allowed;
    int         popped;
    allowed = vector[459:456];
    head_valid = vector[455:452];
    head_floor_valid = vector[451:448];
    for (int lane = 0; lane < 4; lane++) begin
      head_floor[lane] = vector[224 + 56 * lane +: 56];
      head_time[lane] = vector[56 * lane +: 56];
      head_desc[lane] = {random_word(), random_word()};
    end
    full = bank_full;
    if (bank_full)
      allowed = '0;

    popped = -1;
    for (int cycle = 0; cycle < 6 && popped < 0; cycle++) begin
      @(negedge clk);
      if (head_pop != 0) begin
        if ($countones(head_pop) != 1)
          fail($sformatf("head_pop %b pops two lanes", head_pop));
        for (int lane = 0; lane < 4; lane++)
          if (head_pop[lane])
            popped = lane;
      end
    end

    if (popped >= 0) begin
      pops++;
      if (!allowed[popped])
        fail($sformatf("lane %0d popped, allowed %b (valid %b, online %b, times %h, floors %h)",
                       popped, allowed, head_valid, head_floor_valid, head_time, head_floor));
      if (entry_due)
        fail("previous entry never written");
      expected_entry = merge_entry(popped, head_desc[popped]);
      entry_due = 1'b1;
    end else if (allowed != 0) begin
      fail($sformatf("no pop, allowed %b (valid %b, online %b, times %h, floors %h)",
                     allowed, head_valid, head_floor_valid, head_time, head_floor));
    end

    // Idle until the merge forgets its last pop
    head_valid = '0;
    full = 1'b0;
    repeat (6) begin
      @(negedge clk);
      if (head_pop != 0)
        fail($sformatf("head_pop %b with no head valid", head_pop));
    end
    if (entry_due)
      fail("popped entry never written");
  endtask

  initial begin
    int count;
    for (int i = 0; i < 1024; i++)
      vectors[i] = '1;
    $readmemh("tests/cases/merge_compare.hex", vectors);
    count = 0;
    while (count < 1024 && vectors[count] != '1)
      count++;
    if (count < 100)
      fail($sformatf("only %0d vectors read", count));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < 40; i++)
      apply(vectors[i], 1'b1);
    for (int i = 0; i < count; i++)
      apply(vectors[i], 1'b0);

    $display("merge: %0d vectors, %0d pops, %0d entries written", count, pops, writes);
    if (pops != writes)
      fail($sformatf("%0d pops but %0d entries", pops, writes));
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
