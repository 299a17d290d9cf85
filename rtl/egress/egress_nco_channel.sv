// One tributary NCO: phase accumulator, word credits, due start and the phase detector's capture.
module egress_nco_channel (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [31:0] tick_now,
  input  logic [7:0]  tick_next,          // low bits of tick_now in the next cycle
  input  logic [6:0]  tick_early,
  input  logic        skip_early,         // tick_early skipped a value
  input  logic [2:0]  words,

  input  logic        start,
  input  logic [6:0]  start_due,
  input  logic        start_near,
  input  logic        scan,
  input  logic        scan_near,
  input  logic        stop,
  input  logic        load,
  input  logic [47:0] load_value,

  output logic [2:0]  credit_left,
  input  logic        granted,
  output logic        marked,

  input  logic        sample_done,
  input  logic        sample_missing,
  input  logic        arm,
  input  logic        show,
  output logic [31:0] tick_shown,
  output logic [47:0] residue_shown
);

  // The accumulator, the credits, the cell phase and the mark distance are
  // all cleared by the one signal below, so that the clear stays in the
  // flip-flops (it drives exactly 64 of them). The credit registers take no
  // reset of their own because of this. The domain reset stops the channel,
  // and the reset synchronizer holds it for two edges, which clears them.
  logic        clear;
  logic        waiting;
  logic        running;
  logic        carry;

  assign clear = stop || !running;

  // DUE START
  // Only the low bits of the due tick are compared here. The near flag,
  // kept fresh by the start and by the due scan, says that the whole
  // distance lies within -126 to 71 ticks, where the low bits alone decide.
  logic [6:0]  due;
  logic [6:0]  due_distance;
  logic        near;
  logic        due_match;
  logic        due_reached;

  always_ff @(posedge core_clk)
    if (start) due <= start_due;

  always_ff @(posedge core_clk)
    if (start)     near <= start_near;
    else if (scan) near <= scan_near;

  // A distance of one means that a skip of the tick passed the due tick.
  assign due_distance = tick_early - due;

  always_ff @(posedge core_clk)
    due_match <= !start && near && due_distance[6:1] == 6'd0 && (!due_distance[0] || skip_early);

  assign due_reached = waiting && due_match;

  // ACCUMULATOR
  logic [47:0] increment;
  logic [47:0] accumulator;
  logic [48:0] sum;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) increment <= '0;
    else if (load)  increment <= load_value;

  assign sum = {1'b0, accumulator} + {1'b0, increment};

  // Zero before the add of the due tick, whose carry is forced, so that the
  // first word is earned on the due tick with a residue of zero.
  always_ff @(posedge core_clk)
    if (clear) accumulator <= '0;
    else       accumulator <= sum[47:0];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      waiting <= 1'b0;
      running <= 1'b0;
      carry   <= 1'b0;
    end else begin
      carry <= !stop && (due_reached || (running && sum[48]));
      if (stop) begin
        waiting <= 1'b0;
        running <= 1'b0;
      end else if (start) begin
        waiting <= 1'b1;
        running <= 1'b0;
      end else if (due_reached) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end
    end

  // CREDITS
  logic [5:0] credits;                // saturates at 63
  logic [5:0] credit_step;
  logic [2:0] credits_low;
  logic [2:0] phase;                  // payload word of the cell that the next credit plays
  logic       phase_zero;
  logic       credits_full;
  logic       cell_start;

  assign credits_full = credits == 6'h3F;
  assign credit_step  = (carry && !granted && !credits_full) ? 6'd1
                      : (!carry && granted)                  ? 6'h3F : 6'd0;
  assign credits_low  = (credits[5:3] != 3'd0) ? 3'd7 : credits[2:0];
  assign cell_start   = carry && phase_zero;

  // CAPTURE AND MARK
  // The mark distance counts the credits still ahead of the captured one,
  // so the captured credit is next when it reaches zero. A capture loads it
  // from the credits held, and every grant takes one off. A capture while
  // the channel is stopped (the carry in the cycle after a restart) should
  // leave it at minus one or zero, but the clear holds it at zero, so the
  // difference is kept in the offset bit.
  logic       armed;
  logic       pending;
  logic       aging;                  // a missing cell discarded the sample, wait for its age
  logic       aged;
  logic       marked_used;
  logic [5:0] distance;
  logic       offset;
  logic       capture;

  assign capture = armed && cell_start;
  assign marked  = pending && !marked_used && distance[5:1] == 5'd0 && distance[0] == offset;

  always_ff @(posedge core_clk)
    if (clear) begin
      credits    <= '0;
      phase      <= '0;
      phase_zero <= 1'b1;
      distance   <= '0;
    end else begin
      credits  <= credits + credit_step;
      distance <= (capture ? credits : distance) - 6'(granted);
      if (carry) begin
        phase      <= (phase + 3'd1 >= words) ? 3'd0 : phase + 3'd1;
        phase_zero <= phase + 3'd1 >= words;
      end
    end

  always_ff @(posedge core_clk)
    if (capture) offset <= clear && (granted || !credits_full);

  // The scheduler removes the grants it has made since, so a last credit
  // is never granted twice.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) credit_left <= '0;
    else if (stop)  credit_left <= '0;
    else            credit_left <= (credits_low == 3'd7 || !granted) ? credits_low : credits_low - 3'd1;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      armed       <= 1'b0;
      aging       <= 1'b0;
      pending     <= 1'b0;
      marked_used <= 1'b0;
    end else if (stop || start) begin
      armed       <= start;
      aging       <= 1'b0;
      pending     <= 1'b0;
      marked_used <= 1'b0;
    end else begin
      if (capture) begin
        armed       <= 1'b0;
        pending     <= 1'b1;
        marked_used <= 1'b0;
      end else if (granted && marked) begin
        marked_used <= 1'b1;
      end
      // After a missing cell the detector records again from 128 ticks
      // after the lost record, not from the discard, because the discard
      // follows the grant and the model does not reproduce the grant's wait.
      if (sample_done) begin
        pending <= 1'b0;
        if (sample_missing) begin
          armed <= aged;
          aging <= !aged;
        end
      end
      if (aging && aged) begin
        armed <= 1'b1;
        aging <= 1'b0;
      end
      // A restart can arm the detector again before the apply tick of a
      // taken sample, and the re-arm must then leave its record alone.
      if (arm && !armed && !pending && !aging) armed <= 1'b1;
    end

  // SAMPLE
  logic [31:0] tick_at;
  logic [47:0] residue_at;

  always_ff @(posedge core_clk)
    if (capture) begin
      tick_at    <= tick_now;
      residue_at <= accumulator;
    end

  // Zero unless asked for, so that the readout is a plain OR.
  always_ff @(posedge core_clk)
    if (show) begin
      tick_shown    <= tick_at;
      residue_shown <= residue_at;
    end else begin
      tick_shown    <= '0;
      residue_shown <= '0;
    end

  // SAMPLE AGE
  // Only bit 7 of the age's low byte is looked at, taken a cycle ahead so
  // that the detector is armed in the first cycle at or after t + 128. The
  // tick moves at most two a cycle and cannot step over the 128 values with
  // bit 7 set. A discard 128 ticks or more after t would be misjudged, so
  // the simulation stops on one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] age_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign age_next = tick_next - tick_at[7:0];
  assign aged     = age_next[7];

`ifndef SYNTHESIS
  always_ff @(posedge core_clk or posedge core_reset)
    if (!core_reset && sample_done && sample_missing && tick_now - tick_at >= 32'd128)
      $error("a sample recorded on tick %0d is discarded on tick %0d", tick_at, tick_now);
`endif

endmodule
