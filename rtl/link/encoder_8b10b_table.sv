// Code words of one 8b/10b symbol for either running disparity.
module encoder_8b10b_table (
  input  logic [7:0] data,
  input  logic       k,
  output logic [9:0] code_minus,       // running disparity negative, bit 0 (a) first on the line
  output logic [9:0] code_plus,        // running disparity positive
  output logic [2:0] plus_mask,        // code_plus as flips of code_minus: 6b, 4b, g and h only
  output logic       disparity_flip    // the symbol changes the running disparity
);

  // 5B/6B TABLE, abcdei with a in the top bit, negative running disparity
  function automatic logic [5:0] six_table(input logic [4:0] x);
    case (x)
      5'd0:    six_table = 6'b100111;
      5'd1:    six_table = 6'b011101;
      5'd2:    six_table = 6'b101101;
      5'd3:    six_table = 6'b110001;
      5'd4:    six_table = 6'b110101;
      5'd5:    six_table = 6'b101001;
      5'd6:    six_table = 6'b011001;
      5'd7:    six_table = 6'b111000;
      5'd8:    six_table = 6'b111001;
      5'd9:    six_table = 6'b100101;
      5'd10:   six_table = 6'b010101;
      5'd11:   six_table = 6'b110100;
      5'd12:   six_table = 6'b001101;
      5'd13:   six_table = 6'b101100;
      5'd14:   six_table = 6'b011100;
      5'd15:   six_table = 6'b010111;
      5'd16:   six_table = 6'b011011;
      5'd17:   six_table = 6'b100011;
      5'd18:   six_table = 6'b010011;
      5'd19:   six_table = 6'b110010;
      5'd20:   six_table = 6'b001011;
      5'd21:   six_table = 6'b101010;
      5'd22:   six_table = 6'b011010;
      5'd23:   six_table = 6'b111010;
      5'd24:   six_table = 6'b110011;
      5'd25:   six_table = 6'b100110;
      5'd26:   six_table = 6'b010110;
      5'd27:   six_table = 6'b110110;
      5'd28:   six_table = 6'b001110;
      5'd29:   six_table = 6'b101110;
      5'd30:   six_table = 6'b011110;
      default: six_table = 6'b101011;
    endcase
  endfunction

  // 3B/4B TABLE, fghj with f in the top bit, negative running disparity, primary 7
  function automatic logic [3:0] four_table(input logic [2:0] y);
    case (y)
      3'd0:    four_table = 4'b1011;
      3'd1:    four_table = 4'b1001;
      3'd2:    four_table = 4'b0101;
      3'd3:    four_table = 4'b1100;
      3'd4:    four_table = 4'b1101;
      3'd5:    four_table = 4'b1010;
      3'd6:    four_table = 4'b0110;
      default: four_table = 4'b1110;
    endcase
  endfunction

  // Sub-block coded for the running disparity between the sub-blocks.
  function automatic logic [3:0] four_code(input logic [2:0] y, input logic [4:0] x,
                                           input logic positive, input logic force_alternate);
    logic alternate;
    logic [3:0] base;
    alternate = (y == 3'd7) && (force_alternate ||
                (!positive && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                ( positive && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    base = alternate ? 4'b0111 : four_table(y);
    four_code = (positive && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) ? ~base : base;
  endfunction

  function automatic logic [9:0] line_order(input logic [9:0] abcdeifghj);
    for (int i = 0; i < 10; i++) line_order[i] = abcdeifghj[9-i];
  endfunction

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six;
  logic       six_unbalanced, four_unbalanced;
  logic [9:0] minus_word, plus_word;

  assign x = data[4:0];
  assign y = data[7:5];
  assign six = six_table(x);
  assign six_unbalanced  = (x == 5'd0)  || (x == 5'd1)  || (x == 5'd2)  || (x == 5'd4)  ||
                           (x == 5'd8)  || (x == 5'd15) || (x == 5'd16) || (x == 5'd23) ||
                           (x == 5'd24) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30) ||
                           (x == 5'd31);
  assign four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);

  // Control symbols are the exact complement of their negative form. Only
  // K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7 are defined.
  logic alternate_swap;

  always_comb begin
    if (k && x == 5'd28) begin
      minus_word     = {6'b001111, four_code(y, x, 1'b1, 1'b1)};
      disparity_flip = !four_unbalanced;
    end else if (k) begin
      minus_word     = {six, 4'b1000};
      disparity_flip = 1'b0;
    end else begin
      minus_word     = {six, four_code(y, x, six_unbalanced, 1'b0)};
      disparity_flip = six_unbalanced ^ four_unbalanced;
    end
  end

  // The positive form differs from the negative one by whole sub-blocks,
  // except after the balanced D.11, D.13, D.14, D.17, D.18 and D.20, where
  // D.x.7 trades P7 for A7 or back, which flips g and h only.
  assign alternate_swap = !k && y == 3'd7 && !six_unbalanced &&
                          (x == 5'd11 || x == 5'd13 || x == 5'd14 || x == 5'd17 || x == 5'd18 || x == 5'd20);
  assign plus_mask      = {k || six_unbalanced || x == 5'd7,
                           k || ((y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7) && !alternate_swap),
                           alternate_swap};
  assign plus_word      = minus_word ^ {{6{plus_mask[2]}}, {4{plus_mask[1]}} ^ {1'b0, {2{plus_mask[0]}}, 1'b0}};

  assign code_minus = line_order(minus_word);
  assign code_plus  = line_order(plus_word);

endmodule
