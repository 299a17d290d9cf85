// 8b/10b decoder shared by two lanes, with a running disparity for each and code and disparity error flags, three cycles from code to symbol.
module decoder_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       code_valid,
  input  logic       code_lane,        // lane whose running disparity applies
  input  logic [9:0] code,             // bit 0 (a) first on the line
  output logic       symbol_valid,
  output logic       symbol_lane,
  output logic [7:0] symbol_data,
  output logic       symbol_k,
  output logic       code_error,       // not a code word of either running disparity
  output logic       disparity_error   // a code word of the other running disparity only
);

  // INPUT STAGE
  logic       held_valid, held_lane;
  logic [9:0] held_code;

  always_ff @(posedge clk or posedge reset)
    if (reset) held_valid <= 1'b0;
    else       held_valid <= code_valid;

  always_ff @(posedge clk) begin
    held_lane <= code_lane;
    held_code <= code;
  end

  // SUB-BLOCKS
  logic       a, b, c, d, e, i;
  logic [5:0] six;
  logic [3:0] four;
  logic [2:0] six_ones, four_ones;

  assign {a, b, c, d, e, i} = {held_code[0], held_code[1], held_code[2], held_code[3], held_code[4], held_code[5]};
  assign six       = {a, b, c, d, e, i};
  assign four      = {held_code[6], held_code[7], held_code[8], held_code[9]};
  assign six_ones  = 3'(a) + 3'(b) + 3'(c) + 3'(d) + 3'(e) + 3'(i);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  // DATA
  // Only code words are decoded exactly. Any other word gives whatever data
  // the logic makes of it, because its error flag voids the symbol.
  logic [4:0] x;
  logic [2:0] y;
  logic       k28, k28_plus;

  always_comb begin
    x = {e, d, c, b, a};
    case (six)
      6'b011000, 6'b100111:             x = 5'd0;
      6'b011101, 6'b100010:             x = 5'd1;
      6'b010010, 6'b101101:             x = 5'd2;
      6'b001010, 6'b110101:             x = 5'd4;
      6'b000111:                        x = 5'd7;
      6'b000110, 6'b111001:             x = 5'd8;
      6'b010111, 6'b101000:             x = 5'd15;
      6'b011011, 6'b100100:             x = 5'd16;
      6'b000101:                        x = 5'd23;
      6'b001100, 6'b110011:             x = 5'd24;
      6'b001001:                        x = 5'd27;
      6'b110000:                        x = 5'd28;
      6'b010001:                        x = 5'd29;
      6'b100001:                        x = 5'd30;
      6'b010100, 6'b101011:             x = 5'd31;
      default: ;
    endcase
  end

  // K28 is the only code word with c, d, e and i equal, and at positive
  // disparity its balanced 4b sub-blocks are inverted.
  assign k28      = c == d && d == e && e == i;
  assign k28_plus = k28 && !c;

  always_comb
    case (k28_plus ? ~four : four)
      4'b1011, 4'b0100:                   y = 3'd0;
      4'b1001:                            y = 3'd1;
      4'b0101:                            y = 3'd2;
      4'b1100, 4'b0011:                   y = 3'd3;
      4'b1101, 4'b0010:                   y = 3'd4;
      4'b1010:                            y = 3'd5;
      4'b0110:                            y = 3'd6;
      default:                            y = 3'd7;
    endcase

  // LEGALITY AT EACH RUNNING DISPARITY
  // A 6b sub-block is balanced or carries the disparity that the running
  // disparity calls for, and the 4b sub-block must then suit the disparity
  // that the 6b sub-block leaves. The alternate A7 replaces P7 after the
  // balanced D.17, D.18 and D.20 at negative and D.11, D.13 and D.14 at
  // positive disparity (e equal to i). Kx.7 uses it after the unbalanced
  // sub-blocks with e set and i clear at negative or the reverse at positive
  // disparity, and K28.7 uses it too.
  logic balanced, six_minus, six_plus;
  logic four_minus, four_plus, p7_minus, a7_minus, p7_plus, a7_plus;
  logic after_balanced_minus, after_balanced_plus, after_flip_minus, after_flip_plus;
  logic legal_minus, legal_plus;

  assign balanced  = six_ones == 3'd3;
  assign six_minus = (balanced && six != 6'b000111) || (six_ones == 3'd4 && six != 6'b111100);
  assign six_plus  = (balanced && six != 6'b111000) || (six_ones == 3'd2 && six != 6'b000011);

  assign four_minus = four == 4'b1001 || four == 4'b0101 || four == 4'b1010 || four == 4'b0110 ||
                      four == 4'b1100 || four == 4'b1011 || four == 4'b1101;
  assign four_plus  = four == 4'b1001 || four == 4'b0101 || four == 4'b1010 || four == 4'b0110 ||
                      four == 4'b0011 || four == 4'b0100 || four == 4'b0010;
  assign p7_minus   = four == 4'b1110;
  assign a7_minus   = four == 4'b0111;
  assign p7_plus    = four == 4'b0001;
  assign a7_plus    = four == 4'b1000;

  assign after_balanced_minus = four_minus || (p7_minus && !(e && i)) || (a7_minus && e && i);
  assign after_balanced_plus  = four_plus || (p7_plus && (e || i)) || (a7_plus && !e && !i);
  assign after_flip_plus      = four_plus || (p7_plus && !k28) || (a7_plus && ((e && !i) || k28));
  assign after_flip_minus     = four_minus || (p7_minus && !k28) || (a7_minus && ((!e && i) || k28));

  assign legal_minus = six_minus && (balanced ? after_balanced_minus : after_flip_plus);
  assign legal_plus  = six_plus && (balanced ? after_balanced_plus : after_flip_minus);

  // DECODE STAGE, positive in bit l for lane l
  // The running disparity follows the received word, right or wrong.
  logic       decoded_valid, decoded_lane, decoded_positive, match_minus, match_plus, decoded_k;
  logic [1:0] running_positive;
  logic [7:0] decoded_data;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      decoded_valid    <= 1'b0;
      running_positive <= 2'b00;
    end else begin
      decoded_valid <= held_valid;
      if (held_valid) begin
        if (four_ones != 3'd2) running_positive[held_lane] <= four_ones > 3'd2;
        else if (!balanced)    running_positive[held_lane] <= six_ones > 3'd3;
      end
    end

  always_ff @(posedge clk) begin
    decoded_lane     <= held_lane;
    decoded_data     <= {y, x};
    decoded_k        <= k28 || (e != i && (four == 4'b0111 || four == 4'b1000));
    decoded_positive <= running_positive[held_lane];
    match_minus      <= legal_minus;
    match_plus       <= legal_plus;
  end

  // VERDICT STAGE
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      symbol_valid    <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      symbol_valid    <= decoded_valid;
      code_error      <= decoded_valid && !match_minus && !match_plus;
      disparity_error <= decoded_valid && (decoded_positive ? !match_plus && match_minus
                                                            : !match_minus && match_plus);
    end

  always_ff @(posedge clk) begin
    symbol_lane <= decoded_lane;
    symbol_data <= decoded_data;
    symbol_k    <= decoded_k;
  end

endmodule
