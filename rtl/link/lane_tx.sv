// Transmit lane: gearbox and 4:1 DDR output of two coded symbols a frame.
module lane_tx (
  input  logic       edge_clk,
  input  logic       link_clk,
  input  logic       link_reset,
  input  logic       ddr_reset,
  input  logic [4:0] phase,            // one-hot frame phase
  input  logic [9:0] code,             // bit 0 (a) first on the line
  input  logic       load_a,
  input  logic       load_b,
  output logic       tx_pad
);

  logic [3:0] word;

  gearbox_10to4 gearbox (
    .link_clk    (link_clk),
    .link_reset  (link_reset),
    .phase       (phase),
    .code        (code),
    .load_a      (load_a),
    .load_b      (load_b),
    .word        (word)
  );

  ODDRX2F drive (
    .SCLK (link_clk),
    .ECLK (edge_clk),
    .RST  (ddr_reset),
    .D0   (word[0]),
    .D1   (word[1]),
    .D2   (word[2]),
    .D3   (word[3]),
    .Q    (tx_pad)
  );

endmodule
