// Ten-to-four transmit gearbox sending the two symbols of a five-cycle frame four bits a cycle.
module gearbox_10to4 (
  input  logic       link_clk,
  input  logic       link_reset,
  input  logic [4:0] phase,            // one-hot, bit k in frame phase k
  input  logic [9:0] code,             // bit 0 (a) first on the line
  input  logic       load_a,           // code is symbol A of the next frame
  input  logic       load_b,           // code is symbol B of the next frame
  output logic [3:0] word              // to ODDRX2F, bit 0 (D0) first out
);

  // Symbol A is sent in frame phases 1 to 3 and symbol B in phases 3, 4
  // and 0, so each may be replaced once its last bits have gone.
  logic [9:0] symbol_a, symbol_b;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      symbol_a <= '0;
      symbol_b <= '0;
      word     <= '0;
    end else begin
      if (load_a) symbol_a <= code;
      if (load_b) symbol_b <= code;
      word <= ({4{phase[1]}} & symbol_a[3:0]) |
              ({4{phase[2]}} & symbol_a[7:4]) |
              ({4{phase[3]}} & {symbol_b[1:0], symbol_a[9:8]}) |
              ({4{phase[4]}} & symbol_b[5:2]) |
              ({4{phase[0]}} & symbol_b[9:6]);
    end

endmodule
