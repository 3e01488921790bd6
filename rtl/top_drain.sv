// -----------------------------------------------------------------------------
// top_drain.sv  Epoch drain into beats for both sides
// -----------------------------------------------------------------------------

module top_drain (
  input  logic              clk,
  input  logic              stage_clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              swap,
  input  logic [31:0]       marker,
  input  logic [8:0]        entries,
  output logic              rd_en,
  output logic [7:0]        rd_addr,
  // Entry bits 63:58 are always zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic              done,

  output logic [3:0]        pay_rd_en,
  output logic [3:0][8:0]   pay_rd_addr,
  input  logic [3:0]        pay_rd_valid,
  input  logic [3:0][63:0]  pay_rd_data,
  output logic [3:0]        pay_free,
  output logic [3:0][5:0]   pay_free_beats,

  input  logic              ready_a_q,
  input  logic              ready_b_q,
  output logic              feed_valid,
  output logic [63:0]       feed_data,
  output logic [39:0]       feed_addr,
  output logic [1:0]        feed_kind,
  output logic              feed_pending,
  output logic              clock_enable
);

  localparam logic [1:0] KIND_DMA       = 2'd0;
  localparam logic [1:0] KIND_INTERRUPT = 2'd1;
  localparam logic [1:0] KIND_CLOSING   = 2'd2;

  logic             gated_clk;
  logic             awake;
  logic             ready_a_centre;
  logic             ready_b_centre;

  // Epoch and bank reads
  logic             draining;
  logic [8:0]       read_index;
  logic             read_tag;
  logic [8:0]       popped;
  logic [13:0]      beat_count;
  logic             read_next;

  // Entry buffer
  logic [57:0]      entry [4];
  logic [1:0]       entry_write;
  logic [1:0]       entry_read;
  logic [2:0]       entry_count;

  // Head entry fields
  logic [57:0]      head;
  logic [39:0]      head_address;
  logic             head_interrupt;
  logic [5:0]       head_beats;
  logic [8:0]       head_start;
  logic [7:0]       head_vector;
  logic [1:0]       head_lane;

  // Token issue
  logic [4:0]       beat_index;
  logic             last_beat;
  logic [8:0]       pay_addr;
  logic             fifo_room;
  logic             issue_entry;
  logic             issue_closing;
  logic             issue_dma;

  // Payload return tags
  logic [3:0]       tag_valid;
  logic [3:0]       tag_dma;
  logic [3:0][1:0]  tag_lane;
  logic [3:0][2:0]  tag_slot;
  logic [3:0]       tag_last;
  logic [3:0][5:0]  tag_beats;
  logic [39:0]      tag_base;
  logic [4:0]       tag_index;
  logic             returned;
  logic             finished;
  logic [1:0]       return_lane;
  logic [2:0]       return_slot;

  // Drain FIFO
  logic [63:0]      slot_data [8];
  logic [39:0]      slot_addr [8];
  logic [1:0]       slot_kind [8];
  logic [7:0]       slot_complete;
  logic [2:0]       fifo_write;
  logic [2:0]       fifo_read;
  logic [3:0]       fifo_count;
  logic             centre_enable;
  logic [1:0]       skid_last;
  logic             feed_last;
  logic [1:0]       skid_owed;
  logic [1:0]       skid_count;
  logic             send;

  // ---------------------------------------------------------------------------
  // Clock gate and always-on registers
  // ---------------------------------------------------------------------------

  // awake covers every cycle after one with any work in flight, and swap
  // covers the first cycle of an epoch. The skid copy stays on the free
  // clock, because the edges keep counting their skid while the drain sleeps
  // and a missed step would never be recovered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake          <= 1'b0;
      ready_a_centre <= 1'b0;
      ready_b_centre <= 1'b0;
      skid_last      <= 2'd0;
      feed_last      <= 1'b0;
    end else begin
      awake          <= swap | draining | read_tag | rd_en | done |
                        (entry_count != 3'd0) | (fifo_count != 4'd0) |
                        (|tag_valid) | feed_valid | (|pay_rd_en) | (|pay_free);
      ready_a_centre <= ready_a_q;
      ready_b_centre <= ready_b_q;
      skid_last      <= skid_count;
      feed_last      <= feed_valid;
    end
  end

  assign clock_enable = swap | awake;

  ior_clock_gate u_drain_clock_gate (
    .clk       (stage_clk),
    .enable    (swap | awake | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Epoch bank reads
  // ---------------------------------------------------------------------------

  // The first read leaves with the swap, before entries is known, and its
  // result is dropped if the epoch turns out to be empty.
  assign read_next = draining & (read_index < entries) &
                     ({2'b00, rd_en} + {2'b00, read_tag} + entry_count < 3'd4);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en      <= 1'b0;
      rd_addr    <= '0;
      read_index <= '0;
      read_tag   <= 1'b0;
    end else begin
      read_tag <= rd_en & ({1'b0, rd_addr} < entries);
      if (swap) begin
        rd_en      <= 1'b1;
        rd_addr    <= '0;
        read_index <= 9'd1;
      end else if (read_next) begin
        rd_en      <= 1'b1;
        rd_addr    <= read_index[7:0];
        read_index <= read_index + 9'd1;
      end else begin
        rd_en <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry buffer
  // ---------------------------------------------------------------------------

  // Bank data goes straight into a slot, without logic in front
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else if (read_tag) begin
      entry[entry_write] <= rd_data[57:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read  <= '0;
      entry_count <= '0;
    end else begin
      if (read_tag) begin
        entry_write <= entry_write + 2'd1;
      end
      if (issue_entry && last_beat) begin
        entry_read <= entry_read + 2'd1;
      end
      entry_count <= entry_count + {2'b00, read_tag} - {2'b00, issue_entry & last_beat};
    end
  end

  assign head           = entry[entry_read];
  assign head_address   = head[39:0];
  assign head_interrupt = head[40];
  assign head_beats     = head[46:41];
  assign head_start     = head[55:47];
  assign head_vector    = head[54:47];
  assign head_lane      = head[57:56];

  // ---------------------------------------------------------------------------
  // Token issue
  // ---------------------------------------------------------------------------

  assign last_beat     = head_interrupt | ({1'b0, beat_index} + 6'd1 == head_beats);
  assign pay_addr      = head_start + {4'd0, beat_index};
  assign fifo_room     = fifo_count != 4'd8;
  assign issue_entry   = draining & fifo_room & (entry_count != 3'd0);
  assign issue_closing = draining & fifo_room & (popped == entries);
  assign issue_dma     = issue_entry & ~head_interrupt;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      popped     <= '0;
      beat_count <= '0;
      beat_index <= '0;
      done       <= 1'b0;
    end else begin
      done <= issue_closing;
      if (swap) begin
        draining   <= 1'b1;
        popped     <= '0;
        beat_count <= '0;
      end else if (issue_closing) begin
        draining <= 1'b0;
      end else if (issue_entry) begin
        beat_count <= beat_count + 14'd1;
        if (last_beat) begin
          popped <= popped + 9'd1;
        end
      end
      if (issue_entry) begin
        beat_index <= last_beat ? 5'd0 : beat_index + 5'd1;
      end
    end
  end

  // Payload read requests, one register set per lane
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_rd_en   <= '0;
      pay_rd_addr <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        pay_rd_en[lane] <= issue_dma & (head_lane == 2'(lane));
        if (issue_dma && head_lane == 2'(lane)) begin
          pay_rd_addr[lane] <= pay_addr;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Payload return
  // ---------------------------------------------------------------------------

  // Every token, with or without payload, completes four cycles after issue.
  // Beats then leave the FIFO in an unbroken run, which they would not if an
  // interrupt could overtake the payload of the entries behind it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_dma   <= '0;
      tag_lane  <= '0;
      tag_slot  <= '0;
      tag_last  <= '0;
      tag_beats <= '0;
      tag_base  <= '0;
      tag_index <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_entry | issue_closing};
      tag_dma   <= {tag_dma[2:0], issue_dma};
      tag_lane  <= {tag_lane[2:0], head_lane};
      tag_slot  <= {tag_slot[2:0], fifo_write};
      tag_last  <= {tag_last[2:0], last_beat};
      tag_beats <= {tag_beats[2:0], head_beats};
      if (issue_closing) begin
        tag_base  <= {31'd0, entries};
        tag_index <= '0;
      end else if (issue_entry) begin
        tag_base  <= head_address;
        tag_index <= beat_index;
      end
    end
  end

  assign return_lane = tag_lane[3];
  assign return_slot = tag_slot[3];
  assign returned    = tag_valid[3] & tag_dma[3] & pay_rd_valid[return_lane];
  assign finished    = tag_valid[3] & ~tag_dma[3];

  // The lane space is freed only once its last beat is back at the top.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_free       <= '0;
      pay_free_beats <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        pay_free[lane] <= returned & tag_last[3] & (return_lane == 2'(lane));
        if (returned && tag_last[3] && return_lane == 2'(lane)) begin
          pay_free_beats[lane] <= tag_beats[3];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain FIFO
  // ---------------------------------------------------------------------------

  // A slot is filled at issue, its address one cycle later and DMA data on
  // return. The closing beat takes marker and count at issue, because the
  // next epoch may already have started by the time it leaves.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slot_data[i] <= '0;
        slot_kind[i] <= '0;
      end
      slot_complete <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (issue_closing && fifo_write == 3'(i)) begin
          slot_data[i]     <= {18'd0, beat_count, marker};
          slot_kind[i]     <= KIND_CLOSING;
          slot_complete[i] <= 1'b0;
        end else if (issue_entry && fifo_write == 3'(i)) begin
          slot_data[i]     <= {54'd0, head_lane, head_vector};
          slot_kind[i]     <= head_interrupt ? KIND_INTERRUPT : KIND_DMA;
          slot_complete[i] <= 1'b0;
        end else if (returned && return_slot == 3'(i)) begin
          slot_data[i]     <= pay_rd_data[return_lane];
          slot_complete[i] <= 1'b1;
        end else if (finished && return_slot == 3'(i)) begin
          slot_complete[i] <= 1'b1;
        end else if (send && fifo_read == 3'(i)) begin
          slot_complete[i] <= 1'b0;
        end
      end
    end
  end

  // Beat address, a full cycle for the 40-bit add
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slot_addr[i] <= '0;
      end
    end else if (tag_valid[0]) begin
      slot_addr[tag_slot[0]] <= tag_base + {32'd0, tag_index, 3'b000};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (issue_closing || issue_entry) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (send) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, issue_closing | issue_entry} - {3'd0, send};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register toward both edges
  // ---------------------------------------------------------------------------

  // The beat register loads while the edge skid count and its own beat leave
  // a skid slot free, not on the enable. The centre sees the enable a cycle
  // after the edges do, and loading on it leaves a hole inside the epoch
  // when a one-cycle stall meets the epoch's first beat.
  assign centre_enable = ready_a_centre & ready_b_centre;
  assign skid_owed     = skid_last + {1'b0, feed_last};
  assign skid_count    = skid_owed - {1'b0, centre_enable & (skid_owed != 2'd0)};
  assign send          = slot_complete[fifo_read] & ({1'b0, skid_count} + {2'b00, feed_valid} < 3'd2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid   <= 1'b0;
      feed_data    <= '0;
      feed_addr    <= '0;
      feed_kind    <= '0;
      feed_pending <= 1'b0;
    end else begin
      feed_valid   <= send;
      feed_pending <= fifo_count + {3'd0, issue_closing | issue_entry} != {3'd0, send};
      if (send) begin
        feed_data <= slot_data[fifo_read];
        feed_addr <= slot_addr[fifo_read];
        feed_kind <= slot_kind[fifo_read];
      end
    end
  end

endmodule
