// 8b/10b encoder shared by two lanes, with a running disparity for each, two cycles from symbol to code.
module encoder_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       symbol_valid,
  input  logic       symbol_lane,      // lane whose running disparity applies
  input  logic [7:0] symbol_data,
  input  logic       symbol_k,         // only the twelve defined control symbols
  output logic       code_valid,
  output logic [9:0] code              // bit 0 (a) first on the line
);

  logic [9:0] table_minus;
  logic [2:0] table_mask;
  logic       table_flip;

  // The positive form is kept as flips of the negative one, which takes
  // three flip-flops in place of ten.
  /* verilator lint_off PINCONNECTEMPTY */
  encoder_8b10b_table code_table (
    .data           (symbol_data),
    .k              (symbol_k),
    .code_minus     (table_minus),
    .code_plus      (),
    .plus_mask      (table_mask),
    .disparity_flip (table_flip)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LOOKUP STAGE
  logic       lookup_valid, lookup_lane;
  logic [9:0] lookup_minus, lookup_flips;
  logic [2:0] lookup_mask;
  logic       lookup_flip;

  always_ff @(posedge clk or posedge reset)
    if (reset) lookup_valid <= 1'b0;
    else       lookup_valid <= symbol_valid;

  always_ff @(posedge clk) begin
    lookup_lane  <= symbol_lane;
    lookup_minus <= table_minus;
    lookup_mask  <= table_mask;
    lookup_flip  <= table_flip;
  end

  // DISPARITY STAGE, positive in bit l for lane l
  logic [1:0] positive;

  assign lookup_flips = {lookup_mask[1], {2{lookup_mask[1] ^ lookup_mask[0]}}, lookup_mask[1], {6{lookup_mask[2]}}};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      positive   <= 2'b00;
      code_valid <= 1'b0;
      code       <= '0;
    end else begin
      code_valid <= lookup_valid;
      if (lookup_valid) begin
        code                  <= lookup_minus ^ ({10{positive[lookup_lane]}} & lookup_flips);
        positive[lookup_lane] <= positive[lookup_lane] ^ lookup_flip;
      end
    end

endmodule
