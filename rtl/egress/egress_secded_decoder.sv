// Single-error correction and double-error detection of a buffer word, two stages.
module egress_secded_decoder (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        word_valid,
  input  logic [71:0] word,          // {check, data}
  output logic        data_valid,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrected
);

  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    int count;
    int weight;
    columns = '0;
    count   = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int b = 0; b < 8; b++) if (((value >> b) & 1) != 0) weight++;
        if (weight == target && count < 64) begin
          columns[8*count +: 8] = 8'(value);
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  // syndromes of a single-bit error, data or check bit
  function automatic logic [255:0] single_syndromes();
    logic [255:0] single;
    single = '0;
    for (int j = 0; j < 64; j++) single[COLUMNS[8*j +: 8]] = 1'b1;
    for (int i = 0; i < 8; i++) single[1 << i] = 1'b1;
    return single;
  endfunction

  localparam logic [255:0] SINGLE = single_syndromes();

  // SYNDROME
  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [63:0] stage_data;
  logic        stage_valid;

  egress_secded_encoder encoder (.data(word[63:0]), .check(recomputed));

  always_ff @(posedge core_clk) begin
    syndrome   <= recomputed ^ word[71:64];
    stage_data <= word[63:0];
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) stage_valid <= 1'b0;
    else            stage_valid <= word_valid;

  // CORRECTION
  logic [63:0] flip;

  always_comb
    for (int j = 0; j < 64; j++) flip[j] = (syndrome == COLUMNS[8*j +: 8]);

  always_ff @(posedge core_clk) data <= stage_data ^ flip;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      data_valid  <= 1'b0;
      corrected   <= 1'b0;
      uncorrected <= 1'b0;
    end else begin
      data_valid  <= stage_valid;
      corrected   <= stage_valid && SINGLE[syndrome];
      uncorrected <= stage_valid && (syndrome != 8'd0) && !SINGLE[syndrome];
    end

endmodule
