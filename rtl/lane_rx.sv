// -----------------------------------------------------------------------------
// lane_rx.sv         Receive front end of one lane
// -----------------------------------------------------------------------------

module lane_rx (
  input  logic        rx_clk,
  input  logic        stage_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  input  logic [31:0] time_gray,
  input  logic        scan_mode,

  // elastic buffer, receive side
  input  logic        flush,
  input  logic        restart_toggle,
  input  logic        word_full,
  input  logic        record_full,
  output logic        word_wr,
  output logic [31:0] word_data,
  output logic        record_valid,
  output logic [31:0] record_stamp,
  output logic [6:0]  record_words,
  output logic [2:0]  record_status,
  output logic [31:0] rx_floor,

  // status
  output logic        aligned,
  output logic        restart_wait,
  input  logic        code_error_clear,
  output logic [15:0] code_error_count,
  output logic        active
);

  logic [9:0]  sym0;
  logic [9:0]  sym1;
  logic        sym_valid;
  logic        sym_loaded;
  logic [7:0]  data0;
  logic        k0;
  logic        error0;
  logic [7:0]  data1;
  logic        k1;
  logic        error1;
  logic        decoded_valid;
  logic [31:0] time_now;
  logic        toggle_rx;
  logic        align_active;
  logic        decode_active;
  logic        frame_active;

  // Only the input register and the restart toggle's synchronizer run on the
  // free clock. The time synchronizer wakes with the window stage, three
  // edges before a start symbol reaches the framing stage takes its stamp,
  // so the stamp is the one it would be with the synchronizer never stopped.
  assign active = align_active | decode_active | frame_active;

  lane_align u_align (
    .clk         (rx_clk),
    .stage_clk   (stage_clk),
    .rst_n       (rx_rst_n),
    .rx_data     (rx_data),
    .check_valid (decoded_valid),
    .check_error (error0 | error1),
    .scan_mode   (scan_mode),
    .sym0        (sym0),
    .sym1        (sym1),
    .sym_valid   (sym_valid),
    .sym_loaded  (sym_loaded),
    .aligned     (aligned),
    .active      (align_active)
  );

  lane_decode u_decode (
    .clk        (stage_clk),
    .rst_n      (rx_rst_n),
    .sym0       (sym0),
    .sym1       (sym1),
    .sym_valid  (sym_valid),
    .sym_loaded (sym_loaded),
    .scan_mode  (scan_mode),
    .data0      (data0),
    .k0         (k0),
    .error0     (error0),
    .data1      (data1),
    .k1         (k1),
    .error1     (error1),
    .valid      (decoded_valid),
    .active     (decode_active)
  );

  lane_time_sync u_time_sync (
    .clk       (stage_clk),
    .rst_n     (rx_rst_n),
    .time_gray (time_gray),
    .time_now  (time_now)
  );

  ior_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (restart_toggle),
    .q     (toggle_rx)
  );

  lane_rx_frame u_frame (
    .clk              (stage_clk),
    .rst_n            (rx_rst_n),
    .data0            (data0),
    .k0               (k0),
    .error0           (error0),
    .data1            (data1),
    .k1               (k1),
    .error1           (error1),
    .valid            (decoded_valid),
    .time_now         (time_now),
    .scan_mode        (scan_mode),
    .flush            (flush),
    .restart_toggle   (toggle_rx),
    .word_full        (word_full),
    .record_full      (record_full),
    .word_wr          (word_wr),
    .word_data        (word_data),
    .record_valid     (record_valid),
    .record_stamp     (record_stamp),
    .record_words     (record_words),
    .record_status    (record_status),
    .rx_floor         (rx_floor),
    .restart_wait     (restart_wait),
    .code_error_clear (code_error_clear),
    .code_error_count (code_error_count),
    .active           (frame_active)
  );

endmodule
