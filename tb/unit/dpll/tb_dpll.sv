// DPLL port and engines joined as in the top, with a second set of engines whose stages last 4^s updates.
module tb_dpll (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        arith_clk,
  input  logic        arith_reset,
  input  logic [31:0] tick,
  input  logic        fast_stages,

  input  logic        phase_valid,
  input  logic [4:0]  phase_channel,
  input  logic [15:0] phase_error,
  input  logic [47:0] phase_residue,
  input  logic [31:0] phase_tick,
  input  logic        base_valid,
  input  logic [4:0]  base_channel,
  input  logic [47:0] base_value,

  output logic        dpll_increment_valid,
  output logic [4:0]  dpll_increment_channel,
  output logic [47:0] dpll_increment_value,
  output logic        phase_taken_valid,
  output logic [4:0]  phase_taken_channel,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status
);

  logic         request_valid;
  logic [166:0] request_data;
  logic         request_ready;
  logic         answer_valid;
  logic [53:0]  answer_data;
  logic         answer_ready;

  dpll_port port (.*);

  // ENGINES
  logic         ready [2];
  logic         done [2];
  logic [31:0]  read_data [2];
  logic [1:0]   status [2];
  logic         valid [2];
  logic [53:0]  data [2];

  dpll engines (
    .arith_clk, .arith_reset,
    .reg_valid (reg_valid && !fast_stages), .reg_write, .reg_address, .reg_write_data,
    .reg_done (done[0]), .reg_read_data (read_data[0]), .reg_status (status[0]),
    .request_valid (request_valid && !fast_stages), .request_data, .request_ready (ready[0]),
    .answer_valid (valid[0]), .answer_data (data[0]), .answer_ready (answer_ready && !fast_stages)
  );

  dpll #(.STAGE_ZERO_UPDATES(1)) fast_engines (
    .arith_clk, .arith_reset,
    .reg_valid (reg_valid && fast_stages), .reg_write, .reg_address, .reg_write_data,
    .reg_done (done[1]), .reg_read_data (read_data[1]), .reg_status (status[1]),
    .request_valid (request_valid && fast_stages), .request_data, .request_ready (ready[1]),
    .answer_valid (valid[1]), .answer_data (data[1]), .answer_ready (answer_ready && fast_stages)
  );

  assign request_ready = ready[fast_stages];
  assign answer_valid  = valid[fast_stages];
  assign answer_data   = data[fast_stages];
  assign reg_done      = done[fast_stages];
  assign reg_read_data = read_data[fast_stages];
  assign reg_status    = status[fast_stages];

endmodule
