// -----------------------------------------------------------------------------
// lane_desc_queue.sv  Descriptor queue with registered head
// -----------------------------------------------------------------------------

module lane_desc_queue #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        clk,
  input  logic        file_clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [55:0] push_time,
  input  logic [63:0] push_desc,

  input  logic        head_pop,
  output logic        head_valid,
  output logic [55:0] head_time,
  output logic [63:0] head_desc,

  output logic        head_load,
  output logic [55:0] head_load_time,
  output logic        occupied,
  output logic [5:0]  entries,
  output logic        file_clock_enable
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The head register holds one descriptor, so the file holds the rest.
  localparam int FILE_DEPTH   = DESC_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(FILE_DEPTH);
  localparam int COUNT_BITS   = $clog2(DESC_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(FILE_DEPTH - 1);

  // The payload start and the vector never occur together, so an entry keeps
  // one 9-bit field for both and the head register spreads it out again.
  logic [55:0]             file_time [FILE_DEPTH];
  logic [55:0]             file_desc [FILE_DEPTH];
  logic [55:0]             push_packed;
  logic [55:0]             load_packed;
  logic                    load_interrupt;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   file_count;
  logic                    pop_accepted;

  // --------------------------------------------------------------------------
  // Entry packing
  // --------------------------------------------------------------------------
  assign push_packed[46:0]  = push_desc[46:0];
  assign push_packed[55:47] = push_desc[40] ? {1'b0, push_desc[63:56]} : push_desc[55:47];

  assign load_packed    = file_desc[read_pointer];
  assign load_interrupt = load_packed[40];

  // --------------------------------------------------------------------------
  // Head load
  // --------------------------------------------------------------------------
  assign head_load      = ~head_valid & (file_count != '0);
  assign head_load_time = file_time[read_pointer];
  assign occupied       = head_valid | (file_count != '0);

  assign file_clock_enable = push | head_load;

  // --------------------------------------------------------------------------
  // Pin register and head valid
  // --------------------------------------------------------------------------
  // head_pop enters the head_valid flop through one gate so that the head is
  // invalid in the cycle after a pop. A pop while the head is invalid is
  // ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      pop_accepted <= 1'b0;
    end else begin
      head_valid   <= head_load | (head_valid & ~head_pop);
      pop_accepted <= head_pop & head_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy toward the credit rule
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= 6'd0;
    end else if (push && !pop_accepted) begin
      entries <= entries + 6'd1;
    end else if (!push && pop_accepted) begin
      entries <= entries - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < FILE_DEPTH; slot++) begin
        file_time[slot] <= '0;
        file_desc[slot] <= '0;
      end
    end else if (push) begin
      file_time[write_pointer] <= push_time;
      file_desc[write_pointer] <= push_packed;
    end
  end

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      file_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end

      if (head_load) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end

      if (push && !head_load) begin
        file_count <= file_count + 1'b1;
      end else if (!push && head_load) begin
        file_count <= file_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------
  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_time <= '0;
      head_desc <= '0;
    end else if (head_load) begin
      head_time <= file_time[read_pointer];
      head_desc <= {load_interrupt ? load_packed[54:47] : 8'd0,
                    load_interrupt ? 9'd0 : load_packed[55:47],
                    load_packed[46:0]};
    end
  end

endmodule
