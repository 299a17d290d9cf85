// Four-to-ten receive gearbox taking two symbols a five-cycle frame at a bit offset set by bit slips.
module gearbox_4to10 #(
  parameter int CAPTURE_PHASE = 0,
  parameter int LANE          = 0      // lane 1 hands over each symbol a cycle after lane 0
) (
  input  logic       link_clk,
  input  logic       link_reset,
  input  logic [4:0] phase,            // one-hot, bit k in frame phase k
  input  logic [3:0] word,             // from IDDRX2F, bit 0 (Q0) earliest
  input  logic       slip,
  output logic       code_valid,       // symbol A, then symbol B two cycles later
  output logic [9:0] code,             // bit 0 (a) earliest
  output logic [3:0] bit_slip,
  output logic [2:0] gearbox_phase     // frame cycle in which the first bit of symbol A left the IDDRX2F
);

  localparam int FIRST_PHASE  = (CAPTURE_PHASE + 1 + LANE) % 5;  // symbol A taken from the window
  localparam int SECOND_PHASE = (CAPTURE_PHASE + 3 + LANE) % 5;  // symbol B

  // Symbol A starts b+19 bits back from the newest bit, and the newest word
  // left the IDDRX2F in the cycle before the capture.
  function automatic logic [2:0] start_phase(input int slip_value);
    start_phase = 3'((CAPTURE_PHASE + 20 - 1 - (slip_value + 19) / 4) % 5);
  endfunction

  function automatic logic [9:0] line_order(input logic [9:0] oldest_high);
    for (int i = 0; i < 10; i++) line_order[i] = oldest_high[9-i];
  endfunction

  // BIT OFFSET
  // A slip of b = 4w + r bits delays the stream by r bits on its way into
  // the shift register and takes the window w cycles before the capture
  // phase, which gives the same window as a 20-bit pick from a longer
  // history without its wide multiplexer. The first window after a slip
  // mixes the old and new offsets.
  logic [1:0] bit_offset, word_offset;
  logic [2:0] tail;                    // newest three bits of the last word
  logic [6:0] recent;                  // newest bit in bit 0
  logic [19:0] delayed, window;        // newest bit in bit 0
  logic       capture;

  assign {word_offset, bit_offset} = bit_slip;
  assign recent  = {tail, word[0], word[1], word[2], word[3]};
  always_comb
    case (word_offset)
      2'd0:    capture = phase[CAPTURE_PHASE];
      2'd1:    capture = phase[(CAPTURE_PHASE + 4) % 5];
      default: capture = phase[(CAPTURE_PHASE + 3) % 5];
    endcase

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      tail     <= '0;
      delayed  <= '0;
      window   <= '0;
      bit_slip <= 4'd0;
    end else begin
      tail    <= recent[2:0];
      delayed <= {delayed[15:0], recent[{1'b0, bit_offset} +: 4]};
      if (capture) window <= delayed;
      if (slip) bit_slip <= (bit_slip == 4'd9) ? 4'd0 : bit_slip + 4'd1;
    end

  // SYMBOLS
  // Symbol B is copied in the cycle before it is handed over, because a
  // slip of eight or nine bits loads the next window in that cycle. The
  // choice of symbol A is registered a cycle ahead, to keep the phase
  // decode out of the decoder's first stage.
  logic       first;
  logic [9:0] second;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      first      <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      first      <= phase[(FIRST_PHASE + 4) % 5];
      code_valid <= phase[FIRST_PHASE] || phase[SECOND_PHASE];
    end

  always_ff @(posedge link_clk) begin
    if (phase[(SECOND_PHASE + 4) % 5]) second <= line_order(window[9:0]);
    code <= first ? line_order(window[19:10]) : second;
  end

  always_comb begin
    gearbox_phase = start_phase(0);
    for (int i = 1; i < 10; i++)
      if (bit_slip == 4'(i)) gearbox_phase = start_phase(i);
  end

endmodule
