// ==========================================================================
// ior_tb_pkg.sv
// Shared tables and bookkeeping of the top bench
// ==========================================================================

`timescale 1ns/1ps

package ior_tb_pkg;

  // ------------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------------
  localparam int LANES       = 4;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_WORDS   = 32768;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_CREDITS = 16;

  localparam int OUT_DELIVER  = 0;
  localparam int OUT_CRC      = 1;
  localparam int OUT_CODE     = 2;
  localparam int OUT_FRAMING  = 3;
  localparam int OUT_ORPHAN   = 4;
  localparam int OUT_ABORT    = 5;
  localparam int OUT_HEADER   = 6;

  localparam int EDIT_NONE         = 0;
  localparam int EDIT_SOP_CODE     = 1;
  localparam int EDIT_CODE         = 2;
  localparam int EDIT_DISPARITY    = 3;
  localparam int EDIT_EXTRA_BYTE   = 4;
  localparam int EDIT_CUT_SOP      = 5;
  localparam int EDIT_CUT_STALL    = 6;
  localparam int EDIT_K23_7        = 7;
  localparam int EDIT_K28_3        = 8;
  localparam int EDIT_SKIP         = 9;
  localparam int EDIT_EMPTY        = 10;
  localparam int EDIT_K28_3_SLOT0  = 11;
  localparam int EDIT_K28_3_SLOT1  = 12;
  localparam int EDIT_ORPHAN_K28_3 = 13;
  localparam int EDIT_ORPHAN_ERROR = 14;
  localparam int EDIT_CODE_SOP     = 15;

  localparam int GAP_WAIT = 4095;

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K23_7 = 8'hF7;

  localparam int SYM_DATA      = 0;
  localparam int SYM_CONTROL   = 1;
  localparam int SYM_CODE      = 2;
  localparam int SYM_DISPARITY = 3;

  // ------------------------------------------------------------------------
  // Case tables
  // ------------------------------------------------------------------------
  logic [127:0] packet_table [MAX_PACKETS];
  logic [31:0]  word_pool    [MAX_WORDS];
  logic [107:0] beat_pool    [MAX_BEATS];
  logic [10:0]  code_table   [2048];

  int packet_count = 0;
  int lane_packets [LANES][$];

  function automatic int field_lane(int p);      return int'(packet_table[p][127:124]); endfunction
  function automatic int field_outcome(int p);   return int'(packet_table[p][123:120]); endfunction
  function automatic int field_edit(int p);      return int'(packet_table[p][119:116]); endfunction
  function automatic int field_group(int p);     return int'(packet_table[p][115:112]); endfunction
  function automatic int field_sequence(int p);  return int'(packet_table[p][111:100]); endfunction
  function automatic int field_position(int p);  return int'(packet_table[p][99:88]);   endfunction
  function automatic int field_gap(int p);       return int'(packet_table[p][87:76]);   endfunction
  function automatic int field_start(int p);     return int'(packet_table[p][75:56]);   endfunction
  function automatic int field_word(int p);      return int'(packet_table[p][55:36]);   endfunction
  function automatic int field_words(int p);     return int'(packet_table[p][35:28]);   endfunction
  function automatic int field_beat(int p);      return int'(packet_table[p][27:8]);    endfunction
  function automatic int field_beats(int p);     return int'(packet_table[p][7:0]);     endfunction

  // Every dropped packet starts a credit restart, CRC, code and header drops
  // only outside a restart wait
  function automatic bit restart_outcome(int p);
    return field_outcome(p) != OUT_DELIVER;
  endfunction

  function automatic logic [39:0] field_address(int p);
    logic [63:0] header;
    header = {word_pool[field_word(p) + 1], word_pool[field_word(p)]};
    return header[63:24];
  endfunction

  function automatic logic [7:0] wire_byte(int p, int index);
    logic [31:0] word;
    word = word_pool[field_word(p) + index / 4];
    return word[8 * (index % 4) +: 8];
  endfunction

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------
  longint core_cycle  = 0;
  longint start_base  = 0;
  int     error_count = 0;
  int     lane_capacity = 0;
  bit     trace = 1'b0;
  int     core_reset_edges = 0;

  bit     sent      [MAX_PACKETS];
  bit     acked     [MAX_PACKETS];
  bit     optional  [MAX_PACKETS];
  bit     voided    [MAX_PACKETS];
  bit     was_voided [MAX_PACKETS];
  int     first_restarts [MAX_PACKETS];
  real    sop_ns    [MAX_PACKETS];
  bit     delivered [MAX_PACKETS];
  longint sop_cycle [MAX_PACKETS];
  int     delivery_index [MAX_PACKETS];
  int     spread    [MAX_PACKETS];

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", core_cycle, text);
    if (error_count == 40)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string text);
    $display("NOTE  cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic void clear_state();
    for (int p = 0; p < MAX_PACKETS; p++) begin
      sent[p] = 1'b0;
      acked[p] = 1'b0;
      optional[p] = 1'b0;
      voided[p] = 1'b0;
      was_voided[p] = 1'b0;
      first_restarts[p] = 0;
      sop_ns[p] = 0.0;
      delivered[p] = 1'b0;
      sop_cycle[p] = 0;
      delivery_index[p] = -1;
      spread[p] = 0;
    end
  endfunction

endpackage
