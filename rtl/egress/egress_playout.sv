// Channel states, read points and the playout of granted words, with ring clearing.
module egress_playout (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          enable,                // slot table cleared after reset

  input  logic [31:0]   channel_enable,
  input  logic [3*32-1:0] channel_words,
  input  logic [7:0]    rearm_run,

  // host write of RING_PAGES, taken on this edge
  input  logic          pages_write,
  input  logic [4:0]    pages_channel,
  input  logic [8:0]    pages_value,           // P
  input  logic [7:0]    pages_last,            // P less one

  // requests of the merge, applied on the next edge
  input  logic          arm_valid,
  input  logic [4:0]    arm_channel,
  input  logic [4:0]    start_channel,
  input  logic [15:0]   set_sequence,          // read point of an arm or a start
  input  logic [10:0]   set_position,
  input  logic [31:0]   arm_select,            // arm, start and window re-arm, one-hot
  input  logic [31:0]   start_select,
  input  logic [31:0]   window_rearm_select,
  input  logic          stored_valid,          // a cell stored, or late or early, for the run
  input  logic          dropped_valid,
  input  logic [4:0]    run_channel,

  // state seen by the merge
  output logic [3*32-1:0]  channel_state,
  output logic [31:0]      in_play,
  input  logic [4:0]    view_channel,          // read point of one channel, registered on the next edge
  input  logic [4:0]    view_channel_next,     // view_channel of the next cycle
  output logic [15:0]   view_sequence,
  output logic [10:0]   view_position,
  output logic [8:0]    view_pages,
  output logic [8:0]    view_staged,
  output logic [3:0]    view_advances,
  output logic [8:0]    view_limit,            // P for ring positions past the next wrap

  // scheduler and NCOs
  input  logic [31:0]   grant,
  input  logic [4:0]    grant_channel,
  input  logic [31:0]   chosen,                // one-hot channel of the next cycle's grant
  input  logic [4:0]    chosen_channel,        // and its number
  input  logic [31:0]   grant_marked,
  output logic [3*32-1:0] room_left,           // grants the channel can take, up to 7, less this cycle's
  output logic [31:0]   withhold,              // the channel's grant of the next cycle is dropped
  output logic [31:0]   stop,

  // page table port B
  output logic [12:0]   table_index,
  input  logic [7:0]    table_page,

  // slot table port B
  output logic          slot_write,
  output logic [10:0]   slot_address,
  output logic          slot_data,
  input  logic          slot_valid,

  // buffer reads and the output stage
  output logic          read_valid,
  output logic          read_header,
  output logic [10:0]   read_slot,
  output logic [2:0]    read_word,
  output logic [4:0]    read_channel,
  output logic          read_marked,
  output logic          first_missing,         // two cycles after a read with its header

  output logic          play_valid,            // a cell's first word found its slot valid or empty
  output logic          play_missing,
  output logic [4:0]    play_channel,
  output logic          rearm_valid,
  output logic [4:0]    rearm_channel
);

  localparam logic [2:0] DISABLED = 3'd0;
  localparam logic [2:0] ARMED    = 3'd1;
  localparam logic [2:0] WINDOW   = 3'd2;
  localparam logic [2:0] PLAYING  = 3'd3;
  localparam logic [2:0] CLEARING = 3'd4;

  // Grants reach the slot table three cycles after the grant, and the buffer
  // in the same cycle. A merge decision made in cycle D sees the grants up to
  // D - 2 and writes the slot table at the end of D + 1, so a first word
  // granted in D - 1 still finds the cell that the decision stored.

  // Small per-channel sums are written as gates. Synthesis would build each
  // as a carry chain, and every chain costs cells to enter and leave it.
  function automatic logic [8:0] add_step(input logic [8:0] base, input logic [1:0] step);
    logic [8:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 9; i++) begin
      logic addend;
      addend = (i < 2) ? step[i] : 1'b0;
      sum[i] = base[i] ^ addend ^ carry;
      carry  = (base[i] & addend) | (base[i] & carry) | (addend & carry);
    end
    return sum;
  endfunction

  function automatic logic [5:0] take_one(input logic [5:0] base, input logic take);
    logic [5:0] result;
    logic       borrow;
    borrow = take;
    for (int i = 0; i < 6; i++) begin
      result[i] = base[i] ^ borrow;
      borrow    = borrow & !base[i];
    end
    return result;
  endfunction

  function automatic logic at_least(input logic [8:0] value, input logic [7:0] limit);
    logic below;
    logic equal;
    below = 1'b0;
    equal = !value[8];
    for (int i = 7; i >= 0; i--) begin
      below = below | (equal & !value[i] & limit[i]);
      equal = equal & (value[i] == limit[i]);
    end
    return !below;
  endfunction

  // One decoder for each request bus serves all the channels.
  function automatic logic [31:0] decode(input logic valid, input logic [4:0] number);
    logic [3:0] low;
    logic [7:0] high;
    logic [31:0] hits;
    for (int i = 0; i < 4; i++) low[i] = number[1:0] == 2'(i);
    for (int i = 0; i < 8; i++) high[i] = valid && number[4:2] == 3'(i);
    for (int c = 0; c < 32; c++) hits[c] = low[c % 4] && high[c / 4];
    return hits;
  endfunction

  function automatic logic [4:0] one_hot_index(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int c = 0; c < 32; c++) if (bits[c]) index = index | 5'(c);
    return index;
  endfunction

  // The lowest set bit's number, by groups of four, without a carry chain.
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

  // PAGE LOOKUP ENGINE
  logic [31:0] lookup_needed;
  logic [31:0] lookup_pick;
  logic [31:0] page_waiting;         // no page to grant from
  logic [5:0]  lookup_words;
  logic [2:0]  lookup_room;          // the same, up to 7
  logic        lookup_wait [2];
  logic [4:0]  lookup_wait_channel [2];
  logic        lookup_wait_bank [2];
  logic        lookup_done;
  logic [4:0]  lookup_done_channel;
  logic        lookup_done_bank;

  // CLEARING ENGINE
  logic [31:0] clear_needed;
  logic        clear_done;
  logic [4:0]  clear_done_channel;

  // GRANT PIPELINE
  logic        first_now [32];
  logic        last_now [32];
  logic [2:0]  word_now [32];
  logic [31:0] playing;
  logic [31:0] taken;
  logic [31:0] arm_take;
  logic [31:0] start_take;
  logic        grant_last;           // the granted word ends its cell
  logic        grant_crossing;       // and leaves its page
  logic [63:0] point_source;         // per channel: 0 reset, 1 grant bank, 2 merge bank
  logic [31:0] first_now_bits;
  logic [31:0] last_now_bits;
  logic [31:0] counted_bits;         // a first word now would count in the run if missing
  logic [31:0] next_ready_bits;
  logic [31:0] leave_bits;

  logic [31:0] rearm_seen;

  // PLAY RESULTS
  logic        result_valid;
  logic        result_missing;
  logic        result_counted;
  logic [4:0]  result_channel;

  logic [31:0] window_rearm_hits;
  logic [31:0] arm_hits;
  logic [31:0] start_hits;
  logic [31:0] stored_hits;
  logic [31:0] dropped_hits;
  logic [31:0] result_hits;
  logic [31:0] lookup_hits;
  logic [31:0] clear_hits;
  logic [31:0] ahead_hits;

  assign window_rearm_hits = window_rearm_select;
  assign arm_hits          = arm_select;
  assign start_hits        = start_select;
  assign stored_hits       = decode(stored_valid, run_channel);
  assign dropped_hits      = decode(dropped_valid, run_channel);
  assign result_hits       = decode(result_valid, result_channel);
  assign clear_hits        = decode(clear_done, clear_done_channel);


`ifndef SYNTHESIS
  int cycle;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) cycle <= 0;
    else            cycle <= cycle + 1;
`endif

  for (genvar c = 0; c < 32; c++) begin : channel
    logic [2:0]  state;
    logic [1:0]  source;
    logic        playing_cell;
    logic [2:0]  word;
    logic        have_page;            // the page of the start has arrived
    logic        next_ready;           // the page after the current one has arrived
    logic [5:0]  words_left;           // grants left on the current page
    logic [8:0]  run;                  // stops counting past 256
    logic        run_reached;
    logic [2:0]  words_here;
    logic        enabled;
    logic        granted;
    logic        first;
    logic        last;
    logic        leave;
    logic [8:0]  run_next;
    logic        run_reset;
    logic [1:0]  run_step;
    logic        dropped_now;
    logic        hit_stored, hit_dropped, hit_played, hit_missing, hit_counted;
    logic        page_arrives;
    logic        next_arrives;
    logic        next_taken;
    logic        next_now;
    logic [5:0]  page_words;
    logic [5:0]  words_now;
    logic [5:0]  words_next;
    logic        window_end;

    assign words_here   = channel_words[3*c +: 3];
    assign enabled      = channel_enable[c];
    assign granted      = grant[c] && state == PLAYING;
    assign first        = word == 3'd1;
    assign last         = word >= words_here;
    assign window_end   = !enabled || window_rearm_hits[c];

    // When the run is reached, or the channel is disabled, it leaves at once
    // and a cell in play is cut short.
    assign leave = state == PLAYING && (!enabled || run_reached);

    assign playing[c]    = state == PLAYING;
    assign taken[c]      = granted;
    assign first_now[c]  = first;
    assign last_now[c]   = last;
    assign word_now[c]   = word;
    assign arm_take[c]   = state == ARMED && enabled && arm_hits[c];
    assign start_take[c] = state == WINDOW && !window_end && start_hits[c];
    assign point_source[2*c +: 2] = source;
    assign next_ready_bits[c] = next_ready;
    assign leave_bits[c]      = leave;

    // local copy of REARM_RUN
    // Every channel keeps its own copy, because one register driving all 32
    // channels' run compares was a worst path out of context. The keep stops
    // synthesis from merging the copies.
    logic [7:0] run_length;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) run_length <= 8'd16;
      else            run_length <= rearm_run;

    // run of late, early and missing cells
    // The events are decoded into registers first, so the run adds from
    // local flops.
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        hit_stored  <= 1'b0;
        hit_dropped <= 1'b0;
        hit_played  <= 1'b0;
        hit_missing <= 1'b0;
        hit_counted <= 1'b0;
      end else begin
        hit_stored  <= stored_hits[c];
        hit_dropped <= dropped_hits[c];
        hit_played  <= result_hits[c] && !result_missing;
        hit_missing <= result_hits[c] && result_missing;
        hit_counted <= result_hits[c] && result_counted;
      end

    assign dropped_now = state == PLAYING && hit_dropped;
    assign run_reset   = state == PLAYING && (hit_stored || hit_played);
    assign run_step    = 2'(dropped_now) + 2'(state == PLAYING && hit_missing);
    assign run_next    = add_step(run_reset ? 9'd0 : run, run[8] ? 2'd0 : run_step);

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        run         <= '0;
        run_reached <= 1'b0;
      end else begin
        run         <= (state == PLAYING) ? run_next : 9'd0;
        run_reached <= run_length != 8'd0 && at_least(run, run_length);
      end

    // next cell known valid
    // A slot read valid before its cell's first word is granted is found
    // valid by the grant's own check too, because only the playout's clear
    // after the cell plays and the Clearing sweep clear a valid bit. The
    // start cell was stored before the start.
    logic known;                       // the next cell to start is known valid
    logic first_before;                // a first word was granted a cycle before

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        known        <= 1'b0;
        first_before <= 1'b0;
      end else begin
        first_before <= granted && first;
        if (start_take[c])                               known <= 1'b1;
        else if (state != PLAYING || (granted && first)) known <= 1'b0;
        else if (ahead_hits[c] && !first_before)         known <= 1'b1;
      end

    assign counted_bits[c] = first && !known;

    // first words at the run
    // A first word is withheld while the run, with the missing cells and
    // merge events it has not yet counted, could reach REARM_RUN. Only a
    // first word not known valid can turn out missing. Both outcomes of this
    // cycle's grant are registered a cycle ahead, so the scheduler only
    // selects. Cells stored or played in flight are not taken off, which at
    // worst withholds a safe grant.
    logic [3:0] pending;               // unknown first words and merge events the run has not counted
    logic       checked_last;          // the slot check of one reached the run a cycle before
    logic       dropped_last;          // and a late or early cell
    logic       block_granted;         // withhold if granted in this cycle
    logic       block_idle;            // and if not
    logic [3:0] pending_next;
    logic [3:0] pending_idle;          // the count if this cycle's grant does not count
    logic [2:0] word_next;
    logic       first_next, last_next;
    logic       known_kept;            // known in the next cycle, leaving out new reads
    logic [9:0] run_gap;
    logic       gap_small;
    logic [3:0] gap_low;
    logic       near;

    assign pending_next = pending_idle + 4'(granted && first && !known);
    assign known_kept   = known && !(granted && first);
    assign word_next    = leave ? 3'd1 : granted ? (last ? 3'd1 : word + 3'd1) : word;
    assign first_next   = word_next == 3'd1;
    assign last_next    = word_next >= words_here;
    assign gap_small    = run_gap[9] || run_gap[8:4] == '0;
    assign gap_low      = run_gap[9] ? 4'd0 : run_gap[3:0];
    assign near         = state == PLAYING && !leave && run_length != 8'd0 && gap_small;

    // This cycle's grant arrives late, so both of its outcomes are worked
    // out from registers and the grant only selects. reach[k] says that k
    // more counts reach the run. The count stays below 13 (checked in
    // simulation), so no sum wraps. The keep holds the four outcomes apart,
    // so that synthesis does not move the grant back into the compares.
    logic [4:0] margin;                // gap_low less pending_idle, signed
    logic [3:0] reach;
    logic       first_counts;          // this grant's next first word is not known valid
    logic       dropped_now_hit;
    logic       counts_now;            // a first word granted now is not known valid
    logic [2:0] word_granted;
    logic       first_granted, last_granted;
    logic       reach_dropped;         // reach with a grant's own count, if any, and the drop
    logic       reach_granted;         // and with the next first word's as well

    (* keep *) logic block_granted_on_grant, block_granted_on_idle;
    (* keep *) logic block_idle_on_grant, block_idle_on_idle;

    // The gap is registered beside the run, from the same next values.
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) run_gap <= 10'd16;
      else            run_gap <= 10'(rearm_run) - 10'((state == PLAYING) ? run_next : 9'd0);

    assign pending_idle    = pending + 4'(hit_dropped) - 4'(checked_last) - 4'(dropped_last);
    assign margin          = {1'b0, gap_low} - {1'b0, pending_idle};
    assign reach[0]        = margin[4] || margin == 5'd0;
    assign reach[1]        = margin[4] || margin[3:1] == 3'd0;
    assign reach[2]        = margin[4] || margin[3:2] == 2'd0 && margin[1:0] != 2'd3;
    assign reach[3]        = margin[4] || margin[3:2] == 2'd0;
    assign first_counts    = first_next && !known_kept;
    assign dropped_now_hit = dropped_hits[c];

    assign counts_now    = first && !known;
    assign word_granted  = last ? 3'd1 : word + 3'd1;
    assign first_granted = word_granted == 3'd1;
    assign last_granted  = word_granted >= words_here;
    assign reach_dropped = reach[2'(counts_now) + 2'(dropped_now_hit)];
    assign reach_granted = reach[2'(counts_now) + 2'(first_granted && !(known && !first)) + 2'(dropped_now_hit)];

    assign block_granted_on_grant = near && last_granted && reach_granted;
    assign block_granted_on_idle  = near && last && reach_dropped;
    assign block_idle_on_grant    = near && first_granted && reach_dropped;
    assign block_idle_on_idle     = near && first && reach[2'(dropped_now_hit)];

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        pending       <= '0;
        checked_last  <= 1'b0;
        dropped_last  <= 1'b0;
        block_granted <= 1'b0;
        block_idle    <= 1'b0;
      end else begin
        pending       <= pending_next;
        checked_last  <= hit_counted;
        dropped_last  <= hit_dropped;
        block_granted <= grant[c] ? block_granted_on_grant : block_granted_on_idle;
        block_idle    <= grant[c] ? block_idle_on_grant : block_idle_on_idle;
      end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
      if (!core_reset) begin
        assert (pending_next <= 4'd12) else $error("channel %0d: %0d checks pending", c, pending_next);
        assert (run_gap == 10'(run_length) - 10'(run)) else $error("channel %0d: registered gap differs", c);
        assert ((grant[c] ? block_granted_on_grant : block_granted_on_idle)
                == (near && last_next && gap_low <= pending_next + 4'(first_counts) + 4'(dropped_now_hit)))
          else $error("channel %0d: withhold when granted differs from the sum", c);
        assert ((grant[c] ? block_idle_on_grant : block_idle_on_idle)
                == (near && first_next && gap_low <= pending_next + 4'(dropped_now_hit)))
          else $error("channel %0d: withhold when idle differs from the sum", c);
      end
`endif

    assign withhold[c] = grant[c] ? block_granted : block_idle;

`ifndef SYNTHESIS
    // A missing cell reaches the run seven cycles after its first word's
    // grant, and no first word may follow it.
    int last_first;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) last_first <= 0;
      else begin
        if (granted && first) last_first <= cycle;
        if (state == PLAYING && hit_missing && run_length != 8'd0 && at_least(run_next, run_length)
            && !at_least(run, run_length))
          assert (last_first == cycle - 7 && !(granted && first))
            else $error("channel %0d: a block started after the missing cell that reaches the run", c);
        assert (!(granted && first && (run_reached || (run_length != 8'd0 && at_least(run, run_length)))))
          else $error("channel %0d: a first word granted after its run was reached", c);
      end
`endif

    // grants left on the page
    // The next page is looked up while the current one plays, so a page
    // crossing needs no wait. A page is always entered at a cell's first
    // word.
    logic       words_big;             // eight or more grants left on the page
    logic [2:0] page_left;             // grants left on the page, up to 7

    assign page_arrives = lookup_hits[c] && state == PLAYING && !have_page;
    assign next_arrives = lookup_hits[c] && state == PLAYING && have_page;
    assign next_taken   = words_left == 6'd0 && next_ready;
    assign next_now     = (next_ready && !next_taken) || next_arrives;
    assign page_words   = {words_here, 3'b000};
    assign words_now    = next_taken ? page_words : page_arrives ? lookup_words : words_left;
    assign words_next   = take_one(words_now, granted);

    // no page to grant from
    // Registered from the next values of the page state, so that the
    // look-up's gather over the channels starts at a flip-flop.
    logic waiting;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) waiting <= 1'b1;
      else            waiting <= start_take[c] || !(have_page || page_arrives) || (words_next == 6'd0 && !next_now);

    assign page_waiting[c] = waiting;

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
      if (!core_reset)
        assert (waiting == (!have_page || (words_left == 6'd0 && !next_ready)))
          else $error("channel %0d: registered page wait differs from the page state", c);
`endif

    // Room is worked out from registers for both outcomes of this cycle's
    // grant, which then only selects.
    logic [2:0] room_idle, room_granted;

    assign room_idle    = (next_ready || next_arrives) ? 3'd7 : page_arrives ? lookup_room : page_left;
    assign room_granted = (next_ready || next_arrives || words_big) ? 3'd7 : page_left - 3'd1;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        words_big <= 1'b0;
        page_left <= '0;
      end else begin
        words_big <= words_next[5:3] != 3'd0 && !start_take[c];
        page_left <= start_take[c] ? 3'd0 : (words_next[5:3] != 3'd0) ? 3'd7 : words_next[2:0];
      end

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        state        <= DISABLED;
        source       <= 2'd0;
        playing_cell <= 1'b0;
        word         <= 3'd1;
        have_page    <= 1'b0;
        next_ready   <= 1'b0;
        words_left   <= '0;
        stop[c]      <= 1'b0;
      end else begin
        stop[c] <= leave;

        // grants
        if (granted) begin
          word <= last ? 3'd1 : word + 3'd1;
          if (first) playing_cell <= 1'b1;
          if (last) begin
            playing_cell <= 1'b0;
            source       <= 2'd1;
          end
        end

        // pages
        words_left <= words_next;
        next_ready <= next_now;
        if (page_arrives) have_page <= 1'b1;

        case (state)
          DISABLED:
            if (enable && enabled) state <= ARMED;
          ARMED:
            if (!enabled) state <= DISABLED;
            else if (arm_take[c]) begin
              state  <= WINDOW;
              source <= 2'd2;
            end
          WINDOW:
            if (window_end) state <= CLEARING;
            else if (start_take[c]) begin
              state      <= PLAYING;
              source     <= 2'd2;
              have_page  <= 1'b0;
              next_ready <= 1'b0;
              words_left <= '0;
            end
          PLAYING:
            if (leave) begin
              state        <= CLEARING;
              playing_cell <= 1'b0;
              word         <= 3'd1;
            end
          default:
            if (clear_hits[c]) state <= enabled ? ARMED : DISABLED;
        endcase
      end

    // The page of the start is looked up first, then always the one after
    // the page in play.
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) lookup_needed[c] <= 1'b0;
      else if (start_take[c] || page_arrives || next_taken)
        lookup_needed[c] <= 1'b1;
      else if (lookup_pick[c])
        lookup_needed[c] <= 1'b0;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) clear_needed[c] <= 1'b0;
      else if (leave || (state == WINDOW && window_end))
        clear_needed[c] <= 1'b1;
      else if (clear_hits[c])
        clear_needed[c] <= 1'b0;

    // room for grants, up to 7, after this cycle's grant
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) room_left[3*c +: 3] <= '0;
      else if (state != PLAYING || leave) room_left[3*c +: 3] <= '0;
      else room_left[3*c +: 3] <= grant[c] ? room_granted : room_idle;

    // A re-arm by a run or at the end of the window is counted, one by
    // disabling the channel is not.
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) rearm_seen[c] <= 1'b0;
      else rearm_seen[c] <= (leave && enabled)
                         || (state == WINDOW && enabled && window_rearm_hits[c]);

    assign channel_state[3*c +: 3] = state;
    assign in_play[c]              = playing_cell;
  end

  // READ POINT TABLES
  // The read point, ring position and ring size of every channel sit in
  // distributed RAM, one write port each. The grant writes one bank and the
  // merge's arm and start the other, and each channel's source says which
  // bank holds its newest value. A write lands on the same edge as a flop
  // would, and reads are combinational, so every reader sees what flops
  // would show.
  (* ram_style = "distributed" *) logic [15:0] grant_sequence [32];
  (* ram_style = "distributed" *) logic [10:0] grant_position [32];
  (* ram_style = "distributed" *) logic [8:0]  grant_pages [32];
  (* ram_style = "distributed" *) logic [7:0]  grant_last_page [32];
  (* ram_style = "distributed" *) logic [15:0] merge_sequence [32];
  (* ram_style = "distributed" *) logic [10:0] merge_position [32];
  (* ram_style = "distributed" *) logic [8:0]  merge_pages [32];
  (* ram_style = "distributed" *) logic [7:0]  merge_last_page [32];
  (* ram_style = "distributed" *) logic [4:0]  grant_moves [32];    // {advances, page bank}
  (* ram_style = "distributed" *) logic [7:0]  page_in_bank0 [32];
  (* ram_style = "distributed" *) logic [7:0]  page_in_bank1 [32];
  (* ram_style = "distributed" *) logic [16:0] staged [32];         // {P, P less one}
  (* ram_style = "distributed" *) logic        grant_ring_end [32]; // position on the ring's last slot
  (* ram_style = "distributed" *) logic        merge_ring_end [32];
  logic [31:0] staged_written;

  function automatic logic [15:0] pick_sequence(input logic [1:0] from, input logic [15:0] grant_value,
                                                input logic [15:0] merge_value);
    return (from == 2'd2) ? merge_value : (from == 2'd1) ? grant_value : 16'd0;
  endfunction

  function automatic logic [10:0] pick_position(input logic [1:0] from, input logic [10:0] grant_value,
                                                input logic [10:0] merge_value);
    return (from == 2'd2) ? merge_value : (from == 2'd1) ? grant_value : 11'd0;
  endfunction

  function automatic logic [16:0] pick_pages(input logic [1:0] from, input logic [16:0] grant_value,
                                             input logic [16:0] merge_value);
    return (from == 2'd2) ? merge_value : (from == 2'd1) ? grant_value : {9'd1, 8'd0};
  endfunction

  function automatic logic [8:0] pick_ring(input logic [1:0] from, input logic [8:0] grant_value,
                                           input logic [8:0] merge_value);
    return (from == 2'd2) ? merge_value : (from == 2'd1) ? grant_value : 9'd1;
  endfunction

  function automatic logic [16:0] pick_staged(input logic written, input logic [16:0] value);
    return written ? value : {9'd1, 8'd0};
  endfunction

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)       staged_written <= '0;
    else if (pages_write) staged_written[pages_channel] <= 1'b1;

  always_ff @(posedge core_clk)
    if (pages_write) staged[pages_channel] <= {pages_value, pages_last};

  // STAGED SIZE
  // A staged size applies at the second wrap after its write. The first
  // wrap sets the channel's flag, a write or an arm clears it, and a write
  // wins over a wrap in the same cycle, so that wrap does not count.
  logic [31:0] wrapped;
  logic [31:0] pages_hits;
  logic [31:0] pending_hits;
  logic        written_wrapped;

  assign pages_hits = decode(pages_write, pages_channel);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) wrapped <= '0;
    else
      for (int c = 0; c < 32; c++)
        if (pages_hits[c] || arm_take[c]) wrapped[c] <= 1'b0;
        else if (pending_hits[c])         wrapped[c] <= written_wrapped;

  // MERGE BANK
  // An arm sets the read point and the ring size, a start the read point
  // only. As in the grant bank, the write lands a cycle late and readers
  // take it from its register until then.
  logic        merge_write;
  logic        arm_write;
  logic [4:0]  merge_channel;
  logic [16:0] arm_staged;
  logic        set_pending;
  logic        arm_pending;
  logic [4:0]  set_channel;
  logic [15:0] set_sequence_held;
  logic [10:0] set_position_held;
  logic [16:0] set_pages_held;
  logic        set_ring_end;

  assign arm_write     = arm_take != '0;
  assign merge_write   = arm_write || start_take != '0;
  assign merge_channel = arm_valid ? arm_channel : start_channel;
  assign arm_staged    = pick_staged(staged_written[arm_channel], staged[arm_channel]);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      set_pending <= 1'b0;
      arm_pending <= 1'b0;
    end else begin
      set_pending <= merge_write;
      arm_pending <= arm_write;
    end

  always_ff @(posedge core_clk) begin
    set_channel       <= merge_channel;
    set_sequence_held <= set_sequence;
    set_position_held <= set_position;
    set_pages_held    <= arm_staged;
    if (set_pending) begin
      merge_sequence[set_channel] <= set_sequence_held;
      merge_position[set_channel] <= set_position_held;
      merge_ring_end[set_channel] <= set_ring_end;
    end
    if (arm_pending) begin
      merge_pages[set_channel]     <= set_pages_held[16:8];
      merge_last_page[set_channel] <= set_pages_held[7:0];
    end
  end

  // A start keeps the ring size of its arm.
  assign set_ring_end = set_position_held == {arm_pending ? set_pages_held[7:0] : merge_last_page[set_channel], 3'b111};

  function automatic logic [8:0] merge_ring_at(input logic [4:0] channel_number);
    return (arm_pending && set_channel == channel_number) ? set_pages_held[16:8] : merge_pages[channel_number];
  endfunction

  // GRANT BANK
  // The record of the next cycle's grant is read a cycle early. A cell end
  // is written to its bank a cycle late, for timing, and every reader takes
  // it from its register until then, so reads still see what flops would.
  logic [1:0]  early_source;
  logic [15:0] early_sequence;
  logic [10:0] early_position;
  logic [16:0] early_pages;
  logic [4:0]  early_moves;
  logic [7:0]  early_page_0;
  logic [7:0]  early_page_1;
  logic        early_wrapped;
  logic        early_stale;

  logic [15:0] written_sequence;
  logic [10:0] written_position;
  logic [16:0] written_pages;
  logic [4:0]  written_moves;
  logic        written_ring_end;
  logic        pending;              // the written record is not yet in its bank
  logic [4:0]  pending_channel;
  logic        early_pending;

  // Both banks are read and registered, and the source picks between them
  // after the register. The one-hot choice comes from the scheduler, and its
  // gather of the source leaves no time for a select across the record in
  // the same cycle. A pending write is always a grant bank record. The ring
  // end of every record is kept beside it in its bank, because a compare
  // after the read would not fit behind the table address.
  logic [1:0]  chosen_source;
  logic        early_set;
  logic        early_arm;
  logic [15:0] early_grant_sequence;
  logic [10:0] early_grant_position;
  logic [16:0] early_grant_pages;
  logic [15:0] early_merge_sequence;
  logic [10:0] early_merge_position;
  logic [16:0] early_merge_pages;
  logic        early_grant_ring_end;
  logic        early_merge_ring_end;

  always_comb begin
    chosen_source = '0;
    for (int c = 0; c < 32; c++) chosen_source = chosen_source | ({2{chosen[c]}} & point_source[2*c +: 2]);
  end

  assign early_pending = pending && pending_channel == chosen_channel;
  assign early_set     = set_pending && set_channel == chosen_channel;
  assign early_arm     = arm_pending && set_channel == chosen_channel;

  always_ff @(posedge core_clk) begin
    early_source         <= early_pending ? 2'd1 : chosen_source;
    early_grant_sequence <= early_pending ? written_sequence : grant_sequence[chosen_channel];
    early_grant_position <= early_pending ? written_position : grant_position[chosen_channel];
    early_grant_pages    <= early_pending ? written_pages
                                          : {grant_pages[chosen_channel], grant_last_page[chosen_channel]};
    early_merge_sequence <= early_set ? set_sequence_held : merge_sequence[chosen_channel];
    early_merge_position <= early_set ? set_position_held : merge_position[chosen_channel];
    early_merge_pages    <= early_arm ? set_pages_held
                                      : {merge_pages[chosen_channel], merge_last_page[chosen_channel]};
    early_grant_ring_end <= early_pending ? written_ring_end : grant_ring_end[chosen_channel];
    early_merge_ring_end <= early_set ? set_ring_end : merge_ring_end[chosen_channel];
    early_page_0         <= page_in_bank0[chosen_channel];
    early_page_1         <= page_in_bank1[chosen_channel];
  end

  assign early_sequence = pick_sequence(early_source, early_grant_sequence, early_merge_sequence);
  assign early_position = pick_position(early_source, early_grant_position, early_merge_position);
  assign early_pages    = pick_pages(early_source, early_grant_pages, early_merge_pages);

  // The moves and the staged size are read plainly and their bypass is
  // registered beside them, so that synthesis keeps the register on the
  // data rather than moving it to the address.
  logic [4:0]  early_moves_read;
  logic [4:0]  early_moves_written;
  logic        early_moves_pending;
  logic        early_wrapped_read;
  logic        early_wrapped_written;
  logic [16:0] early_staged_read;
  logic        early_staged_written;
  logic [16:0] early_staged_new;
  logic        early_staged_pending;

  always_ff @(posedge core_clk) begin
    early_moves_read     <= grant_moves[chosen_channel];
    early_moves_written  <= written_moves;
    early_moves_pending  <= early_pending;
    early_wrapped_read   <= (chosen & wrapped) != '0;
    early_wrapped_written <= written_wrapped;
    early_staged_read    <= staged[chosen_channel];
    early_staged_written <= staged_written[chosen_channel];
    early_staged_new     <= {pages_value, pages_last};
    early_staged_pending <= pages_write && pages_channel == chosen_channel;
  end

  assign early_moves   = early_moves_pending ? early_moves_written : early_moves_read;
  assign early_wrapped = early_moves_pending ? early_wrapped_written : early_wrapped_read;

  // Each channel keeps the page in play and the next one, in the bank that
  // its record names. A page arrives at least three cycles before the
  // first grant that uses it.
  always_ff @(posedge core_clk)
    if (lookup_done) begin
      if (lookup_done_bank) page_in_bank1[lookup_done_channel] <= table_page;
      else                  page_in_bank0[lookup_done_channel] <= table_page;
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) early_stale <= 1'b0;
    else            early_stale <= (taken & last_now_bits & chosen) != '0;

  logic [15:0] current_sequence;
  logic [10:0] current_position;
  logic [8:0]  current_pages;
  logic [7:0]  current_last_page;
  logic [3:0]  current_advances;
  logic        current_bank;
  logic        current_wrapped;
  logic [16:0] grant_staged;
  logic        ring_end;
  logic [10:0] next_position;
  logic        resize;
  logic        first_wrap;

  assign current_sequence  = early_stale ? written_sequence : early_sequence;
  assign current_position  = early_stale ? written_position : early_position;
  assign {current_pages, current_last_page} = early_stale ? written_pages : early_pages;
  assign {current_advances, current_bank} = early_stale ? written_moves : early_moves;
  assign current_wrapped   = (early_stale ? written_wrapped : early_wrapped) && !early_staged_pending;
  assign grant_staged      = early_staged_pending ? early_staged_new : pick_staged(early_staged_written, early_staged_read);

  // The ring end and the size change are worked out for every record and
  // picked after, to keep the late selects off the comparisons.
  logic early_ring_end;
  logic early_change;
  logic written_change;

  assign early_ring_end   = (early_source == 2'd2) ? early_merge_ring_end : early_source == 2'd1 && early_grant_ring_end;
  assign written_ring_end = written_position == {written_pages[7:0], 3'b111};
  assign early_change     = (early_source == 2'd2) ? grant_staged[16:8] != early_merge_pages[16:8]
                          : (early_source == 2'd1) ? grant_staged[16:8] != early_grant_pages[16:8]
                          : grant_staged[16:8] != 9'd1;
  assign written_change   = grant_staged[16:8] != written_pages[16:8];

  assign grant_last     = (taken & last_now_bits) != '0;
  assign ring_end       = early_stale ? written_ring_end : early_ring_end;
  assign next_position  = ring_end ? 11'd0 : current_position + 11'd1;
  assign grant_crossing = current_position[2:0] == 3'b111 || ring_end;
  assign resize         = ring_end && current_wrapped;
  assign first_wrap     = ring_end && !current_wrapped && (early_stale ? written_change : early_change);
  assign pending_hits   = decode(pending, pending_channel);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      pending         <= 1'b0;
      pending_channel <= '0;
    end else begin
      pending         <= grant_last;
      pending_channel <= grant_channel;
    end

  always_ff @(posedge core_clk) begin
    written_sequence <= current_sequence + 16'd1;
    written_position <= next_position;
    written_pages    <= resize ? grant_staged : {current_pages, current_last_page};
    written_moves    <= {current_advances + 4'd1, current_bank ^ grant_crossing};
    written_wrapped  <= ((current_wrapped && !ring_end) || first_wrap) && !(pages_write && pages_channel == grant_channel);
    if (pending) begin
      grant_sequence[pending_channel]  <= written_sequence;
      grant_position[pending_channel]  <= written_position;
      grant_pages[pending_channel]     <= written_pages[16:8];
      grant_last_page[pending_channel] <= written_pages[7:0];
      grant_moves[pending_channel]     <= written_moves;
      grant_ring_end[pending_channel]  <= written_ring_end;
    end
  end

  // MERGE VIEW
  // The read point and sizes are read into registers on the edge
  // after their address, with the bypass values and the bank's select
  // registered beside them, and the bank is chosen after the read. A bank
  // write on the edge of a read is always replaced by a bypass, so a
  // collision is never used. The staged size has no bypass, so its copy
  // keeps the value from before a write on the same edge. The moves feed the
  // merge's decision, which has no time for the block's clock-to-output, so
  // they are still read from distributed RAM into a register.
  //
  // The block RAMs are read a cycle early, from the merge's next address,
  // and registered again in logic, because the block's clock-to-output and
  // the route to the merge do not fit in one cycle. A write on the edge of
  // the early read is taken from its bypass register, so the second
  // register holds what a read on the later edge would return.
  (* ram_style = "block", no_rw_check *)
  logic [35:0] grant_view [32];      // {sequence, position, pages}
  (* ram_style = "block", no_rw_check *)
  logic [26:0] merge_point_view [32];
  (* ram_style = "block", no_rw_check *)
  logic [8:0]  merge_ring_view [32];
  (* ram_style = "block", no_rw_check *)
  logic [8:0]  staged_view [32];

  logic [35:0] grant_view_early;
  logic [26:0] merge_point_view_early;
  logic [8:0]  merge_ring_view_early;
  logic [8:0]  staged_view_early;
  logic        view_pending_early;
  logic        view_set_early;
  logic        view_arm_early;
  logic        view_staged_early;    // a RING_PAGES write on the edge of the early read
  logic        pending_before;       // the bank writes of the edge before
  logic        set_before;
  logic        arm_before;
  logic        pages_before;
  logic [4:0]  pending_channel_before;
  logic [4:0]  set_channel_before;
  logic [4:0]  pages_channel_before;
  logic [35:0] grant_view_read;
  logic [26:0] merge_point_view_read;
  logic [8:0]  merge_ring_view_read;
  logic [8:0]  staged_view_read;
  logic [1:0]  view_source;
  logic        view_pending;
  logic        view_set;
  logic        view_arm;
  logic        view_staged_written;
  logic [35:0] view_written;
  logic [35:0] view_merge;
  logic [3:0]  view_moves_read;
  logic [3:0]  view_moves_written;
  logic [3:0]  point_select;         // written, grant bank, set, merge bank
  logic [4:0]  ring_select;          // written, grant bank, arm, merge bank, none
  logic [5:0]  limit_select;         // staged, none staged, written, grant bank, arm, merge bank

  always_ff @(posedge core_clk) begin
    if (pending)     grant_view[pending_channel]   <= {written_sequence, written_position, written_pages[16:8]};
    if (set_pending) merge_point_view[set_channel] <= {set_sequence_held, set_position_held};
    if (arm_pending) merge_ring_view[set_channel]  <= set_pages_held[16:8];
    if (pages_write) staged_view[pages_channel]    <= pages_value;

    grant_view_early       <= grant_view[view_channel_next];
    merge_point_view_early <= merge_point_view[view_channel_next];
    merge_ring_view_early  <= merge_ring_view[view_channel_next];
    staged_view_early      <= staged_view[view_channel_next];
    pending_channel_before <= pending_channel;
    set_channel_before     <= set_channel;
    pages_channel_before   <= pages_channel;

    grant_view_read       <= view_pending_early ? view_written : grant_view_early;
    merge_point_view_read <= view_set_early ? view_merge[35:9] : merge_point_view_early;
    merge_ring_view_read  <= view_arm_early ? view_merge[8:0] : merge_ring_view_early;
    staged_view_read      <= view_staged_early ? early_staged_new[16:8] : staged_view_early;
    view_source           <= point_source[2*view_channel +: 2];
    view_pending          <= pending && pending_channel == view_channel;
    view_set              <= set_pending && set_channel == view_channel;
    view_arm              <= arm_pending && set_channel == view_channel;
    view_staged_written   <= staged_written[view_channel];
    view_written          <= {written_sequence, written_position, written_pages[16:8]};
    view_moves_read       <= grant_moves[view_channel][4:1];
    view_moves_written    <= written_moves[4:1];
    view_merge            <= {set_sequence_held, set_position_held, set_pages_held[16:8]};
  end

  // The early read's bypass is chosen from the writes of the edge before,
  // because the next address arrives late from the FIFO mux.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      pending_before <= 1'b0;
      set_before     <= 1'b0;
      arm_before     <= 1'b0;
      pages_before   <= 1'b0;
    end else begin
      pending_before <= pending;
      set_before     <= set_pending;
      arm_before     <= arm_pending;
      pages_before   <= pages_write;
    end

  assign view_pending_early = pending_before && pending_channel_before == view_channel;
  assign view_set_early     = set_before && set_channel_before == view_channel;
  assign view_arm_early     = arm_before && set_channel_before == view_channel;
  assign view_staged_early  = pages_before && pages_channel_before == view_channel;

  // The selects come from registers, so the block RAM outputs pass a single
  // AND-OR.
  assign point_select = {view_pending,
                         !view_pending && view_source == 2'd1,
                         !view_pending && view_source == 2'd2 && view_set,
                         !view_pending && view_source == 2'd2 && !view_set};
  assign ring_select  = {view_pending,
                         !view_pending && view_source == 2'd1,
                         !view_pending && view_source == 2'd2 && view_arm,
                         !view_pending && view_source == 2'd2 && !view_arm,
                         !view_pending && view_source == 2'd0};

  assign view_sequence = ({16{point_select[3]}} & view_written[35:20])
                       | ({16{point_select[2]}} & grant_view_read[35:20])
                       | ({16{point_select[1]}} & view_merge[35:20])
                       | ({16{point_select[0]}} & merge_point_view_read[26:11]);
  assign view_position = ({11{point_select[3]}} & view_written[19:9])
                       | ({11{point_select[2]}} & grant_view_read[19:9])
                       | ({11{point_select[1]}} & view_merge[19:9])
                       | ({11{point_select[0]}} & merge_point_view_read[10:0]);
  assign view_pages    = ({9{ring_select[4]}} & view_written[8:0])
                       | ({9{ring_select[3]}} & grant_view_read[8:0])
                       | ({9{ring_select[2]}} & view_merge[8:0])
                       | ({9{ring_select[1]}} & merge_ring_view_read)
                       | {8'd0, ring_select[0]};
  assign view_advances = view_pending ? view_moves_written : view_moves_read;
  assign view_staged   = view_staged_written ? staged_view_read : 9'd1;

  // The limit is the staged size once the read point has wrapped since the
  // write, else the ring size. Its source is chosen before the read, so the
  // block RAM outputs pass a single AND-OR.
  // Every channel's choice is worked out beside the view address, which
  // comes from the merge, so that the address only selects.
  logic [5:0] limit_choice [32];

  always_comb
    for (int c = 0; c < 32; c++) begin
      logic       pending_here;
      logic [1:0] source_here;
      logic       wrapped_here;
      logic       arm_here;
      pending_here = pending && pending_channel == 5'(c);
      source_here  = point_source[2*c +: 2];
      wrapped_here = pending_here ? written_wrapped : wrapped[c];
      arm_here     = arm_pending && set_channel == 5'(c);
      limit_choice[c] = {wrapped_here && staged_written[c],
                         wrapped_here && !staged_written[c]
                           || !wrapped_here && !pending_here && source_here == 2'd0,
                         !wrapped_here && pending_here,
                         !wrapped_here && !pending_here && source_here == 2'd1,
                         !wrapped_here && !pending_here && source_here == 2'd2 && arm_here,
                         !wrapped_here && !pending_here && source_here == 2'd2 && !arm_here};
    end

  always_ff @(posedge core_clk)
    limit_select <= limit_choice[view_channel];

  assign view_limit = ({9{limit_select[5]}} & staged_view_read)
                    | ({9{limit_select[4]}} & 9'd1)
                    | ({9{limit_select[3]}} & view_written[8:0])
                    | ({9{limit_select[2]}} & grant_view_read[8:0])
                    | ({9{limit_select[1]}} & view_merge[8:0])
                    | ({9{limit_select[0]}} & merge_ring_view_read);

  // GRANTED WORD
  logic        word_valid;
  logic [4:0]  word_channel;
  logic [10:0] word_slot;
  logic [2:0]  word_index;
  logic        word_first;
  logic        word_last;
  logic        word_marked;
  logic        word_counted;
  logic        word_bank;            // bank of the granted cell's page
  logic [7:0]  word_other_page;      // and the page in the other bank
  logic        chosen_next_ready;    // the chosen channel had its next page a cycle before the grant
  logic        word_next_ready;

  always_comb
    for (int c = 0; c < 32; c++) begin
      first_now_bits[c] = first_now[c];
      last_now_bits[c]  = last_now[c];
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      word_valid   <= 1'b0;
      word_channel <= '0;
      word_slot    <= '0;
      word_index   <= '0;
      word_first   <= 1'b0;
      word_last    <= 1'b0;
      word_marked  <= 1'b0;
      word_counted <= 1'b0;
    end else begin
      logic [2:0] index;
      index = '0;
      for (int c = 0; c < 32; c++) index = index | ({3{taken[c]}} & word_now[c]);
      word_valid   <= taken != '0;
      word_channel <= (taken != '0) ? grant_channel : 5'd0;
      word_slot    <= {current_bank ? early_page_1 : early_page_0, current_position[2:0]};
      word_index   <= index;
      word_first   <= (taken & first_now_bits) != '0;
      word_last    <= grant_last;
      word_marked  <= (taken & grant_marked) != '0;
      word_counted <= (taken & counted_bits) != '0;
    end

  // The other bank is read with the page in play. A page written on the
  // edge of that read is not in it, so its arrival is taken a cycle before
  // the grant.
  always_ff @(posedge core_clk) begin
    word_bank         <= current_bank;
    word_other_page   <= current_bank ? early_page_0 : early_page_1;
    chosen_next_ready <= (chosen & next_ready_bits) != '0;
    word_next_ready   <= chosen_next_ready;
  end

  // READ REQUESTS
  // One more register before the tables, so that the slot check of a grant
  // lands on the edge after the merge's write for a decision that did not
  // see it.
  logic        held_valid;
  logic [4:0]  held_channel;
  logic [10:0] held_slot;
  logic [2:0]  held_index;
  logic        held_first;
  logic        held_last;
  logic        held_marked;
  logic        held_counted;
  logic        play_check;
  logic        play_counted;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      held_valid   <= 1'b0;
      held_channel <= '0;
      held_slot    <= '0;
      held_index   <= '0;
      held_first   <= 1'b0;
      held_last    <= 1'b0;
      held_marked  <= 1'b0;
      held_counted <= 1'b0;
      read_valid   <= 1'b0;
      read_header  <= 1'b0;
      read_slot    <= '0;
      read_word    <= '0;
      read_channel <= '0;
      read_marked  <= 1'b0;
      play_check   <= 1'b0;
      play_counted <= 1'b0;
    end else begin
      held_valid   <= word_valid;
      held_channel <= word_channel;
      held_slot    <= word_slot;
      held_index   <= word_index;
      held_first   <= word_valid && word_first;
      held_last    <= word_valid && word_last;
      held_marked  <= word_valid && word_first && word_marked;
      held_counted <= word_valid && word_counted;
      read_valid   <= held_valid;
      read_header  <= held_first;
      read_slot    <= held_slot;
      read_word    <= held_index;
      read_channel <= held_channel;
      read_marked  <= held_marked;
      play_check   <= held_first;
      play_counted <= held_counted;
    end

  // READ AHEAD
  // A cell's first word asks for a read of the channel's next slot, with
  // the page and position that the next cell's grant will use, unless that
  // page has not arrived. Requests wait oldest first, and a third is
  // dropped. A request dies when its target cell's first word is granted
  // or its channel leaves Playing, so a result always belongs to a cell
  // that has not started.
  logic        ahead_crossing;
  logic        ahead_new;
  logic [10:0] ahead_new_slot;
  logic        ahead_queued [2];
  logic [4:0]  ahead_queued_channel [2];
  logic [10:0] ahead_queued_slot [2];
  logic        ahead_free;           // no check or clear on the port in the next cycle
  logic        ahead_issue;          // a read ahead on the port in the next cycle
  logic        ahead_issue_queued;
  logic [4:0]  ahead_issue_channel;
  logic [10:0] ahead_slot;
  logic        ahead_port;
  logic [4:0]  ahead_port_channel;
  logic        ahead_wait;
  logic [4:0]  ahead_wait_channel;
  logic [31:0] ahead_wait_hits;

  // A request dies when its channel's first word was granted, or the channel
  // left Playing, a cycle before. Both are registered for every channel from
  // the grant and the channel's leave, so that the queue's multiplexers
  // start from registers beside them rather than in the channels.
  logic [31:0] stale;
  logic        word_stop;            // the granted word's channel left Playing

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      stale     <= '0;
      word_stop <= 1'b0;
    end else begin
      stale     <= leave_bits | (taken & first_now_bits);
      word_stop <= (leave_bits & taken) != '0;
    end

  function automatic logic ahead_stale(input logic [4:0] channel_number);
    return stale[channel_number];
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset) begin
      for (int c = 0; c < 32; c++)
        assert (stale[c] == (stop[c] || (word_valid && word_first && word_channel == 5'(c))))
          else $error("channel %0d: registered stale check differs", c);
      assert (!word_valid || word_stop == stop[word_channel])
        else $error("registered stop of the granted word differs");
    end
`endif

  assign ahead_crossing = written_moves[0] != word_bank;

  // A new request is registered from the values that the granted word is
  // registered from, so that the slot port's choice starts from flip-flops.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) ahead_new <= 1'b0;
    else            ahead_new <= (taken & first_now_bits) != '0 && (!grant_crossing || chosen_next_ready);

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset)
      assert (ahead_new == (word_valid && word_first && (!ahead_crossing || word_next_ready)))
        else $error("registered read ahead differs from the granted word");
`endif
  assign ahead_new_slot = {ahead_crossing ? word_other_page : word_slot[10:3], written_position[2:0]};
  assign ahead_free     = !held_first && !held_last;

  // The port is given without this cycle's kill, which keeps the compare
  // off the address. A request killed here only wastes its read.
  always_comb begin
    ahead_issue_queued  = ahead_queued[0] || ahead_queued[1];
    ahead_issue         = ahead_free && (ahead_issue_queued || ahead_new);
    ahead_issue_channel = ahead_queued[0] ? ahead_queued_channel[0]
                        : ahead_queued[1] ? ahead_queued_channel[1] : word_channel;
    ahead_slot          = ahead_queued[0] ? ahead_queued_slot[0]
                        : ahead_queued[1] ? ahead_queued_slot[1] : ahead_new_slot;
  end

  // oldest first, less the one given the port and the dead
  logic ahead_keep [3];

  always_comb begin
    ahead_keep[0] = ahead_queued[0] && !ahead_stale(ahead_queued_channel[0]) && !ahead_issue;
    ahead_keep[1] = ahead_queued[1] && !ahead_stale(ahead_queued_channel[1]) && !(ahead_issue && !ahead_queued[0]);
    ahead_keep[2] = ahead_new && !word_stop && !(ahead_issue && !ahead_issue_queued);
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      ahead_queued[0] <= 1'b0;
      ahead_queued[1] <= 1'b0;
    end else begin
      ahead_queued[0] <= ahead_keep[0] || ahead_keep[1] || ahead_keep[2];
      ahead_queued[1] <= (ahead_keep[0] && ahead_keep[1]) || ((ahead_keep[0] || ahead_keep[1]) && ahead_keep[2]);
    end

  always_ff @(posedge core_clk) begin
    ahead_queued_channel[0] <= ahead_keep[0] ? ahead_queued_channel[0]
                             : ahead_keep[1] ? ahead_queued_channel[1] : word_channel;
    ahead_queued_slot[0]    <= ahead_keep[0] ? ahead_queued_slot[0]
                             : ahead_keep[1] ? ahead_queued_slot[1] : ahead_new_slot;
    ahead_queued_channel[1] <= (ahead_keep[0] && ahead_keep[1]) ? ahead_queued_channel[1] : word_channel;
    ahead_queued_slot[1]    <= (ahead_keep[0] && ahead_keep[1]) ? ahead_queued_slot[1] : ahead_new_slot;
  end

  // The result is read two cycles after the address, beside the checks,
  // and its channel is decoded a cycle before. The last kill is left to the
  // channel, which drops a result in the cycle after a first word.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      ahead_port      <= 1'b0;
      ahead_wait      <= 1'b0;
      ahead_wait_hits <= '0;
    end else begin
      ahead_port      <= ahead_issue && (ahead_issue_queued ? !ahead_stale(ahead_issue_channel) : !word_stop);
      ahead_wait      <= ahead_port && !ahead_stale(ahead_port_channel);
      ahead_wait_hits <= decode(ahead_wait && !ahead_stale(ahead_wait_channel), ahead_wait_channel);
    end

  always_ff @(posedge core_clk) begin
    ahead_port_channel <= ahead_issue_channel;
    ahead_wait_channel <= ahead_port_channel;
  end

  // A read that meets the merge's set of the same slot may return either
  // value. Both are safe: the read comes before the cell's first word, so
  // a set seen here has landed before the grant's own check.
  assign ahead_hits = slot_valid ? ahead_wait_hits : '0;

  // SLOT TABLE PORT B
  // A first word reads its slot, a last word clears it; a cell of one word
  // does both in one access, which returns the bit before the write. These
  // keep their cycles. Reads ahead take the cycles left, and the clearing
  // engine the rest. Each cycle's user is chosen a cycle ahead and the port
  // is driven from registers.
  logic        clear_slot_valid;
  logic [10:0] clear_slot;
  logic        clear_slot_taken;     // a slot cleared in the next cycle
  logic        check_wait [2];
  logic        check_counted [2];
  logic [4:0]  check_channel [2];

  assign clear_slot_taken = clear_slot_valid && ahead_free && !ahead_issue;
  assign slot_data        = 1'b0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) slot_write <= 1'b0;
    else            slot_write <= held_last || clear_slot_taken;

  always_ff @(posedge core_clk)
    slot_address <= (held_first || held_last) ? held_slot : ahead_issue ? ahead_slot : clear_slot;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      check_wait[0]    <= 1'b0;
      check_wait[1]    <= 1'b0;
      check_counted[0] <= 1'b0;
      check_counted[1] <= 1'b0;
      check_channel[0] <= '0;
      check_channel[1] <= '0;
      result_valid     <= 1'b0;
      result_missing   <= 1'b0;
      result_counted   <= 1'b0;
      result_channel   <= '0;
    end else begin
      check_wait[0]    <= play_check;
      check_counted[0] <= play_counted;
      check_channel[0] <= read_channel;
      check_wait[1]    <= check_wait[0];
      check_counted[1] <= check_counted[0];
      check_channel[1] <= check_channel[0];
      result_valid     <= 1'b0;
      if (check_wait[1]) begin
        result_valid   <= 1'b1;
        result_missing <= !slot_valid;
        result_counted <= check_counted[1];
        result_channel <= check_channel[1];
      end
    end

  assign first_missing = !slot_valid;
  assign play_valid    = result_valid;
  assign play_missing  = result_missing;
  assign play_channel  = result_channel;

  // PAGE TABLE PORT B
  // Playout lookups go first; the clearing engine takes the free cycles.
  logic        clear_table_valid;
  logic [12:0] clear_table_index;
  logic        clear_table_taken;
  logic [31:0] lookup_wanted;
  logic [31:0] lookup_urgent;
  logic [31:0] lookup_held;
  logic [31:0] picked_bits;
  logic        lookup_issue;
  logic [2:0]  lookup_cell_words;
  logic [5:0]  lookup_words_next;
  logic [5:0]  lookup_words_wait;

  // A channel with no page to grant from goes ahead of a next page, which
  // has a whole page of grants to arrive in. Lowest channel first within
  // each. The requests are registered, for timing, so the channel picked
  // in the cycle before is taken off them.
  assign lookup_urgent = lookup_needed & playing & page_waiting;
  assign lookup_wanted = lookup_held & ~picked_bits;
  assign lookup_pick   = lookup_wanted & (~lookup_wanted + 32'd1);
  assign lookup_issue  = lookup_wanted != '0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) lookup_held <= '0;
    else            lookup_held <= (lookup_urgent != '0) ? lookup_urgent : lookup_needed & playing;

  // picked channel, registered before its record is read
  logic        picked_valid;
  logic [4:0]  picked_channel;
  logic        picked_next;          // the page after the one in play

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      picked_valid   <= 1'b0;
      picked_bits    <= '0;
      picked_channel <= '0;
    end else begin
      picked_valid   <= lookup_issue;
      picked_bits    <= lookup_pick;
      picked_channel <= lowest_index(lookup_wanted);
    end

  // The record and the page state are read in the same cycle, so both
  // stand after the same grants. A channel that has run out of its page
  // before the read wants the page its record is now in. A start's own
  // write lands at least two cycles before its read, and a cell end is
  // taken from its register until it is in the bank.
  assign picked_next = (picked_bits & page_waiting) == '0;

  logic [1:0]  lookup_source;
  logic        lookup_pending;
  logic [10:0] lookup_position;
  logic [7:0]  lookup_last_page;
  logic        lookup_bank;
  logic [7:0]  lookup_ring_page;
  logic [7:0]  lookup_target;

  assign lookup_source    = point_source[2*picked_channel +: 2];
  assign lookup_pending   = pending && pending_channel == picked_channel;
  assign lookup_position  = lookup_pending ? written_position
                          : pick_position(lookup_source, grant_position[picked_channel],
                                          merge_position[picked_channel]);
  assign lookup_last_page = lookup_pending ? written_pages[7:0]
                          : (lookup_source == 2'd2) ? merge_last_page[picked_channel]
                          : (lookup_source == 2'd1) ? grant_last_page[picked_channel] : 8'd0;
  assign lookup_bank      = lookup_pending ? written_moves[0] : grant_moves[picked_channel][0];
  assign lookup_cell_words = channel_words[3*picked_channel +: 3];

  // Grants the page allows: the cells left on it, each of W words. A page
  // is always entered at the first word of a cell. Worked out from the
  // registered request.
  logic [2:0] request_slot;
  logic [2:0] request_cell_words;
  logic [3:0] lookup_cells;

  assign lookup_cells      = 4'd8 - 4'(request_slot);
  assign lookup_words_next = (lookup_cells[3] ? 6'(request_cell_words) << 3 : 6'd0)
                           + (lookup_cells[2] ? 6'(request_cell_words) << 2 : 6'd0)
                           + (lookup_cells[1] ? 6'(request_cell_words) << 1 : 6'd0)
                           + (lookup_cells[0] ? 6'(request_cell_words)      : 6'd0);

  // The record is registered, and the ring page is worked out from it on
  // the way to the table.
  logic        request_valid;
  logic [4:0]  request_channel;
  logic        request_next;
  logic [10:0] request_position;
  logic [7:0]  request_last_page;
  logic [12:0] request_index;
  logic        request_bank;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      request_valid   <= 1'b0;
      request_channel <= '0;
      request_next    <= 1'b0;
      request_bank    <= 1'b0;
    end else begin
      request_valid   <= picked_valid;
      request_channel <= picked_channel;
      request_next    <= picked_next;
      request_bank    <= lookup_bank ^ picked_next;
    end

  always_ff @(posedge core_clk) begin
    request_position   <= lookup_position;
    request_last_page  <= lookup_last_page;
    request_cell_words <= lookup_cell_words;
  end

  assign lookup_ring_page = request_position[10:3];
  assign lookup_target    = !request_next ? lookup_ring_page
                          : (lookup_ring_page == request_last_page) ? 8'd0 : lookup_ring_page + 8'd1;
  assign request_index    = {request_channel, lookup_target};
  assign request_slot     = request_next ? 3'd0 : request_position[2:0];

  assign clear_table_taken = clear_table_valid && !request_valid;
  assign table_index       = request_valid ? request_index : clear_table_index;

  // the page arrives two cycles after its index
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      lookup_wait[0]         <= 1'b0;
      lookup_wait[1]         <= 1'b0;
      lookup_wait_channel[0] <= '0;
      lookup_wait_channel[1] <= '0;
      lookup_wait_bank[0]    <= 1'b0;
      lookup_wait_bank[1]    <= 1'b0;
      lookup_hits            <= '0;
    end else begin
      lookup_wait[0]         <= request_valid;
      lookup_wait_channel[0] <= request_channel;
      lookup_wait_bank[0]    <= request_bank;
      lookup_wait[1]         <= lookup_wait[0];
      lookup_wait_channel[1] <= lookup_wait_channel[0];
      lookup_wait_bank[1]    <= lookup_wait_bank[0];
      lookup_hits            <= decode(lookup_wait[0], lookup_wait_channel[0]);
    end

  always_ff @(posedge core_clk) begin
    lookup_words_wait <= lookup_words_next;
    lookup_words      <= lookup_words_wait;
    lookup_room       <= (lookup_words_wait[5:3] != 3'd0) ? 3'd7 : lookup_words_wait[2:0];
  end

  assign lookup_done         = lookup_wait[1];
  assign lookup_done_channel = lookup_wait_channel[1];
  assign lookup_done_bank    = lookup_wait_bank[1];

  // CLEARING ENGINE
  // One channel at a time. Its ring size is read in the cycle after the
  // pick, its pages are looked up ahead into a queue of four, and its slots
  // are cleared one a cycle across page ends. A channel that enters
  // Clearing in cycle n, with the engine free, has its first slot cleared
  // in cycle n + 6. The merge's last set for it comes at the end of cycle
  // n + 1, from a decision made in cycle n against Playing or Window.
  logic [31:0] clear_wanted;
  logic [31:0] clear_wanted_next;
  logic [31:0] clear_requests;
  logic        clear_any;            // a channel wants the engine in the next cycle
  logic        clear_any_other;      // one other than the engine's own
  logic        clear_start;
  logic [4:0]  clear_start_channel;
  logic        clear_active;
  logic        clear_sized;          // the ring size has been read
  logic        clear_counted;        // and the counts below worked out from it
  logic [8:0]  clear_look_left;      // pages still to look up
  logic [8:0]  clear_sweep_left;     // pages still to sweep
  logic [4:0]  clear_channel;
  logic [8:0]  clear_ring;
  logic [8:0]  clear_pages;
  logic [8:0]  clear_looked;         // pages looked up
  logic [8:0]  clear_swept;          // pages cleared
  logic [2:0]  clear_reserved;       // pages queued or on their way, up to 4
  logic        clear_arriving [2];
  logic [7:0]  clear_queue [4];
  logic [2:0]  clear_write_point;
  logic [2:0]  clear_read_point;
  logic [2:0]  clear_slot_index;
  logic        clear_page_done;
  logic        clear_page_swept;     // clear_page_done a cycle before, not yet in the counts
  logic        clear_full;           // four pages reserved, less a page swept a cycle before

  assign clear_ring = (pending && pending_channel == clear_channel) ? written_pages[16:8]
                    : pick_ring(point_source[2*clear_channel +: 2], grant_pages[clear_channel],
                                merge_ring_at(clear_channel));

  // The counts run down from a copy of the ring size taken a cycle after
  // it is read, so that no compare of the size sits on the engine's cycle.
  // A page swept is counted a cycle late, because its slot competes with the
  // reads ahead in the same cycle. The reserved pages are corrected for it
  // where they are read, and the sweep's own count is read only at a page
  // end, at least eight cycles after the one before.
  assign clear_full        = clear_reserved - 3'(clear_page_swept) >= 3'd4;
  assign clear_table_valid = clear_active && !clear_full
                          && (clear_looked == 9'd0 || (clear_counted && clear_look_left != 9'd0));
  assign clear_table_index = {clear_channel, clear_looked[7:0]};
  assign clear_slot_valid  = clear_active && clear_write_point != clear_read_point;
  assign clear_slot        = {clear_queue[clear_read_point[1:0]], clear_slot_index};
  assign clear_page_done   = clear_slot_taken && clear_slot_index == 3'd7;

  always_comb
    for (int c = 0; c < 32; c++)
      clear_wanted_next[c] = clear_needed[c] && channel_state[3*c +: 3] == CLEARING && !clear_hits[c];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) clear_wanted <= '0;
    else            clear_wanted <= clear_wanted_next;

  // The wanted mask is a cycle old, so the channel whose sweep has just
  // ended is taken off it, to avoid a second sweep that would erase cells
  // stored after the channel is armed again.
  assign clear_requests = clear_wanted & ~clear_hits;

  // Whether a channel waits is worked out a cycle ahead, from the mask as it
  // will be with and without the engine's own channel, which is the one that
  // a sweep ending in that cycle takes off. The lowest channel is picked the
  // same way from the registered mask.
  logic [31:0] clear_own;

  assign clear_own = 32'd1 << clear_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      clear_any       <= 1'b0;
      clear_any_other <= 1'b0;
    end else begin
      clear_any       <= clear_wanted_next != '0;
      clear_any_other <= (clear_wanted_next & ~clear_own) != '0;
    end

  assign clear_start         = clear_done ? clear_any_other : clear_any;
  assign clear_start_channel = clear_done ? lowest_index(clear_wanted & ~clear_own) : lowest_index(clear_wanted);

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset && !clear_active)
      assert (clear_start == (clear_requests != '0)
              && (!clear_start || clear_start_channel == one_hot_index(clear_requests & (~clear_requests + 32'd1))))
        else $error("the sweep's next channel differs from its requests");
`endif

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      clear_active       <= 1'b0;
      clear_sized        <= 1'b0;
      clear_counted      <= 1'b0;
      clear_look_left    <= '0;
      clear_sweep_left   <= '0;
      clear_channel      <= '0;
      clear_pages        <= '0;
      clear_looked       <= '0;
      clear_swept        <= '0;
      clear_reserved     <= '0;
      clear_arriving[0]  <= 1'b0;
      clear_arriving[1]  <= 1'b0;
      clear_write_point  <= '0;
      clear_read_point   <= '0;
      clear_slot_index   <= '0;
      clear_page_swept   <= 1'b0;
      clear_done         <= 1'b0;
      clear_done_channel <= '0;
    end else begin
      clear_done        <= 1'b0;
      clear_page_swept  <= clear_page_done;
      clear_arriving[0] <= clear_table_taken;
      clear_arriving[1] <= clear_arriving[0];
      if (clear_arriving[1]) clear_write_point <= clear_write_point + 3'd1;

      if (!clear_active) begin
        if (clear_start) begin
          clear_active     <= 1'b1;
          clear_sized      <= 1'b0;
          clear_counted    <= 1'b0;
          clear_channel    <= clear_start_channel;
          clear_looked     <= '0;
          clear_swept      <= '0;
          clear_reserved   <= '0;
          clear_slot_index <= '0;
        end
      end else begin
        if (!clear_sized) begin
          clear_pages <= clear_ring;
          clear_sized <= 1'b1;
        end
        if (clear_sized && !clear_counted) begin
          clear_look_left  <= clear_pages - clear_looked - 9'(clear_table_taken);
          clear_sweep_left <= clear_pages - clear_swept - 9'(clear_page_swept);
          clear_counted    <= 1'b1;
        end else begin
          clear_look_left  <= clear_look_left - 9'(clear_table_taken);
          clear_sweep_left <= clear_sweep_left - 9'(clear_page_swept);
        end
        if (clear_table_taken) clear_looked <= clear_looked + 9'd1;
        clear_reserved <= clear_reserved + 3'(clear_table_taken) - 3'(clear_page_swept);
        if (clear_slot_taken) clear_slot_index <= clear_slot_index + 3'd1;
        if (clear_page_swept) clear_swept <= clear_swept + 9'd1;
        if (clear_page_done) begin
          clear_read_point <= clear_read_point + 3'd1;
          if (clear_sweep_left == 9'd1) begin
            clear_active       <= 1'b0;
            clear_done         <= 1'b1;
            clear_done_channel <= clear_channel;
          end
        end
      end
    end

  always_ff @(posedge core_clk)
    if (clear_arriving[1]) clear_queue[clear_write_point[1:0]] <= table_page;

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  int clear_writes;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) clear_writes <= 0;
    else begin
      assert (!(result_valid && result_missing && !result_counted))
        else $error("channel %0d: a slot read valid ahead was empty at its first word", result_channel);
      assert (clear_write_point - clear_read_point <= 3'd4)
        else $error("the clearing queue holds more than four pages");
      assert (!clear_page_done || clear_counted)
        else $error("a page was swept before the sweep's counts were set");
      assert (!(clear_page_done && clear_page_swept))
        else $error("two pages swept in consecutive cycles");
      clear_writes <= clear_active ? clear_writes + int'(clear_slot_taken) : 0;
      if (clear_done)
        assert (clear_writes == 8 * int'(clear_pages))
          else $error("channel %0d: the sweep cleared %0d slots of a ring of %0d pages", clear_done_channel,
                      clear_writes, clear_pages);
    end
`endif

  // RE-ARM EVENTS
  // Re-arms wait in a mask and leave one a cycle, lowest channel first.
  logic [31:0] rearm_waiting;
  logic [31:0] rearm_pick;

  assign rearm_pick = rearm_waiting & (~rearm_waiting + 32'd1);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      rearm_waiting <= '0;
      rearm_valid   <= 1'b0;
      rearm_channel <= '0;
    end else begin
      logic [4:0] number;
      number = '0;
      for (int c = 0; c < 32; c++) if (rearm_pick[c]) number = number | 5'(c);
      rearm_waiting <= (rearm_waiting & ~rearm_pick) | rearm_seen;
      rearm_valid   <= rearm_waiting != '0;
      rearm_channel <= number;
    end

endmodule
