// Round-robin grant of one word a cycle among channels with credit.
module egress_scheduler (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [3*32-1:0] credit_left,    // credits left, up to 7, as the NCOs last reported
  input  logic [3*32-1:0] room_left,      // grants playout can take, up to 7, reported the same way
  input  logic [31:0] withhold,           // grants that playout drops
  output logic [31:0] grant,              // one-hot, two cycles after the arbiter chose it
  output logic [4:0]  grant_channel,      // its number
  output logic [31:0] chosen,             // one-hot channel of the next cycle's grant
  output logic [4:0]  chosen_channel      // and its number
);

  // The arbiter's own loop stays beside it: the grant goes out to the
  // channels through two registers, and the counts come back through two.
  // Four grants are therefore not yet in the counts, and the arbiter takes
  // them off itself. A channel is granted only within both its credit and
  // the room that playout has for it. A grant that playout withholds is
  // still taken off for those cycles, which at worst delays the channel's
  // next choice.

  // GRANT HISTORY
  // These copies have no reset, so synthesis keeps them apart from the
  // grant that goes out. Requests are all zero during a reset, so they
  // clear on the first edges.
  logic [31:0] choice;
  logic [31:0] chosen_last = '0;       // the arbiter's choice of the cycle before
  logic [31:0] chosen_before = '0;     // and of the two cycles before that
  logic [31:0] chosen_earlier = '0;

  always_ff @(posedge core_clk) begin
    chosen_last    <= choice;
    chosen_before  <= chosen_last;
    chosen_earlier <= chosen_before;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      grant         <= '0;
      grant_channel <= '0;
    end else begin
      grant         <= chosen_last & ~withhold;
      grant_channel <= chosen_channel;
    end

  // CREDIT
  // The counts land in a register here first. The credit after the three
  // older grants in flight is worked out as at least two or exactly one, so
  // that this cycle's choice needs one gate more.
  logic [3*32-1:0] left;
  logic [31:0]     credit_sure;
  logic [31:0]     credit_unless;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) left <= '0;
    else
      for (int c = 0; c < 32; c++)
        left[3*c +: 3] <= (room_left[3*c +: 3] < credit_left[3*c +: 3]) ? room_left[3*c +: 3] : credit_left[3*c +: 3];

  always_comb
    for (int c = 0; c < 32; c++) begin
      logic [2:0] taken;
      taken = 3'(chosen_last[c]) + 3'(chosen_before[c]) + 3'(chosen_earlier[c]);
      credit_sure[c]   = left[3*c +: 3] >= taken + 3'd2;
      credit_unless[c] = left[3*c +: 3] == taken + 3'd1;
    end

  // ARBITER
  // Channels above the last choice go first. A single decrement of the
  // candidate vector gives both its lowest set bit and the mask of the bits
  // above it. The requests and the masked requests are registered, so that
  // each carry chain starts at a flip-flop.
  logic [31:0] request;
  logic [31:0] masked;
  logic [31:0] above;
  logic [32:0] masked_less;
  logic [31:0] request_less;
  logic        use_masked;
  logic [31:0] above_next;
  logic [31:0] above_kept;
  logic [31:0] request_next;

  assign masked_less  = {1'b0, masked} - 33'd1;
  assign request_less = request - 32'd1;
  assign use_masked   = !masked_less[32];    // the borrow out says masked is empty
  assign choice       = use_masked ? (masked & ~masked_less[31:0]) : (request & ~request_less);
  assign above_next   = use_masked ? ~(masked ^ masked_less[31:0]) : ~(request ^ request_less);
  assign above_kept   = (request != '0) ? above_next : above;
  assign request_next = credit_sure | (credit_unless & ~choice);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      above   <= '1;
      request <= '0;
      masked  <= '0;
    end else begin
      above   <= above_kept;
      request <= request_next;
      masked  <= request_next & above_kept;
    end

  // The next grant's number is encoded from the registered requests beside
  // the carry chain, and the chain's borrow out only picks one of the two
  // encodings. Taking it from the choice would put an OR tree behind the
  // chain, and the number drives every table address in playout. Like the
  // grant history it needs no reset.
  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [7:0] any;
    logic [1:0] low [8];
    logic [4:0] index;
    for (int k = 0; k < 8; k++) begin
      any[k] = bits[4*k +: 4] != 4'd0;
      low[k] = bits[4*k] ? 2'd0 : bits[4*k+1] ? 2'd1 : bits[4*k+2] ? 2'd2 : 2'd3;
    end
    index = '0;
    for (int k = 7; k >= 0; k--) if (any[k]) index = {3'(k), low[k]};
    return index;
  endfunction

  logic [4:0] chosen_number = '0;

  always_ff @(posedge core_clk) chosen_number <= use_masked ? lowest_index(masked) : lowest_index(request);

  assign chosen         = chosen_last;
  assign chosen_channel = chosen_number;

endmodule
