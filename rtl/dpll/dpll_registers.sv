// Arith-domain register block of the DPLL engines.
module dpll_registers (
  input  logic        arith_clk,
  input  logic        arith_reset,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,       // fields use bits 18:0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  output logic [5:0]  kp,
  output logic [5:0]  ki,
  output logic [2:0]  last_stage,
  output logic [15:0] recentre_limit,

  output logic [4:0]  state_channel,
  input  logic [2:0]  state_stage,          // at most three cycles after state_channel
  input  logic [23:0] state_integral_high
);

  // DECODE
  logic is_gains;
  logic is_limit;
  logic is_state;

  assign is_gains = reg_address == 16'h0800;
  assign is_limit = reg_address == 16'h0801;
  assign is_state = reg_address >= 16'h0810 && reg_address <= 16'h082F;

  // SETTINGS
  always_ff @(posedge arith_clk or posedge arith_reset)
    if (arith_reset) begin
      kp             <= 6'd20;
      ki             <= 6'd25;
      last_stage     <= 3'd4;
      recentre_limit <= 16'd100;
    end else if (reg_valid && reg_write) begin
      if (is_gains) begin
        kp         <= reg_write_data[5:0];
        ki         <= reg_write_data[13:8];
        last_stage <= reg_write_data[18:16];
      end
      if (is_limit) recentre_limit <= reg_write_data[15:0];
    end

  // ANSWER
  // A state read waits five cycles for the engines' registered copy. Writes to
  // the state registers complete with no effect.
  logic [2:0] state_wait;

  always_ff @(posedge arith_clk or posedge arith_reset)
    if (arith_reset) begin
      state_channel <= '0;
      state_wait    <= '0;
      reg_done      <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
    end else begin
      reg_done      <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
      if (state_wait != 3'd0) begin
        state_wait <= state_wait - 3'd1;
        if (state_wait == 3'd1) begin
          reg_done      <= 1'b1;
          reg_read_data <= {state_integral_high, 5'd0, state_stage};
        end
      end else if (reg_valid && is_state && !reg_write) begin
        state_channel <= reg_address[4:0] - 5'h10;
        state_wait    <= 3'd5;
      end else if (reg_valid && (is_gains || is_limit || is_state)) begin
        reg_done <= 1'b1;
        if (!reg_write)
          reg_read_data <= is_gains ? {13'd0, last_stage, 2'd0, ki, 2'd0, kp} : {16'd0, recentre_limit};
      end
    end

endmodule
