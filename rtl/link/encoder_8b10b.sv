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

  logic [9:0] table_minus, table_plus;
  logic       table_flip;

  encoder_8b10b_table code_table (
    .data           (symbol_data),
    .k              (symbol_k),
    .code_minus     (table_minus),
    .code_plus      (table_plus),
    .disparity_flip (table_flip)
  );

  // LOOKUP STAGE
  logic       lookup_valid, lookup_lane;
  logic [9:0] lookup_minus, lookup_plus;
  logic       lookup_flip;

  always_ff @(posedge clk or posedge reset)
    if (reset) lookup_valid <= 1'b0;
    else       lookup_valid <= symbol_valid;

  always_ff @(posedge clk) begin
    lookup_lane  <= symbol_lane;
    lookup_minus <= table_minus;
    lookup_plus  <= table_plus;
    lookup_flip  <= table_flip;
  end

  // DISPARITY STAGE, positive in bit l for lane l
  logic [1:0] positive;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      positive   <= 2'b00;
      code_valid <= 1'b0;
      code       <= '0;
    end else begin
      code_valid <= lookup_valid;
      if (lookup_valid) begin
        code                  <= positive[lookup_lane] ? lookup_plus : lookup_minus;
        positive[lookup_lane] <= positive[lookup_lane] ^ lookup_flip;
      end
    end

endmodule
