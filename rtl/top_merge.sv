// -----------------------------------------------------------------------------
// top_merge.sv       Timestamp merge of the four lane heads
// -----------------------------------------------------------------------------

module top_merge (
  input  logic             clk,
  input  logic             stage_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [3:0]       head_valid,
  input  logic [3:0][55:0] head_time,
  input  logic [3:0][63:0] head_desc,
  input  logic [3:0][55:0] head_floor,
  input  logic [3:0]       head_floor_valid,
  input  logic [3:0]       head_floor_idle,
  input  logic [55:0]      time_now,
  output logic [3:0]       head_pop,
  output logic             wr_en,
  output logic [63:0]      wr_data,
  input  logic             full,
  output logic             clock_enable
);

  logic             active;
  logic             gclk;
  logic [3:0]       popped_last;
  logic [3:0]       bound_valid;
  logic [3:0][55:0] bound;
  logic [3:0][3:0]  clear;
  logic [3:0]       candidate;
  logic [3:0]       select;
  logic             allow;
  logic [1:0]       pop_lane;
  logic [63:0]      pop_desc;
  logic [55:0]      idle_floor;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  // The enable is registered, so the first pop after an idle spell comes one
  // cycle late. Every gated register is zero while the enable is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (|head_valid) | (|head_pop) | (|popped_last) | wr_en;
    end
  end

  assign clock_enable = active;

  ior_clock_gate u_clock_gate (
    .clk       (stage_clk),
    .enable    (active | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  // ---------------------------------------------------------------------------
  // Order test
  // ---------------------------------------------------------------------------

  // Floor of a sleeping lane
  // A lane shows head_floor_idle only while its receive stages sleep and it
  // holds no record, so its next stamp is taken no earlier than IDLE_LAG
  // cycles before the count that this register sees. The register loads only
  // while the merge runs, and a stale value is older and only delays a pop.
  localparam logic [55:0] IDLE_LAG = 56'd16;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_floor <= '0;
    end else begin
      idle_floor <= (time_now > IDLE_LAG) ? time_now - IDLE_LAG : '0;
    end
  end

  // Bound of each lane
  // An offline lane has no floor, but a head it still shows bounds the other
  // lanes, so its remaining descriptors keep their order.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bound_valid[j] = head_floor_idle[j] | head_floor_valid[j] | head_valid[j];
      bound[j]       = head_floor_idle[j]  ? idle_floor
                     : head_floor_valid[j] ? head_floor[j] : head_time[j];
    end
  end

  // Pairwise compares, ties to the lower lane
  // Generated rather than looped in always_comb, because Icarus rejects a
  // loop variable as the index of a two-dimensional target.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j == i) begin : g_self
        assign clear[i][j] = 1'b1;
      end else if (j < i) begin : g_lower
        assign clear[i][j] = ~bound_valid[j] | (head_time[i] < bound[j]);
      end else begin : g_higher
        assign clear[i][j] = ~bound_valid[j] | (head_time[i] <= bound[j]);
      end
    end
  end

  // A lane popped in this or the last cycle may still show the old head, so
  // it waits. Its stale floor is older than the real one and only delays the
  // other lanes.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = head_valid[i] & ~popped_last[i] & (&clear[i]);
    end
  end

  // Pops are at least two cycles apart, so the epoch's full flag, which
  // counts the write of the current cycle, covers every write on its way.
  assign allow = ~full & ~(|head_pop);

  always_comb begin
    select = '0;
    if (allow) begin
      if (candidate[0]) begin
        select = 4'b0001;
      end else if (candidate[1]) begin
        select = 4'b0010;
      end else if (candidate[2]) begin
        select = 4'b0100;
      end else if (candidate[3]) begin
        select = 4'b1000;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_pop    <= '0;
      popped_last <= '0;
    end else begin
      head_pop    <= select;
      popped_last <= head_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch entry
  // ---------------------------------------------------------------------------

  // Entry one cycle after the pop
  // The lane still shows the popped head then, and the descriptor mux stays
  // off the compare path.
  always_comb begin
    pop_lane = 2'd0;
    pop_desc = '0;
    for (int i = 0; i < 4; i++) begin
      if (head_pop[i]) begin
        pop_lane = 2'(i);
        pop_desc = head_desc[i];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_data <= '0;
    end else begin
      wr_en <= |head_pop;
      if (|head_pop) begin
        wr_data[46:0]  <= pop_desc[46:0];
        wr_data[55:47] <= pop_desc[40] ? {1'b0, pop_desc[63:56]} : pop_desc[55:47];
        wr_data[57:56] <= pop_lane;
        wr_data[63:58] <= '0;
      end
    end
  end

endmodule
