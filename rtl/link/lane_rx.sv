// Receive lane: input delay, 1:4 DDR capture and gearbox.
module lane_rx #(
  parameter int LANE = 0
) (
  input  logic       edge_clk,
  input  logic       link_clk,
  input  logic       link_reset,
  input  logic       ddr_reset,
  input  logic       rx_pad,
  input  logic [4:0] phase,            // one-hot frame phase

  // training controls, one-cycle strobes
  input  logic       tap_load,         // back to tap 0
  input  logic       tap_step,         // one tap more, at most every second cycle
  input  logic       slip,

  output logic       code_valid,       // two cycles a frame, a cycle later on lane 1
  output logic [9:0] code,             // bit 0 (a) earliest
  output logic [3:0] bit_slip,
  output logic [2:0] gearbox_phase
);

  // DELAY CONTROL
  // DELAYF moves one tap on the falling edge of MOVE, so MOVE is a one-cycle
  // pulse. The delay only ever grows from tap 0, because the cell ignores
  // MOVE at either end of its range until LOADN.
  logic load_n, move;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      load_n <= 1'b0;
      move   <= 1'b0;
    end else begin
      load_n <= !tap_load;
      move   <= tap_step;
    end

  // INPUT CELLS
  logic       delayed;
  logic [3:0] word;

  // CFLAG is left open because the training counts the taps.
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) input_delay (
    .A         (rx_pad),
    .LOADN     (load_n),
    .MOVE      (move),
    .DIRECTION (1'b0),
    .Z         (delayed),
    .CFLAG     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F capture (
    .D       (delayed),
    .SCLK    (link_clk),
    .ECLK    (edge_clk),
    .RST     (ddr_reset),
    .ALIGNWD (1'b0),
    .Q0      (word[0]),
    .Q1      (word[1]),
    .Q2      (word[2]),
    .Q3      (word[3])
  );

  // GEARBOX
  gearbox_4to10 #(
    .LANE (LANE)
  ) gearbox (
    .link_clk      (link_clk),
    .link_reset    (link_reset),
    .phase         (phase),
    .word          (word),
    .slip          (slip),
    .code_valid    (code_valid),
    .code          (code),
    .bit_slip      (bit_slip),
    .gearbox_phase (gearbox_phase)
  );

endmodule
