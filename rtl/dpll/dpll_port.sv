// Core side of the DPLL: phase samples out on update ticks, new increments in on apply ticks.
module dpll_port #(
  parameter int SAMPLE_AGE = 128             // D, least ticks from a sample's record tick to the update tick that takes it
) (
  input  logic         core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_reset,           // the crossings see it through their own synchronizers
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  tick,                 // the schedule repeats every 2^18 ticks
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         phase_valid,          // a phase sample completed
  input  logic [4:0]   phase_channel,
  input  logic [15:0]  phase_error,
  input  logic [47:0]  phase_residue,
  input  logic [31:0]  phase_tick,           // its record tick

  input  logic         base_valid,           // a host write of INCREMENT_HIGH
  input  logic [4:0]   base_channel,
  input  logic [47:0]  base_value,

  output logic         dpll_increment_valid,
  output logic [4:0]   dpll_increment_channel,
  output logic [47:0]  dpll_increment_value,
  output logic         phase_taken_valid,
  output logic [4:0]   phase_taken_channel,

  input  logic         arith_clk,
  input  logic         arith_reset,
  // {clear, tag, channel[4:0], error[15:0], residue[47:0], increment[47:0], base[47:0]}
  output logic         request_valid,
  output logic [166:0] request_data,
  input  logic         request_ready,
  // {tag, channel[4:0], increment[47:0]}
  input  logic         answer_valid,
  input  logic [53:0]  answer_data,
  output logic         answer_ready
);

  // SCHEDULE
  // Card time slews by repeating or skipping a tick, so an event fires on the
  // tick whose low twelve bits reach or pass its value in a step of one or two.
  logic before_update_one;
  logic before_update_two;
  logic before_apply_one;
  logic before_apply_two;
  logic update_now;
  logic apply_now;

  always_ff @(posedge core_clk) begin
    before_update_one <= tick[11:0] == 12'd4095;
    before_update_two <= tick[11:0] == 12'd4094;
    before_apply_one  <= tick[11:0] == 12'd2047;
    before_apply_two  <= tick[11:0] == 12'd2046;
  end

  assign update_now = tick[11:0] == 12'd0 && (before_update_one || before_update_two)
                   || tick[11:0] == 12'd1 && before_update_one;
  assign apply_now  = tick[11:0] == 12'd2048 && (before_apply_one || before_apply_two)
                   || tick[11:0] == 12'd2049 && before_apply_one;

  // SAMPLE AGE
  // An update tick takes a sample only if it was recorded SAMPLE_AGE ticks or
  // more before, so that the choice does not depend on the grant. Every
  // sample completes within SAMPLE_AGE - 1 ticks of its record, so the next
  // update leaves it held only when the record and the completion both lie 1
  // to SAMPLE_AGE - 1 ticks before that update tick.
  function automatic logic short_of_update(input logic [16:0] at, input logic [4:0] channel);
    logic [16:0] ahead;
    ahead = {channel, 12'd0} - at;
    return ahead != '0 && ahead < 17'(SAMPLE_AGE);
  endfunction

  logic phase_defer;

  assign phase_defer = short_of_update(phase_tick[16:0], phase_channel) && short_of_update(tick[16:0], phase_channel);

`ifndef SYNTHESIS
  // The rule needs every completion within SAMPLE_AGE - 1 ticks of its
  // record, so the simulation stops on one that comes later.
  always_ff @(posedge core_clk)
    if (!core_reset && phase_valid && tick - phase_tick >= 32'(SAMPLE_AGE))
      $error("DPLL channel %0d: a sample recorded on tick %0d completes on tick %0d", phase_channel, phase_tick, tick);
`endif

  // EVENTS AND INPUTS, ONE CYCLE LATER
  // Everything but the load itself runs a cycle behind the tick, so the
  // channel decodes start from flops.
  logic        update_event;
  logic        apply_event;
  logic [4:0]  event_channel;
  logic        event_tag;
  logic        phase_seen;
  logic        phase_seen_defer;
  logic [4:0]  phase_seen_channel;
  logic [15:0] phase_seen_error;
  logic [47:0] phase_seen_residue;
  logic        base_seen;
  logic [4:0]  base_seen_channel;
  logic [47:0] base_seen_value;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      update_event <= 1'b0;
      apply_event  <= 1'b0;
      phase_seen   <= 1'b0;
      base_seen    <= 1'b0;
    end else begin
      update_event <= update_now;
      apply_event  <= apply_now;
      phase_seen   <= phase_valid;
      base_seen    <= base_valid;
    end

  always_ff @(posedge core_clk) begin
    event_channel      <= tick[16:12];
    event_tag          <= tick[17];
    phase_seen_defer   <= phase_defer;
    phase_seen_channel <= phase_channel;
    phase_seen_error   <= phase_error;
    phase_seen_residue <= phase_residue;
    base_seen_channel  <= base_channel;
    base_seen_value    <= base_value;
  end

  // CHANNEL FLAGS
  logic [31:0] held_valid;                   // a completed sample is held
  logic [31:0] held_defer;                   // and the next update tick leaves it held
  logic [31:0] held_stale;
  logic [31:0] stale_next;
  logic [31:0] clear_pending;                // clears that found the clear register full

  // UPDATE IN FLIGHT
  // Updates of different channels never overlap, so one slot holds the update
  // from its update tick to its apply tick.
  logic        slot_active;
  logic [4:0]  slot_channel;
  logic        slot_tag;
  logic        slot_taken;                   // a sample was taken, so re-arm the detector
  logic        slot_answered;
  logic        slot_discard;                 // the host wrote the increment meanwhile
  logic [47:0] slot_value;
  logic        slot_closing;
  logic        answer_in_valid;
  logic [53:0] answer_in;
  logic        answer_match;

  assign slot_closing = apply_event && slot_active && slot_channel == event_channel;
  assign answer_match = answer_in_valid && slot_active && !slot_answered
                     && answer_in[53] == slot_tag && answer_in[52:48] == slot_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      slot_active   <= 1'b0;
      slot_channel  <= '0;
      slot_tag      <= 1'b0;
      slot_taken    <= 1'b0;
      slot_answered <= 1'b0;
      slot_discard  <= 1'b0;
    end else if (update_event) begin
      slot_active   <= 1'b1;
      slot_channel  <= event_channel;
      slot_tag      <= event_tag;
      slot_taken    <= held_valid[event_channel] && !held_defer[event_channel];
      slot_answered <= 1'b0;
      slot_discard  <= base_seen && base_seen_channel == event_channel;
    end else begin
      if (slot_closing) slot_active <= 1'b0;
      if (base_seen && base_seen_channel == slot_channel) slot_discard <= 1'b1;
      if (answer_match) slot_answered <= 1'b1;
    end

  always_ff @(posedge core_clk)
    if (!update_event && answer_match) slot_value <= answer_in[47:0];

  // LOAD
  // The load is the one output on the tick itself, with a host write of the
  // cycle before, not yet in the slot, counted in. The NCO loads one
  // increment a cycle and a host write takes it, so an apply that meets a
  // host write of any channel is dropped.
  logic loaded;

  assign dpll_increment_valid   = apply_now && slot_active && slot_channel == tick[16:12] && slot_answered
                               && !slot_discard && !(base_seen && base_seen_channel == slot_channel)
                               && !base_valid;
  assign dpll_increment_channel = slot_channel;
  assign dpll_increment_value   = slot_value;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) loaded <= 1'b0;
    else            loaded <= dpll_increment_valid;

  // The NCO's capture trails its adder by two cycles, so the detector is
  // re-armed two cycles after the load to record from the apply tick's add.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      phase_taken_valid   <= 1'b0;
      phase_taken_channel <= '0;
    end else begin
      phase_taken_valid   <= slot_closing && slot_taken;
      phase_taken_channel <= slot_channel;
    end

  // SAMPLES HELD PER CHANNEL
  // A host write makes the held sample stale, since it was recorded with the
  // old increment. With none held, the next sample to complete may have been
  // recorded before the write too, unless the detector was idle, waiting for
  // the apply tick of a taken sample.
  logic [31:0] clear_sent;
  logic [31:0] write_kept;
  logic [31:0] complete_hit;
  logic [31:0] write_hit;
  logic [31:0] update_hit;
  logic [31:0] take_hit;
  logic        disarmed;                    // the written channel's detector is not recording

  assign complete_hit = phase_seen ? 32'd1 << phase_seen_channel : '0;
  assign write_hit    = base_seen ? 32'd1 << base_seen_channel : '0;
  assign update_hit   = update_event ? 32'd1 << event_channel : '0;
  assign take_hit     = update_hit & ~held_defer;
  assign disarmed     = phase_seen && phase_seen_channel == base_seen_channel || held_valid[base_seen_channel]
                     || slot_active && slot_taken && !slot_closing && slot_channel == base_seen_channel
                        && !(update_event && event_channel == base_seen_channel);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      held_valid    <= '0;
      held_defer    <= '0;
      held_stale    <= '0;
      stale_next    <= '0;
      clear_pending <= '0;
    end else begin
      held_valid    <= complete_hit | (held_valid & ~take_hit);
      held_defer    <= phase_seen_defer ? complete_hit | (held_defer & ~update_hit)
                                        : held_defer & ~(complete_hit | update_hit);
      held_stale    <= complete_hit & (stale_next | write_hit) | ~complete_hit & (held_stale | write_hit);
      stale_next    <= ~complete_hit & (stale_next | (disarmed ? '0 : write_hit));
      clear_pending <= write_kept | (clear_pending & ~clear_sent);
    end

  // CHANNEL MEMORIES
  // A request crosses as four 48-bit words: residue, increment, base, then
  // {clear, tag, channel, error}. The memories are read on every cycle and
  // retimed, since a block RAM's output is late, and each retimed copy reads
  // zero except in the cycle of its word, so the words merge with an OR. The
  // sample is read with the update event, before that cycle's completion is
  // written. A base or increment write that meets the read of its own
  // channel discards the update in any case, so those two memories need no
  // bypass.
  (* ram_style = "block" *)
  logic [63:0] sample_memory [32];
  (* ram_style = "block", no_rw_check *)
  logic [47:0] base_memory [32];
  (* ram_style = "block", no_rw_check *)
  logic [47:0] increment_memory [32];
  logic [63:0] sample_read;
  logic [47:0] base_read;
  logic [47:0] increment_read;
  logic [4:0]  increment_address;
  logic [63:0] sample_word;
  logic [47:0] base_word;
  logic [47:0] increment_word;
  logic        send;
  logic        sending;
  logic        sent;                        // words may still be in the retimed copies
  logic [2:0]  step;                        // 1 to 4 push the four words
  logic [4:0]  sample_channel;

  always_ff @(posedge core_clk) begin
    if (phase_seen) sample_memory[phase_seen_channel] <= {phase_seen_error, phase_seen_residue};
    sample_read <= sample_memory[event_channel];
    if (!(sending && step == 3'd0)) sample_word <= '0;
    else                            sample_word <= sample_read;
  end

  always_ff @(posedge core_clk) begin
    if (base_seen) base_memory[base_seen_channel] <= base_seen_value;
    base_read <= base_memory[sample_channel];
    if (!(sending && step == 3'd2)) base_word <= '0;
    else                            base_word <= base_read;
  end

  // A host write and a load never fall in one cycle, and a load never meets
  // the read of a request, so the load takes the read's port.
  assign increment_address = loaded ? slot_channel : sample_channel;

  always_ff @(posedge core_clk)
    if (base_seen) increment_memory[base_seen_channel] <= base_seen_value;

  always_ff @(posedge core_clk) begin
    if (loaded) increment_memory[increment_address] <= slot_value;
    increment_read <= increment_memory[increment_address];
    if (!(sending && step == 3'd1)) increment_word <= '0;
    else                            increment_word <= increment_read;
  end

  // REQUESTS
  // A sample stops at the first word that the crossing refuses, which is a
  // holdover. The words already sent do no harm, because every request ends
  // with its own last word and a sample shifts in a full set. A clear is
  // loaded on the cycle after its write and waits in its own register for
  // room, behind a sample of the same cycle, so the engine sees both in the
  // order of their ticks. A write that finds the register full, which
  // happens only while the crossing is blocked, is kept in clear_pending and
  // found by a pointer that walks the channels.
  logic        sample_tag;
  logic [15:0] sample_error;
  logic        clear_valid;
  logic [4:0]  clear_channel;
  logic [4:0]  clear_scan;
  logic        clear_found;
  logic        clear_push;
  logic        push_valid;
  logic        push_ready;
  logic        push_last;
  logic [47:0] push_data;
  logic        word_valid;
  logic [48:0] word_data;

  assign send = update_event && !sending && held_valid[event_channel] && !held_defer[event_channel]
             && !held_stale[event_channel] && !clear_pending[event_channel];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      sending <= 1'b0;
      step    <= '0;
    end else if (send) begin
      sending <= 1'b1;
      step    <= '0;
    end else if (sending) begin
      sending <= step != 3'd4 && (step == 3'd0 || push_ready);
      step    <= step + 3'd1;
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) sent <= 1'b0;
    else            sent <= sending;

  always_ff @(posedge core_clk) begin
    if (update_event) begin
      sample_channel <= event_channel;
      sample_tag     <= event_tag;
    end
    if (sending && step == 3'd1) sample_error <= sample_word[63:48];
  end

  assign clear_found = !base_seen && clear_pending[clear_scan];
  assign write_kept  = base_seen && clear_valid ? write_hit : '0;
  assign clear_sent  = !clear_valid && clear_found ? 32'd1 << clear_scan : '0;
  assign clear_push  = clear_valid && !sending && !sent;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)        clear_scan <= '0;
    else if (!clear_valid) clear_scan <= clear_scan + 5'd1;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      clear_valid   <= 1'b0;
      clear_channel <= '0;
    end else if (!clear_valid) begin
      clear_valid   <= base_seen || clear_found;
      clear_channel <= base_seen ? base_seen_channel : clear_scan;
    end else if (push_ready && clear_push) begin
      clear_valid   <= 1'b0;
    end

  assign push_valid = sending ? step != 3'd0 : clear_push;
  assign push_last  = !sending || step == 3'd4;
  assign push_data  = sample_word[47:0] | increment_word | base_word
                    | (!sending ? {25'd0, 1'b1, 1'b0, clear_channel, 16'd0}
                       : step == 3'd4 ? {25'd0, 1'b0, sample_tag, sample_channel, sample_error} : 48'd0);

  cdc_fifo #(.WIDTH(49), .DEPTH_LOG2(4), .RAM_STYLE("block")) request_fifo (
    .write_clk (core_clk), .write_reset (core_reset),
    .write_valid (push_valid), .write_data ({push_last, push_data}), .write_commit (1'b0), .write_abort (1'b0),
    .write_ready (push_ready), .write_free (), .write_flushing (),
    .read_clk (arith_clk), .read_reset (arith_reset),
    .read_valid (word_valid), .read_data (word_data), .read_ready (!request_valid), .read_hold (1'b0),
    .read_level (), .read_flushing ()
  );

  // REQUEST ASSEMBLY
  // Words shift in until the last one, so a clear, which is a single word,
  // leaves the other fields as they were.
  logic [191:0] assembled;

  always_ff @(posedge arith_clk)
    if (word_valid && !request_valid) assembled <= {word_data[47:0], assembled[191:48]};

  always_ff @(posedge arith_clk or posedge arith_reset)
    if (arith_reset)                         request_valid <= 1'b0;
    else if (word_valid && !request_valid)   request_valid <= word_data[48];
    else if (request_ready)                  request_valid <= 1'b0;

  assign request_data = {assembled[166:144], assembled[47:0], assembled[95:48], assembled[143:96]};

  // ANSWERS
  cdc_fifo #(.WIDTH(54), .DEPTH_LOG2(4), .RAM_STYLE("block")) answer_fifo (
    .write_clk (arith_clk), .write_reset (arith_reset),
    .write_valid (answer_valid), .write_data (answer_data), .write_commit (1'b0), .write_abort (1'b0),
    .write_ready (answer_ready), .write_free (), .write_flushing (),
    .read_clk (core_clk), .read_reset (core_reset),
    .read_valid (answer_in_valid), .read_data (answer_in), .read_ready (1'b1), .read_hold (1'b0),
    .read_level (), .read_flushing ()
  );

endmodule
