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
  input  logic          phase_taken_valid,    // the DPLL took the channel's sample, record again
  input  logic [4:0]    phase_taken_channel,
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
  logic [1:0]  tick_skipping;         // low bits of the tick that follows a skip
  logic        before_apply;          // the last tick was one short of an apply tick
  logic [31:0] tick_ahead;
  logic [31:0] tick_now;
  logic        skip_early;

  // The tick moves by 0, 1 or 2 a cycle, so its two low bits show a skip.
  always_ff @(posedge core_clk) begin
    tick_early    <= tick;
    tick_ahead    <= tick_early;
    tick_now      <= tick_ahead;
    skip_early    <= tick[1:0] == tick_skipping;
  end

  // APPLY TICKS
  // Channel c takes its DPLL increment where tick mod 2^17 is 4096c + 2048.
  // The increment must be in force for the add of that tick.
  logic        apply_hit;
  logic        apply_hit_next;

  // The tick moves by 0, 1 or 2 a cycle, so 2049 after 2047 is a skip.
  assign apply_hit_next = tick[11:0] == 12'd2048 || (before_apply && tick[11:0] == 12'd2049);

  always_ff @(posedge core_clk) begin
    tick_skipping <= tick[1:0] + 2'd2;
    before_apply  <= tick[11:0] == 12'd2047;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) apply_hit <= 1'b0;
    else            apply_hit <= apply_hit_next;

  // INCREMENT LOADS
  // A DPLL answer waits for its channel's apply tick, and is dropped at any
  // other. A host write discards an answer for its channel. The host load
  // waits a cycle when an apply tick takes the load port. The load of each
  // cycle is decided a cycle ahead and registered as a channel number, so
  // that the decision does not drive the wide fan-out.
  logic        answer_valid;
  logic [4:0]  answer_channel;
  logic [47:0] answer_value;
  logic        host_valid;
  logic [4:0]  host_channel;
  logic [47:0] host_value;
  logic        apply_load;
  logic        load_valid;
  logic [4:0]  load_channel;
  logic [31:0] load_select;
  logic [47:0] load_value;

  logic        answer_valid_next;
  logic [4:0]  answer_channel_next;
  logic        host_valid_next;
  logic [4:0]  host_channel_next;
  logic        apply_load_next;
  logic        answer_cancel;         // a host load for the answer's channel is waiting

  assign answer_valid_next   = dpll_increment_valid || (answer_valid && !(apply_hit || answer_cancel));
  assign answer_channel_next = dpll_increment_valid ? dpll_increment_channel : answer_channel;
  assign host_valid_next     = host_increment_valid || (host_valid && apply_load);
  assign host_channel_next   = host_increment_valid ? host_increment_channel : host_channel;

  logic        answer_here;
  logic        host_here;

  assign answer_here     = dpll_increment_valid ? dpll_increment_channel == tick[16:12] : answer_channel == tick[16:12];
  assign host_here       = host_increment_valid ? host_increment_channel == tick[16:12]
                                                : host_valid && apply_load && host_channel == tick[16:12];
  assign apply_load_next = apply_hit_next && answer_valid_next && answer_here && !host_here;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      answer_valid  <= 1'b0;
      host_valid    <= 1'b0;
      apply_load    <= 1'b0;
      answer_cancel <= 1'b0;
      load_valid    <= 1'b0;
    end else begin
      answer_cancel <= host_valid_next && host_channel_next == answer_channel_next;
      answer_valid  <= answer_valid_next;
      host_valid    <= host_valid_next;
      apply_load    <= apply_load_next;
      load_valid    <= apply_load_next || host_valid_next;
    end

  always_ff @(posedge core_clk) begin
    answer_channel <= answer_channel_next;
    host_channel   <= host_channel_next;
    load_channel   <= apply_load_next ? tick[16:12] : host_channel_next;
    if (dpll_increment_valid) answer_value <= dpll_increment_value;
    if (host_increment_valid) host_value   <= host_increment_value;
  end

  assign load_select = load_valid ? 32'd1 << load_channel : '0;
  assign load_value  = apply_load ? answer_value : host_value;

  // STARTS
  logic        start_taken;
  logic [4:0]  start_number;
  logic [31:0] start_select;
  logic [16:0] start_due_low;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      start_taken  <= 1'b0;
      start_select <= '0;
    end else begin
      start_taken  <= start_valid;
      start_select <= start_valid ? (32'd1 << start_channel) : '0;
    end

  always_ff @(posedge core_clk) begin
    start_number  <= start_channel;
    start_due_low <= start_due;
  end

  // DUE SCAN
  // The channels compare only the low seven bits of their due tick. The full
  // due ticks are kept here, and each channel's distance to its due tick is
  // worked out again every 32 cycles, two cycles before it is written. The
  // tick moves at most 70 in that time, so a channel that is near, within
  // -126 to 1 ticks when last checked, stays where the low bits alone decide.
  // A check whose read of the due tick met a start of its channel is dropped.
  (* ram_style = "distributed" *)
  logic [16:0] due_memory [32];
  logic [4:0]  scan_channel;
  logic [31:0] scan_select;           // scan_channel, one-hot
  logic [4:0]  scan_read;             // the channel read a cycle ago
  logic [16:0] scan_due;
  logic        scan_stale;
  logic        scan_cancel;
  logic        scan_near;
  logic        start_near;
  logic [31:0] scan_write;

  // distance bits 16:1, true for -126 to 1
  function automatic logic within_reach(input logic [15:0] half);
    return (half[15:6] == 10'h3FF && half[5:0] != 6'd0) || half == 16'd0;
  endfunction

  // Bit 0 of a distance does not decide the reach.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_distance;
  logic [16:0] start_distance;
  /* verilator lint_on UNUSEDSIGNAL */

  // The start's reach is worked out from the inputs a cycle early, so that
  // it is ready from a register with the start itself.
  assign scan_distance  = tick_early[16:0] - scan_due;
  assign start_distance = tick[16:0] - start_due;

  always_ff @(posedge core_clk)
    if (start_taken) due_memory[start_number] <= start_due_low;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      scan_channel <= '0;
      scan_select  <= 32'd1;
      scan_stale   <= 1'b1;
      scan_cancel  <= 1'b1;
    end else begin
      scan_channel <= scan_channel + 5'd1;
      scan_select  <= {scan_select[30:0], scan_select[31]};
      scan_stale   <= start_taken && start_number == scan_channel;
      scan_cancel  <= scan_stale || (start_taken && start_number == scan_read);
    end

  always_ff @(posedge core_clk) begin
    scan_read  <= scan_channel;
    scan_due   <= due_memory[scan_channel];
    scan_near  <= within_reach(scan_distance[16:1]);
    start_near <= within_reach(start_distance[16:1]);
  end

  assign scan_write = scan_cancel ? '0 : {scan_select[1:0], scan_select[31:2]};   // the channel read two cycles ago

  // GRANTS AND SAMPLES
  // The DPLL port re-arms a channel one cycle after apply_hit when the
  // update took its sample. The channel then captures from the credit of
  // the apply tick's own add, which already uses the new increment.
  logic [31:0] done_select;
  logic [31:0] arm_select;
  logic [31:0] show_select;

  assign done_select = sample_done_valid ? 32'd1 << sample_done_channel : '0;
  assign arm_select  = phase_taken_valid ? 32'd1 << phase_taken_channel : '0;
  assign show_select = 32'd1 << readout_channel;

`ifndef SYNTHESIS
  // A re-arm a cycle early would capture the add before the apply tick, with
  // the old increment, and one a cycle late would miss the apply tick's
  // credit, so the simulation stops on either.
  logic       apply_last;
  logic [4:0] apply_channel;
  logic [4:0] apply_last_channel;

  always_ff @(posedge core_clk) begin
    apply_channel      <= tick[16:12];
    apply_last         <= apply_hit;
    apply_last_channel <= apply_channel;
    if (!core_reset && phase_taken_valid && !(apply_last && apply_last_channel == phase_taken_channel))
      $error("NCO channel %0d: detector re-armed off its apply tick", phase_taken_channel);
  end
`endif

  // CHANNELS
  logic [31:0] tick_shown [32];
  logic [47:0] residue_shown [32];

  for (genvar c = 0; c < 32; c++) begin : channel
    egress_nco_channel nco (
      .core_clk, .core_reset, .tick_now, .tick_next (tick_ahead[7:0]), .tick_early (tick_early[6:0]), .skip_early,
      .words          (words[3*c +: 3]),
      .start          (start_select[c]),
      .start_due      (start_due_low[6:0]),
      .start_near,
      .scan           (scan_write[c]),
      .scan_near,
      .stop           (stop[c]),
      .load           (load_select[c]),
      .load_value,
      .credit_left    (credit_left[3*c +: 3]),
      .granted        (grant[c]),
      .marked         (grant_marked[c]),
      .sample_done    (done_select[c]),
      .sample_missing (sample_done_missing),
      .arm            (arm_select[c]),
      .show           (show_select[c]),
      .tick_shown     (tick_shown[c]),
      .residue_shown  (residue_shown[c])
    );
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
