// Four DPLL engines of eight channels each, with their registers, in the arith domain.
module dpll #(
  parameter int STAGE_ZERO_UPDATES = 64
) (
  input  logic         arith_clk,
  input  logic         arith_reset,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic [1:0]   reg_status,

  // {clear, tag, channel[4:0], error[15:0], residue[47:0], increment[47:0], base[47:0]}
  input  logic         request_valid,
  input  logic [166:0] request_data,
  output logic         request_ready,

  // {tag, channel[4:0], increment[47:0]}
  output logic         answer_valid,
  output logic [53:0]  answer_data,
  input  logic         answer_ready
);

  // REGISTERS
  logic [5:0]  kp;
  logic [5:0]  ki;
  logic [2:0]  last_stage;
  logic [15:0] recentre_limit;
  logic [4:0]  state_channel;
  logic [2:0]  state_stage [4];
  logic [23:0] state_integral_high [4];

  dpll_registers registers (
    .arith_clk, .arith_reset,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .kp, .ki, .last_stage, .recentre_limit,
    .state_channel,
    .state_stage         (state_stage[0] | state_stage[1] | state_stage[2] | state_stage[3]),
    .state_integral_high (state_integral_high[0] | state_integral_high[1] | state_integral_high[2]
                          | state_integral_high[3])
  );

  // DISPATCH
  logic               request_clear;
  logic               request_tag;
  logic [4:0]         request_channel;
  logic signed [15:0] request_error;
  logic [3:0]         start_ready;
  logic [15:0]        magnitude;            // |e| - 1 for a negative e
  logic               recentre;

  assign request_clear   = request_data[166];
  assign request_tag     = request_data[165];
  assign request_channel = request_data[164:160];
  assign request_error   = request_data[159:144];
  assign request_ready   = start_ready[request_channel[4:3]];

  assign magnitude = request_error[15] ? ~request_error : request_error;
  assign recentre  = {1'b0, magnitude} + 17'(request_error[15]) > {1'b0, recentre_limit};

  // ENGINES
  logic [3:0]  finish_request;
  logic [3:0]  finish_grant;
  logic [3:0]  result_valid;
  logic [3:0]  result_ready;
  logic [2:0]  result_channel [4];
  logic        result_tag [4];
  logic [47:0] result_increment [4];

  for (genvar k = 0; k < 4; k++) begin : engine
    dpll_engine #(.STAGE_ZERO_UPDATES(STAGE_ZERO_UPDATES)) filter (
      .arith_clk, .arith_reset,
      .kp, .ki, .last_stage,
      .start_valid      (request_valid && request_channel[4:3] == 2'(k)),
      .start_ready      (start_ready[k]),
      .start_clear      (request_clear),
      .start_channel    (request_channel[2:0]),
      .start_tag        (request_tag),
      .start_recentre   (recentre),
      .start_error      (request_error),
      .start_residue    (request_data[143:96]),
      .start_increment  (request_data[95:48]),
      .start_base       (request_data[47:0]),
      .finish_request   (finish_request[k]),
      .finish_grant     (finish_grant[k]),
      .result_valid     (result_valid[k]),
      .result_ready     (result_ready[k]),
      .result_channel   (result_channel[k]),
      .result_tag       (result_tag[k]),
      .result_increment (result_increment[k]),
      .state_channel       (state_channel[2:0]),
      .state_selected      (state_channel[4:3] == 2'(k)),
      .state_stage         (state_stage[k]),
      .state_integral_high (state_integral_high[k])
    );
  end

  // ANSWERS
  // One engine at a time holds an answer, and its outputs are the only ones
  // that are not zero.
  logic [1:0] answering;

  assign finish_grant = result_valid != 4'd0 ? 4'd0 : finish_request & -finish_request;
  assign answering    = {result_valid[3] | result_valid[2], result_valid[3] | result_valid[1]};
  assign answer_valid = |result_valid;
  assign answer_data  = {result_tag[0] | result_tag[1] | result_tag[2] | result_tag[3], answering,
                         result_channel[0] | result_channel[1] | result_channel[2] | result_channel[3],
                         result_increment[0] | result_increment[1] | result_increment[2] | result_increment[3]};
  assign result_ready = answer_ready ? result_valid : 4'd0;

endmodule
