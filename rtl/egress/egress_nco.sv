// Tributary NCOs with word credits and the phase detector's capture on the cell-start credit.
module egress_nco (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [31:0]   tick,
  input  logic [3*32-1:0] words,             // W of each channel

  input  logic          start_valid,
  input  logic [4:0]    start_channel,
  input  logic [16:0]   start_due,           // low bits of a due tick less than 2^16 ticks ahead
  input  logic [31:0]   stop,

  input  logic          host_increment_valid,
  input  logic [4:0]    host_increment_channel,
  input  logic [47:0]   host_increment_value,
  input  logic          dpll_increment_valid,
  input  logic [4:0]    dpll_increment_channel,
  input  logic [47:0]   dpll_increment_value,

  output logic [3*32-1:0] credit_left,        // credits less this cycle's grant, up to 7, a cycle later
  input  logic [31:0]   grant,                // one-hot grant presented this cycle
  output logic [31:0]   grant_marked,         // the channel's next grant starts the sampled cell

  input  logic          sample_done_valid,    // sample completed or given up
  input  logic          sample_done_missing,
  input  logic [4:0]    sample_done_channel,
  input  logic [4:0]    readout_channel,      // the sample's channel, shown on the next cycle
  output logic [31:0]   readout_tick,
  output logic [47:0]   readout_residue
);

  // The NCOs run three cycles behind the card tick. Matches against the tick
  // are made ahead of time, so that a load lands on the edge before the
  // tick it belongs to, even when the tick skips a value. The state after
  // the add of tick T is what the registers hold while tick_now is T.

  // TICK PIPELINE
  logic [31:0] tick_early;
  logic [31:0] tick_skipping;         // the tick that follows a skip
  logic        before_apply;          // the last tick was one short of an apply tick
  logic [31:0] tick_ahead;
  logic [31:0] tick_now;
  logic        skip_early;

  always_ff @(posedge core_clk) begin
    tick_early    <= tick;
    tick_ahead    <= tick_early;
    tick_now      <= tick_ahead;
    skip_early    <= tick == tick_skipping;
  end

  // APPLY TICKS
  // Channel c takes its DPLL increment where tick mod 2^17 is 4096c + 2048.
  // The increment must be in force for the add of that tick, and the
  // detector may record from the credit of that tick on.
  logic        apply_hit;
  logic [4:0]  apply_channel;
  logic        arm_hit;
  logic [4:0]  arm_channel;
  logic        apply_hit_next;

  // The tick moves by 0, 1 or 2 a cycle, so 2049 after 2047 is a skip.
  assign apply_hit_next = tick[11:0] == 12'd2048 || (before_apply && tick[11:0] == 12'd2049);

  always_ff @(posedge core_clk) begin
    tick_skipping <= tick + 32'd2;
    before_apply  <= tick[11:0] == 12'd2047;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      apply_hit     <= 1'b0;
      apply_channel <= '0;
      arm_hit       <= 1'b0;
      arm_channel   <= '0;
    end else begin
      apply_hit     <= apply_hit_next;
      apply_channel <= tick[16:12];
      arm_hit       <= apply_hit;
      arm_channel   <= apply_channel;
    end

  // INCREMENT LOADS
  // A DPLL answer waits for its channel's apply tick, and is dropped at any
  // other. A host write discards an answer for its channel. The host load
  // waits a cycle when an apply tick takes the load port. The load of each
  // cycle is worked out a cycle ahead from the next state of these
  // registers, so that the channels see it from a register, for timing.
  logic        answer_valid;
  logic [4:0]  answer_channel;
  logic [47:0] answer_value;
  logic        host_valid;
  logic [4:0]  host_channel;
  logic [47:0] host_value;
  logic        apply_load;
  logic [31:0] load_select;
  logic [47:0] load_value;

  logic        answer_valid_next;
  logic [4:0]  answer_channel_next;
  logic [47:0] answer_value_next;
  logic        host_valid_next;
  logic [4:0]  host_channel_next;
  logic [47:0] host_value_next;
  logic        apply_load_next;
  logic        answer_cancel;         // a host load for the answer's channel is waiting

  assign answer_valid_next   = dpll_increment_valid || (answer_valid && !(apply_hit || answer_cancel));
  assign answer_channel_next = dpll_increment_valid ? dpll_increment_channel : answer_channel;
  assign answer_value_next   = dpll_increment_valid ? dpll_increment_value : answer_value;
  assign host_valid_next     = host_increment_valid || (host_valid && apply_load);
  assign host_channel_next   = host_increment_valid ? host_increment_channel : host_channel;
  assign host_value_next     = host_increment_valid ? host_increment_value : host_value;

  // The channel compares and the decodes are made beside each other, so
  // that the load select is a short path.
  logic        answer_here;
  logic        host_here;
  logic [31:0] tick_select;
  logic [31:0] host_select;

  assign answer_here     = dpll_increment_valid ? dpll_increment_channel == tick[16:12] : answer_channel == tick[16:12];
  assign host_here       = host_increment_valid ? host_increment_channel == tick[16:12]
                                                : host_valid && apply_load && host_channel == tick[16:12];
  assign apply_load_next = apply_hit_next && answer_valid_next && answer_here && !host_here;
  assign tick_select     = 32'd1 << tick[16:12];
  assign host_select     = host_increment_valid ? 32'd1 << host_increment_channel
                         : (host_valid && apply_load) ? 32'd1 << host_channel : 32'd0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      answer_valid <= 1'b0;
      host_valid   <= 1'b0;
      apply_load    <= 1'b0;
      answer_cancel <= 1'b0;
      load_select   <= '0;
    end else begin
      answer_cancel <= host_valid_next && host_channel_next == answer_channel_next;
      answer_valid <= answer_valid_next;
      host_valid   <= host_valid_next;
      apply_load   <= apply_load_next;
      load_select  <= apply_load_next ? tick_select : host_select;
    end

  always_ff @(posedge core_clk) begin
    answer_channel <= answer_channel_next;
    answer_value   <= answer_value_next;
    host_channel   <= host_channel_next;
    host_value     <= host_value_next;
    load_value     <= apply_load_next ? answer_value_next : host_value_next;
  end

  logic [31:0] start_select;
  logic [16:0] start_due_low;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) start_select <= '0;
    else            start_select <= start_valid ? (32'd1 << start_channel) : '0;

  always_ff @(posedge core_clk) start_due_low <= start_due;

  // CHANNELS
  logic [31:0] tick_shown [32];
  logic [47:0] residue_shown [32];

  for (genvar c = 0; c < 32; c++) begin : channel
    logic [47:0] increment;
    logic [47:0] accumulator;
    logic [48:0] sum;
    logic        waiting;
    logic        running;
    logic [16:0] due;
    logic        due_match;
    logic        due_reached;
    logic        carry;
    logic [5:0]  credits;             // a grant waits at most some 40 cycles
    logic [5:0]  credits_next;
    logic [5:0]  credit_step;
    logic [2:0]  credits_low;
    logic [2:0]  phase;
    logic        phase_zero;
    logic [2:0]  words_here;
    logic        cell_start;
    logic        armed;
    logic        pending;
    logic        marked_used;
    logic [5:0]  mark_level;          // credits held when the marked credit is next
    logic        capture;
    logic        granted;
    logic        stopping;
    logic [16:0] due_distance;
    logic        added;
    logic        marked_next;

    assign words_here  = words[3*c +: 3];
    assign granted     = grant[c];
    assign stopping    = stop[c];
    assign due_reached = waiting && due_match;

    // A distance of one means that a skip of the tick passed the due tick.
    assign due_distance = tick_early[16:0] - due;

    always_ff @(posedge core_clk)
      due_match <= !start_select[c] && due_distance[16:1] == 16'd0 && (!due_distance[0] || skip_early);
    assign sum         = {1'b0, accumulator} + {1'b0, increment};

    // increment
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) increment <= '0;
      else if (load_select[c]) increment <= load_value;

    // accumulator
    always_ff @(posedge core_clk)
      if (due_reached)  accumulator <= '0;
      else if (running) accumulator <= sum[47:0];

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        waiting <= 1'b0;
        running <= 1'b0;
        carry   <= 1'b0;
      end else begin
        // The start loads 2^48 - I, so the add of the due tick carries with a
        // residue of zero.
        carry <= !stopping && (due_reached || (running && sum[48]));
        if (stopping) begin
          waiting <= 1'b0;
          running <= 1'b0;
        end else if (start_select[c]) begin
          waiting <= 1'b1;
          running <= 1'b0;
        end else if (due_reached) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end

    always_ff @(posedge core_clk)
      if (start_select[c]) due <= start_due_low;

    // credits
    // one carry chain: the step is +1, -1 or 0
    assign credit_step  = (carry && !granted && credits != 6'h3F) ? 6'd1
                        : (!carry && granted)                     ? 6'h3F : 6'd0;
    assign credits_next = credits + credit_step;
    assign credits_low  = (credits[5:3] != 3'd0) ? 3'd7 : credits[2:0];
    assign cell_start   = carry && phase_zero;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        credits        <= '0;
        phase          <= '0;
        phase_zero     <= 1'b1;
      end else if (stopping || !running) begin
        credits        <= '0;
        phase          <= '0;
        phase_zero     <= 1'b1;
      end else begin
        credits        <= credits_next;
        if (carry) begin
          phase      <= (phase + 3'd1 >= words_here) ? 3'd0 : phase + 3'd1;
          phase_zero <= phase + 3'd1 >= words_here;
        end
      end

    // The scheduler removes the grants it has made since, so a last credit
    // is never granted twice.
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset)    credit_left[3*c +: 3] <= '0;
      else if (stopping) credit_left[3*c +: 3] <= '0;
      else               credit_left[3*c +: 3] <= (credits_low == 3'd7 || !granted) ? credits_low : credits_low - 3'd1;

    // phase detector capture
    assign capture = armed && cell_start;

    // The credits older than the captured one are the credits held less the
    // level, so the level counts only the credits earned from the capture on.
    // A credit lost to saturation is left out of both.
    assign added       = granted || credits != 6'h3F;
    assign marked_next = pending && !marked_used && credits == mark_level;

    always_ff @(posedge core_clk)
      if (capture)             mark_level <= {5'd0, added};
      else if (carry && added) mark_level <= mark_level + 6'd1;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        armed       <= 1'b0;
        pending     <= 1'b0;
        marked_used <= 1'b0;
      end else if (stopping || start_select[c]) begin
        armed       <= start_select[c];
        pending     <= 1'b0;
        marked_used <= 1'b0;
      end else begin
        if (capture) begin
          armed       <= 1'b0;
          pending     <= 1'b1;
          marked_used <= 1'b0;
        end else if (granted && marked_next) begin
          marked_used <= 1'b1;
        end
        if (sample_done_valid && sample_done_channel == 5'(c)) begin
          pending <= 1'b0;
          if (sample_done_missing) armed <= 1'b1;
        end
        if (arm_hit && arm_channel == 5'(c)) armed <= 1'b1;
      end

    assign grant_marked[c] = marked_next;

    logic [31:0] tick_at;
    logic [47:0] residue_at;

    always_ff @(posedge core_clk)
      if (capture) begin
        tick_at    <= tick_now;
        residue_at <= accumulator;
      end

    // Every channel but the one asked for shows zero, so the readout is a
    // plain OR.
    always_ff @(posedge core_clk)
      if (readout_channel == 5'(c)) begin
        tick_shown[c]    <= tick_at;
        residue_shown[c] <= residue_at;
      end else begin
        tick_shown[c]    <= '0;
        residue_shown[c] <= '0;
      end
  end

  // SAMPLE READOUT
  always_comb begin
    readout_tick    = '0;
    readout_residue = '0;
    for (int c = 0; c < 32; c++) begin
      readout_tick    = readout_tick    | tick_shown[c];
      readout_residue = readout_residue | residue_shown[c];
    end
  end

endmodule
