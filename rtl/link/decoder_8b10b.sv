// 8b/10b decoder with running disparity and code and disparity error flags, three cycles from code to symbol.
module decoder_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       code_valid,
  input  logic [9:0] code,             // bit 0 (a) first on the line
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_k,
  output logic       code_error,       // not a code word of either running disparity
  output logic       disparity_error   // a code word of the other running disparity only
);

  // A 6b sub-block that is legal at a running disparity leaves a known
  // disparity for the 4b sub-block, and a few 6b values also allow or forbid
  // the alternate D.x.A7 or a control 4b. Each 6b value therefore names the
  // set of 4b sub-blocks that may follow it at either disparity, and a word
  // is a code word exactly when its 4b sub-block is in that set.
  typedef enum logic [2:0] {
    NONE,                              // not legal at this disparity
    MINUS,                             // negative before the 4b sub-block
    MINUS_A7,                          // and A7 in place of P7
    MINUS_0111,                        // and 0111 of Kx.7 as well
    PLUS,                              // positive before the 4b sub-block
    PLUS_A7,
    PLUS_1000
  } follow_t;

  function automatic logic [10:0] six_sub_block(input logic [5:0] six);
    case (six)
      6'b011000: six_sub_block = {5'd0, NONE, MINUS};
      6'b100111: six_sub_block = {5'd0, PLUS, NONE};
      6'b011101: six_sub_block = {5'd1, PLUS, NONE};
      6'b100010: six_sub_block = {5'd1, NONE, MINUS};
      6'b010010: six_sub_block = {5'd2, NONE, MINUS};
      6'b101101: six_sub_block = {5'd2, PLUS, NONE};
      6'b110001: six_sub_block = {5'd3, MINUS, PLUS};
      6'b001010: six_sub_block = {5'd4, NONE, MINUS};
      6'b110101: six_sub_block = {5'd4, PLUS, NONE};
      6'b101001: six_sub_block = {5'd5, MINUS, PLUS};
      6'b011001: six_sub_block = {5'd6, MINUS, PLUS};
      6'b000111: six_sub_block = {5'd7, NONE, PLUS};
      6'b111000: six_sub_block = {5'd7, MINUS, NONE};
      6'b000110: six_sub_block = {5'd8, NONE, MINUS};
      6'b111001: six_sub_block = {5'd8, PLUS, NONE};
      6'b100101: six_sub_block = {5'd9, MINUS, PLUS};
      6'b010101: six_sub_block = {5'd10, MINUS, PLUS};
      6'b110100: six_sub_block = {5'd11, MINUS, PLUS_A7};
      6'b001101: six_sub_block = {5'd12, MINUS, PLUS};
      6'b101100: six_sub_block = {5'd13, MINUS, PLUS_A7};
      6'b011100: six_sub_block = {5'd14, MINUS, PLUS_A7};
      6'b010111: six_sub_block = {5'd15, PLUS, NONE};
      6'b101000: six_sub_block = {5'd15, NONE, MINUS};
      6'b011011: six_sub_block = {5'd16, PLUS, NONE};
      6'b100100: six_sub_block = {5'd16, NONE, MINUS};
      6'b100011: six_sub_block = {5'd17, MINUS_A7, PLUS};
      6'b010011: six_sub_block = {5'd18, MINUS_A7, PLUS};
      6'b110010: six_sub_block = {5'd19, MINUS, PLUS};
      6'b001011: six_sub_block = {5'd20, MINUS_A7, PLUS};
      6'b101010: six_sub_block = {5'd21, MINUS, PLUS};
      6'b011010: six_sub_block = {5'd22, MINUS, PLUS};
      6'b000101: six_sub_block = {5'd23, NONE, MINUS_0111};
      6'b111010: six_sub_block = {5'd23, PLUS_1000, NONE};
      6'b001100: six_sub_block = {5'd24, NONE, MINUS};
      6'b110011: six_sub_block = {5'd24, PLUS, NONE};
      6'b100110: six_sub_block = {5'd25, MINUS, PLUS};
      6'b010110: six_sub_block = {5'd26, MINUS, PLUS};
      6'b001001: six_sub_block = {5'd27, NONE, MINUS_0111};
      6'b110110: six_sub_block = {5'd27, PLUS_1000, NONE};
      6'b001110: six_sub_block = {5'd28, MINUS, PLUS};
      6'b001111: six_sub_block = {5'd28, PLUS_A7, NONE};
      6'b110000: six_sub_block = {5'd28, NONE, MINUS_A7};
      6'b010001: six_sub_block = {5'd29, NONE, MINUS_0111};
      6'b101110: six_sub_block = {5'd29, PLUS_1000, NONE};
      6'b011110: six_sub_block = {5'd30, PLUS_1000, NONE};
      6'b100001: six_sub_block = {5'd30, NONE, MINUS_0111};
      6'b010100: six_sub_block = {5'd31, NONE, MINUS};
      6'b101011: six_sub_block = {5'd31, PLUS, NONE};
      default:   six_sub_block = {5'd0, NONE, NONE};
    endcase
  endfunction

  function automatic logic four_allowed(input follow_t follow, input logic [3:0] four);
    logic minus_set, plus_set;
    minus_set = four == 4'b1011 || four == 4'b1001 || four == 4'b0101 || four == 4'b1100 ||
                four == 4'b1101 || four == 4'b1010 || four == 4'b0110;
    plus_set  = four == 4'b0100 || four == 4'b1001 || four == 4'b0101 || four == 4'b0011 ||
                four == 4'b0010 || four == 4'b1010 || four == 4'b0110;
    case (follow)
      MINUS:      four_allowed = minus_set || four == 4'b1110;
      MINUS_A7:   four_allowed = minus_set || four == 4'b0111;
      MINUS_0111: four_allowed = minus_set || four == 4'b1110 || four == 4'b0111;
      PLUS:       four_allowed = plus_set || four == 4'b0001;
      PLUS_A7:    four_allowed = plus_set || four == 4'b1000;
      PLUS_1000:  four_allowed = plus_set || four == 4'b0001 || four == 4'b1000;
      default:    four_allowed = 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] four_decode(input logic [3:0] four);
    case (four)
      4'b1011, 4'b0100:                   four_decode = 3'd0;
      4'b1001:                            four_decode = 3'd1;
      4'b0101:                            four_decode = 3'd2;
      4'b1100, 4'b0011:                   four_decode = 3'd3;
      4'b1101, 4'b0010:                   four_decode = 3'd4;
      4'b1010:                            four_decode = 3'd5;
      4'b0110:                            four_decode = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: four_decode = 3'd7;
      default:                            four_decode = 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] ones(input logic [5:0] bits);
    ones = 0;
    for (int i = 0; i < 6; i++) ones = ones + 3'(bits[i]);
  endfunction

  // RUNNING DISPARITY AND INPUT STAGE
  // The word is registered as it arrives, so that the decode that follows
  // has a cycle of its own.
  logic [5:0] code_six;
  logic [3:0] code_four;
  logic       running_positive;
  logic       held_valid, held_positive;
  logic [9:0] held_code;

  assign code_six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign code_four = {code[6], code[7], code[8], code[9]};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      held_valid       <= 1'b0;
      running_positive <= 1'b0;
    end else begin
      held_valid <= code_valid;
      // The running disparity follows the received word, right or wrong.
      if (code_valid) begin
        if (ones({2'b00, code_four}) != 3'd2)  running_positive <= ones({2'b00, code_four}) > 3'd2;
        else if (ones(code_six) != 3'd3)       running_positive <= ones(code_six) > 3'd3;
      end
    end

  always_ff @(posedge clk) begin
    held_code     <= code;
    held_positive <= running_positive;
  end

  // DECODE STAGE
  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] x;
  follow_t    follow_minus, follow_plus;
  logic       k28, k_other;

  assign six     = {held_code[0], held_code[1], held_code[2], held_code[3], held_code[4], held_code[5]};
  assign four    = {held_code[6], held_code[7], held_code[8], held_code[9]};
  assign {x, follow_minus, follow_plus} = six_sub_block(six);
  assign k28     = (six == 6'b001111) || (six == 6'b110000);
  assign k_other = (six == 6'b111010 || six == 6'b000101 || six == 6'b110110 || six == 6'b001001 ||
                    six == 6'b101110 || six == 6'b010001 || six == 6'b011110 || six == 6'b100001) &&
                   (four == 4'b0111 || four == 4'b1000);

  logic       decoded_valid;
  logic [7:0] decoded_data;
  logic       decoded_k, decoded_positive, match_minus, match_plus;

  always_ff @(posedge clk or posedge reset)
    if (reset) decoded_valid <= 1'b0;
    else       decoded_valid <= held_valid;

  // K28 sent at positive disparity has its balanced 4B sub-blocks inverted.
  always_ff @(posedge clk) begin
    decoded_data     <= {four_decode(six == 6'b110000 ? ~four : four), x};
    decoded_k        <= k28 || k_other;
    decoded_positive <= held_positive;
    match_minus      <= four_allowed(follow_minus, four);
    match_plus       <= four_allowed(follow_plus, four);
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
    symbol_data <= decoded_data;
    symbol_k    <= decoded_k;
  end

endmodule
