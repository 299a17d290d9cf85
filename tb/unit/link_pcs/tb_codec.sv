// Exhaustive and random test of the 8b/10b encoder, code table and decoder.
`timescale 1ns / 1ps
module tb_codec;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   passed = 0;
  int   failed = 0;

  // Planted fault 1 flips one bit of one code word in the random stream.
  int fault = 0;
  initial void'($value$plusargs("fault=%d", fault));

  always #4 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [9:0] line_order(input logic [9:0] abcdeifghj);
    for (int i = 0; i < 10; i++) line_order[i] = abcdeifghj[9-i];
  endfunction

  function automatic int ones(input logic [9:0] code);
    ones = 0;
    for (int i = 0; i < 10; i++) ones += code[i];
  endfunction

  // CODE TABLE
  logic [7:0] table_data;
  logic       table_k;
  logic [9:0] table_minus, table_plus;
  logic [2:0] table_mask;
  logic       table_flip;

  encoder_8b10b_table code_table (
    .data (table_data), .k (table_k),
    .code_minus (table_minus), .code_plus (table_plus), .plus_mask (table_mask), .disparity_flip (table_flip)
  );

  // Defined symbols: 256 data and 12 control.
  logic [8:0] symbols [268];
  logic [9:0] symbol_minus [268];
  logic [9:0] symbol_plus  [268];

  initial begin
    automatic int n = 0;
    for (int d = 0; d < 256; d++) symbols[n++] = {1'b0, 8'(d)};
    for (int y = 0; y < 8; y++)   symbols[n++] = {1'b1, 3'(y), 5'd28};
    symbols[n++] = {1'b1, 8'hF7};
    symbols[n++] = {1'b1, 8'hFB};
    symbols[n++] = {1'b1, 8'hFD};
    symbols[n++] = {1'b1, 8'hFE};
  end

  task automatic known(input logic [8:0] symbol, input logic [9:0] minus, input logic [9:0] plus, input string name);
    {table_k, table_data} = symbol;
    #1;
    check(table_minus == line_order(minus) && table_plus == line_order(plus), {"code table ", name});
  endtask

  // ENCODER AND DECODER
  // Both serve two lanes. The random stream alternates the lanes, each with
  // its own running disparity.
  logic       encode_valid, code_valid, decode_in_valid, symbol_valid, symbol_k, code_error, disparity_error;
  logic [7:0] encode_data, symbol_data;
  logic       encode_k, encode_lane, decode_lane, symbol_lane;
  logic [9:0] code, decode_code;

  encoder_8b10b encoder (
    .clk (clk), .reset (reset),
    .symbol_valid (encode_valid), .symbol_lane (encode_lane), .symbol_data (encode_data), .symbol_k (encode_k),
    .code_valid (code_valid), .code (code)
  );

  decoder_8b10b decoder (
    .clk (clk), .reset (reset),
    .code_valid (decode_in_valid), .code_lane (decode_lane), .code (decode_code),
    .symbol_valid (symbol_valid), .symbol_lane (symbol_lane), .symbol_data (symbol_data), .symbol_k (symbol_k),
    .code_error (code_error), .disparity_error (disparity_error)
  );

  // One word into a freshly reset decoder on one lane, after a word that
  // sets that lane's running disparity positive if asked and the other
  // lane's if not.
  task automatic decode_one(input logic lane, input logic positive, input logic [9:0] word,
                            output logic [8:0] result, output logic bad_code, output logic bad_disparity);
    reset = 1'b1;
    decode_in_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    decode_in_valid = 1'b1;
    decode_lane = positive ? lane : !lane;
    decode_code = line_order(10'b001111_1010);
    @(negedge clk);
    decode_lane = lane;
    decode_code = word;
    @(negedge clk);
    decode_in_valid = 1'b0;
    while (!(symbol_valid && symbol_lane == lane)) @(negedge clk);
    if (positive) begin
      @(negedge clk);
      while (!(symbol_valid && symbol_lane == lane)) @(negedge clk);
    end
    result        = {symbol_k, symbol_data};
    bad_code      = code_error;
    bad_disparity = disparity_error;
  endtask

  initial begin
    encode_valid = 1'b0;
    encode_data = 8'd0;
    encode_k = 1'b0;
    encode_lane = 1'b0;
    decode_in_valid = 1'b0;
    decode_lane = 1'b0;
    decode_code = 10'd0;
    #2;

    // KNOWN WORDS, abcdei fghj
    known({1'b0, 8'h00}, 10'b100111_0100, 10'b011000_1011, "D.0.0");
    known({1'b0, 8'hE7}, 10'b111000_1110, 10'b000111_0001, "D.7.7");
    known({1'b0, 8'h07}, 10'b111000_1011, 10'b000111_0100, "D.7.0");
    known({1'b0, 8'hF1}, 10'b100011_0111, 10'b100011_0001, "D.17.7");
    known({1'b0, 8'hEB}, 10'b110100_1110, 10'b110100_1000, "D.11.7");
    known({1'b0, 8'hB5}, 10'b101010_1010, 10'b101010_1010, "D.21.5");
    known({1'b0, 8'h63}, 10'b110001_1100, 10'b110001_0011, "D.3.3");
    known({1'b0, 8'h4A}, 10'b010101_0101, 10'b010101_0101, "D.10.2");
    known({1'b1, 8'hBC}, 10'b001111_1010, 10'b110000_0101, "K28.5");
    known({1'b1, 8'h7C}, 10'b001111_0011, 10'b110000_1100, "K28.3");
    known({1'b1, 8'h3C}, 10'b001111_1001, 10'b110000_0110, "K28.1");
    known({1'b1, 8'hFC}, 10'b001111_1000, 10'b110000_0111, "K28.7");
    known({1'b1, 8'hF7}, 10'b111010_1000, 10'b000101_0111, "K23.7");
    known({1'b1, 8'hFB}, 10'b110110_1000, 10'b001001_0111, "K27.7");

    // TABLE PROPERTIES
    begin
      automatic int distinct_minus = 0, distinct_plus = 0, bad_balance = 0;
      for (int i = 0; i < 268; i++) begin
        {table_k, table_data} = symbols[i];
        #1;
        symbol_minus[i] = table_minus;
        symbol_plus[i]  = table_plus;
        if (!(ones(table_minus) == 5 || ones(table_minus) == 6)) bad_balance++;
        if (!(ones(table_plus) == 5 || ones(table_plus) == 4))   bad_balance++;
        if (table_flip != (ones(table_minus) != 5))              bad_balance++;
      end
      for (int i = 0; i < 268; i++) begin
        automatic bit unique_minus = 1, unique_plus = 1;
        for (int j = 0; j < 268; j++)
          if (j != i) begin
            if (symbol_minus[j] == symbol_minus[i]) unique_minus = 0;
            if (symbol_plus[j] == symbol_plus[i])   unique_plus = 0;
          end
        distinct_minus += unique_minus;
        distinct_plus  += unique_plus;
      end
      check(bad_balance == 0, "disparity of every code word is 0 or 2 with the right sign");
      check(distinct_minus == 268 && distinct_plus == 268, "268 distinct code words at each running disparity");
    end

    // EVERY WORD INTO THE DECODER
    begin
      automatic int wrong = 0;
      for (int lane = 0; lane < 2; lane++)
        for (int positive = 0; positive < 2; positive++)
          for (int w = 0; w < 1024; w++) begin
            automatic logic [8:0] result;
            automatic logic bad_code, bad_disparity;
            automatic int here = -1, other = -1;
            for (int i = 0; i < 268; i++) begin
              if ((positive != 0 ? symbol_plus[i] : symbol_minus[i]) == 10'(w)) here = i;
              if ((positive != 0 ? symbol_minus[i] : symbol_plus[i]) == 10'(w)) other = i;
            end
            decode_one(lane[0], positive[0], 10'(w), result, bad_code, bad_disparity);
            if (here >= 0) begin
              if (bad_code || bad_disparity || result != symbols[here]) wrong++;
            end else if (other >= 0) begin
              if (bad_code || !bad_disparity) wrong++;
            end else if (!bad_code || bad_disparity) wrong++;
          end
      check(wrong == 0, "decoder verdict on all 1,024 words at both running disparities on both lanes");
    end

    // RANDOM STREAM THROUGH ENCODER AND DECODER
    begin
      automatic int received = 0, mismatched = 0, errors = 0, longest_run = 0, run = 0;
      automatic int sum = 0, worst_sum = 0, stray_comma = 0;
      automatic logic last_bit = 1'b0;
      automatic logic [8:0] expected [$];
      automatic logic [8:0] coded [$];
      automatic logic [6:0] recent = 7'd0;
      automatic logic [1:0] coded_lane = 2'b00;
      reset = 1'b1;
      @(negedge clk);
      reset = 1'b0;
      fork
        begin
          for (int n = 0; n < 20000; n++) begin
            automatic logic [8:0] symbol;
            automatic int pick = $urandom_range(0, 99);
            if (pick < 3)       symbol = {1'b1, 8'hBC};
            else if (pick < 5)  symbol = {1'b1, 8'hFB};
            else if (pick < 6)  symbol = {1'b1, 8'h7C};
            else                symbol = {1'b0, 8'($urandom)};
            encode_valid = 1'b1;
            encode_lane  = n[0];
            {encode_k, encode_data} = symbol;
            expected.push_back(symbol);
            coded.push_back(symbol);
            @(negedge clk);
          end
          encode_valid = 1'b0;
        end
        begin
          while (received < 20000) begin
            @(posedge clk);
            coded_lane = {coded_lane[0], encode_lane};
            #1;
            decode_in_valid = code_valid;
            decode_lane     = coded_lane[1];
            decode_code     = code;
            if (fault == 1 && received == 10000 && code_valid) decode_code[3] = !code[3];
            // The line properties are those of lane 0's own stream.
            if (code_valid) begin
              automatic logic [8:0] this_symbol = coded.pop_front();
              if (!coded_lane[1])
              for (int i = 0; i < 10; i++) begin
                run = (code[i] == last_bit) ? run + 1 : 1;
                if (run > longest_run) longest_run = run;
                last_bit = code[i];
                sum += code[i] ? 1 : -1;
                recent = {recent[5:0], code[i]};
                // K28.5 carries the only comma, in its first seven bits
                if ((recent == 7'b0011111 || recent == 7'b1100000) && !(this_symbol == {1'b1, 8'hBC} && i == 6))
                  stray_comma++;
              end
              if (!coded_lane[1] && (sum > worst_sum || -sum > worst_sum)) worst_sum = sum < 0 ? -sum : sum;
            end
            if (symbol_valid) begin
              automatic logic [8:0] want = expected.pop_front();
              if ({symbol_k, symbol_data} != want || symbol_lane != received[0]) mismatched++;
              if (code_error || disparity_error) errors++;
              received++;
            end
          end
        end
      join
      check(mismatched == 0 && errors == 0, "20,000 random symbols through encoder and decoder, lanes alternating");
      check(longest_run <= 5, "run length at most 5");
      check(worst_sum <= 2, "running disparity within one code word");
      check(stray_comma == 0, "comma only at the start of K28.5");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "codec test failed");
    $finish;
  end

endmodule
