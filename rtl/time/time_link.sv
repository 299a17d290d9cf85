// One link's stamper and the crossing of its entries into the core.
module time_link (
  input  logic         link_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         link_reset,       // the crossing sees it through its own synchronizer
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0]  raw_ns,
  input  logic         raw_valid,

  // PCS
  input  logic         link_up,
  input  logic [2:0]   training_step,
  input  logic         rx_stamp,
  input  logic [2:0]   rx_stamp_phase,
  input  logic         tx_stamp,
  input  logic [2:0]   tx_stamp_phase,
  input  logic [13:0]  lane_tap,
  input  logic [7:0]   lane_bit_slip,
  input  logic [2:0]   deskew_delay,
  input  logic [15:0]  asymmetry,

  // framer
  output logic         time_send_valid,
  output logic [127:0] time_send_body,
  input  logic         time_receive_valid,
  input  logic [127:0] time_receive_body,

  // core side
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         entry_valid,
  output logic [38:0]  entry_word,
  input  logic         entry_take,
  input  logic         entry_hold       // in the middle of an entry
);

  logic        write_valid, write_commit, write_ready, write_flushing;
  logic [38:0] write_word;

  link_stamper stamper (
    .link_clk           (link_clk),
    .link_reset         (link_reset),
    .raw_ns             (raw_ns),
    .raw_valid          (raw_valid),
    .link_up            (link_up),
    .training_step      (training_step),
    .rx_stamp           (rx_stamp),
    .rx_stamp_phase     (rx_stamp_phase),
    .tx_stamp           (tx_stamp),
    .tx_stamp_phase     (tx_stamp_phase),
    .lane_tap           (lane_tap),
    .lane_bit_slip      (lane_bit_slip),
    .deskew_delay       (deskew_delay),
    .asymmetry          (asymmetry),
    .time_send_valid    (time_send_valid),
    .time_send_body     (time_send_body),
    .time_receive_valid (time_receive_valid),
    .time_receive_body  (time_receive_body),
    .entry_valid        (write_valid),
    .entry_word         (write_word),
    .entry_commit       (write_commit),
    .entry_ready        (write_ready),
    .entry_flushing     (write_flushing)
  );

  // An entry becomes visible to the core only with its last word. Eight
  // places hold a result and an event.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(39), .DEPTH_LOG2(3), .COMMIT(1'b1)) crossing (
    .write_clk      (link_clk),
    .write_reset    (link_reset),
    .write_valid    (write_valid),
    .write_data     (write_word),
    .write_commit   (write_commit),
    .write_abort    (1'b0),
    .write_ready    (write_ready),
    .write_free     (),
    .write_flushing (write_flushing),
    .read_clk       (core_clk),
    .read_reset     (core_reset),
    .read_valid     (entry_valid),
    .read_data      (entry_word),
    .read_ready     (entry_take),
    .read_hold      (entry_hold),
    .read_level     (),
    .read_flushing  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
