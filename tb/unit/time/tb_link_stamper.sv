// One link stamper, driven cycle by cycle against the model.
module tb_link_stamper (
  input  logic         link_clk,
  input  logic         link_reset,
  input  logic [31:0]  raw_ns,
  input  logic         raw_valid,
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
  output logic         time_send_valid,
  output logic [127:0] time_send_body,
  input  logic         time_receive_valid,
  input  logic [127:0] time_receive_body,
  output logic         entry_valid,
  output logic [38:0]  entry_word,
  output logic         entry_commit,
  input  logic         entry_ready,
  input  logic         entry_flushing
);

  link_stamper stamper (.*);

endmodule
