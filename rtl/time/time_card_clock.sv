// Raw time and card time of the core: tick count and phase, advanced by 10 ns and the slew every cycle.
module time_card_clock (
  input  logic        core_clk,
  input  logic        core_reset,

  // servo, on its apply tick
  input  logic        apply,
  input  logic [31:0] apply_slew,         // 2^-32 ns a tick, signed
  input  logic        apply_step,
  input  logic [63:0] step_tick,
  input  logic [35:0] step_phase,

  output logic [15:0] period_tick,        // raw tick modulo 2^16
  output logic [63:0] raw_ns,
  output logic [31:0] tick,               // card tick
  output logic [31:0] slew,
  output logic [79:0] card_time,          // ns and 16 fraction bits, three ticks late

  // raw time bases of the link sides
  output logic        epoch,
  output logic        epoch_value_valid,
  output logic [31:0] epoch_value
);

  localparam logic signed [36:0] TEN = 37'sd42949672960;   // 10 ns in 2^-32 ns

  // RAW TIME
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      period_tick       <= 16'd0;
      raw_ns            <= 64'd0;
      epoch             <= 1'b0;
      epoch_value_valid <= 1'b0;
      epoch_value       <= 32'd0;
    end else begin
      period_tick <= period_tick + 16'd1;
      raw_ns   <= raw_ns + 64'd10;
      // The toggle after tick 8k is seen at 80k + 10 ns, clear of every edge
      // of a link clock on a 4 ns grid.
      if (period_tick[2:0] == 3'd0) epoch <= !epoch;
      epoch_value_valid <= period_tick[11:0] == 12'd0;
      // The value is taken when bits 11:0 of the tick are zero, so raw ns is
      // then a multiple of 8,192 and the 80 ns needs no adder.
      epoch_value       <= {raw_ns[31:13], 13'd80};
    end

  // CARD TIME
  // Three candidates of the next phase are formed at once, so that only one
  // carry chain lies in the loop. The tick count is kept as the count of the
  // tick before and the step from it, so that the wide count is not in the
  // loop either. The servo holds step_tick until its next update.
  logic [63:0]        tick_before, card_tick;
  logic [1:0]         advance;
  logic               stepped;      // the tick after a step, whose count is the step's
  logic [35:0]        phase;
  logic [19:0]        phase_before;
  logic signed [36:0] slew_plus, slew_minus;
  logic signed [36:0] next_plain, next_above, next_below;

  always_comb begin
    next_plain = $signed({1'b0, phase}) + 37'(signed'(slew));
    next_above = $signed({1'b0, phase}) + slew_minus;
    next_below = $signed({1'b0, phase}) + slew_plus;
  end

  assign card_tick = stepped ? step_tick : tick_before + 64'(advance);
  assign tick      = card_tick[31:0];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      tick_before <= 64'd0;
      advance     <= 2'd0;
      stepped     <= 1'b0;
      phase       <= 36'd0;
      slew        <= 32'd0;
      slew_plus   <= TEN;
      slew_minus  <= -TEN;
    end else begin
      tick_before <= card_tick;
      stepped     <= apply && apply_step;
      if (apply && apply_step) begin
        advance     <= 2'd0;
        phase       <= step_phase;
      end else if (!next_above[36]) begin
        advance     <= 2'd2;
        phase       <= next_above[35:0];
      end else if (next_plain[36]) begin
        advance     <= 2'd0;
        phase       <= next_below[35:0];
      end else begin
        advance     <= 2'd1;
        phase       <= next_plain[35:0];
      end
      if (apply) begin
        slew       <= apply_slew;
        slew_plus  <= 37'(signed'(apply_slew)) + TEN;
        slew_minus <= 37'(signed'(apply_slew)) - TEN;
      end
    end

  // CARD TIME IN NS, 10 n + f, of the tick before
  logic [63:0] tick_ten;
  logic [19:0] phase_high;

  always_ff @(posedge core_clk) begin
    phase_before <= phase[35:16];
    tick_ten     <= {tick_before[60:0], 3'd0} + {tick_before[62:0], 1'b0};
    phase_high   <= phase_before;
    card_time    <= {tick_ten + 64'(phase_high[19:16]), phase_high[15:0]};
  end

  // next_below is taken only when it lies within 0 to 10 ns
  logic unused;
  assign unused = next_below[36];

endmodule
