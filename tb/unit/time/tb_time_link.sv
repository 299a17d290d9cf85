// One time link with its crossing FIFO, both clocks driven by the bench, and the stamper's word select brought out.
module tb_time_link (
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
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         entry_valid,
  output logic [38:0]  entry_word,
  input  logic         entry_take,
  input  logic         entry_hold,
  output logic [9:0]   stamper_select
);

  time_link link (.*);

  assign stamper_select = link.stamper.select;

endmodule
