// Start tick and anchor of each channel, taken from the estimates of its stored cells.
module egress_start_estimate (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic [31:0]     tick,
  input  logic [31:0]     tick_margin,        // tick a cycle ago plus the start margin
  input  logic [31:0]     channel_enable,
  input  logic [31:0]     waiting,            // started and not yet loaded, from the NCOs

  // the cell in the merge
  input  logic            header_now,         // a header at stage 0
  input  logic [4:0]      header_channel,     // and its channel, from a register
  input  logic [8:1]      at,
  input  logic [4:0]      cell_channel,       // stages 1 to 8
  input  logic [2:0]      cell_words,
  input  logic [31:0]     due,                // stages 2 to 9
  input  logic [10:0]     offset,             // stages 3 to 10
  input  logic [2:0]      first_state,        // stages 2 to 9
  input  logic [15:0]     first_sequence,
  input  logic            window_found,       // settled from stage 4
  input  logic [10:0]     window_offset,
  input  logic            store,              // stage 8
  input  logic [2:0]      view_state,
  input  logic            closed,
  input  logic            stored,             // stage 9, a cycle after store
  output logic [4:0]      period_channel,
  input  logic [23:0]     period,             // u of period_channel, a cycle later

  // window sweep
  input  logic            sweep_skip,
  input  logic [4:0]      sweep_channel,
  input  logic [4:0]      sweep_read_channel,
  input  logic [4:0]      request_channel,
  output logic            check_soon,         // the start tick at the check is within the margin
  input  logic            request_rearm,      // check_soon a cycle later
  output logic            final_rearm,        // and with a write in the request's cycle
  output logic            move_skip,          // the sweep gives this cycle to a move
  output logic            move_ready,         // the start port's data take a move on this edge
  output logic            move_issue,         // and its valid
  output logic [4:0]      move_channel,
  output logic [15:0]     move_sequence,
  output logic [16:0]     start_due,
  output logic [16:0]     start_anchor,
  output logic            start_move          // the start port carries a move
);

  localparam logic [2:0] WINDOW  = 3'd2;
  localparam logic [2:0] PLAYING = 3'd3;

  // Estimates are in units of 2^-8 tick, modulo 2^40. The cell's estimate
  // is ready at stage 6 and the start tick it gives at stage 9, so that a
  // stored cell updates the sweep's copy in the same cycle as the window
  // record. Each stage register is written once a cell, and cells are eight
  // cycles apart, so it holds for the next seven.

  // STAGE 0 TO 2: cell period
  logic [23:0] word_period;
  logic [26:0] cell_period;           // p = W x u

  assign period_channel = header_channel;

  always_ff @(posedge core_clk) begin
    if (at[1]) word_period <= period;
    if (at[2]) cell_period <= word_period * cell_words;
  end

  // STAGE 3 AND 4: d x p in two parts, and the channel's record
  // The record is written at stage 11 and read at stage 4, so the cell
  // before this one of the same channel has written it, and the one after
  // has not.
  (* ram_style = "block", no_rw_check *)
  logic [128:0] kept_memory [32];     // {least, anchor, lowest estimate, lowest due}
  logic [128:0] kept_read;
  logic         kept_write;
  logic [4:0]   kept_channel;
  logic [128:0] kept_data;
  logic [28:0]  product_low;          // d x p[17:0]
  logic [19:0]  product_high;         // d x p[26:18]
  logic [39:0]  partial;

  always_ff @(posedge core_clk) begin
    if (kept_write) kept_memory[kept_channel] <= kept_data;
    kept_read <= kept_memory[cell_channel];
  end

  always_ff @(posedge core_clk) begin
    if (at[3]) begin
      product_low  <= offset * cell_period[17:0];
      product_high <= offset * cell_period[26:18];
    end
    if (at[4]) partial <= {due, 8'd0} - 40'(product_low);
  end

  // STAGE 5: estimate
  logic [39:0] estimate;
  logic [39:0] kept_least;
  logic [16:0] kept_anchor;
  logic [39:0] kept_lowest;
  logic [31:0] kept_due;
  logic        found;
  logic        lowest_new;
  logic        playing_cell;

  always_ff @(posedge core_clk)
    if (at[5]) begin
      estimate     <= partial - {2'd0, product_high, 18'd0};
      {kept_least, kept_anchor, kept_lowest, kept_due} <= kept_read;
      found        <= window_found;
      lowest_new   <= !window_found || offset < window_offset;
      playing_cell <= first_state == PLAYING;
    end

  // STAGE 6: differences
  logic [39:0] below_least;           // estimate less least
  logic [39:0] spread_new;            // lowest estimate less estimate
  logic [39:0] spread_kept;           // and less least, as kept
  logic [31:0] estimate_reach;        // tick of the estimate plus 32
  logic [31:0] estimate_early;        // and less 16

  always_ff @(posedge core_clk)
    if (at[6]) begin
      below_least    <= estimate - kept_least;
      spread_new     <= kept_lowest - estimate;
      spread_kept    <= kept_lowest - kept_least;
      estimate_reach <= estimate[39:8] + 32'd32;
      estimate_early <= estimate[39:8] - 32'd16;
    end

  // STAGE 7: the cell's place
  // In the window the cell may become the lowest, the least or both. A cell
  // of a playing channel changes neither, so the same sum gives the start
  // tick as it stands.
  logic        take_lowest;
  logic        take_least;
  logic [39:0] spread;                // lowest estimate less least, after this cell
  logic [31:0] lowest_due;
  logic [16:0] least_anchor;
  logic [39:0] least_next;
  logic [39:0] lowest_next;
  logic [16:0] cell_due;              // low bits
  logic [15:0] cell_sequence;
  logic [4:0]  estimate_channel;

  assign take_lowest = !playing_cell && lowest_new;
  assign take_least  = !playing_cell && (!found || below_least[39]);

  always_ff @(posedge core_clk)
    if (at[7]) begin
      if (take_lowest && take_least) spread <= '0;
      else if (take_lowest)          spread <= below_least;
      else if (take_least)           spread <= spread_new;
      else                           spread <= spread_kept;
      lowest_due       <= take_lowest ? due : kept_due;
      least_anchor     <= take_least ? due[16:0] : kept_anchor;
      least_next       <= take_least ? estimate : kept_least;
      lowest_next      <= take_lowest ? estimate : kept_lowest;
      cell_due         <= due[16:0];
      cell_sequence    <= first_sequence;
      estimate_channel <= cell_channel;
    end

  // STAGE 8: start tick
  // The least is below the lowest estimate less 2^13 where bit 39 of 2^13
  // less the spread is set, which is for a spread above 2^13 and at most
  // 2^39 + 2^13.
  logic [31:0] shifted;               // bits 39:8 of the lowest due less the spread
  logic        refined;               // least more than 32 ticks below the lowest estimate
  logic [31:0] start_tick;
  logic [16:0] start_anchor_next;
  logic        window_open;           // the cell's window has not closed
  logic        window_write;          // the sweep's copy and the record are written
  logic        playing_store;

  assign shifted = lowest_due - spread[39:8] - 32'(spread[7:0] != 8'd0);
  assign refined = spread > 40'h2000 && spread <= 40'h80_0000_2000;

  always_ff @(posedge core_clk)
    if (at[8]) begin
      start_tick        <= refined ? shifted : lowest_due;
      start_anchor_next <= refined ? least_anchor : lowest_due[16:0];
      window_open       <= view_state == WINDOW && !closed;
    end

  // stage 9
  assign window_write  = stored && window_open;
  assign playing_store = stored && playing_cell;

`ifndef SYNTHESIS
  // The lowest cell is chosen here at stage 5 and in the merge at stage 8.
  always_ff @(posedge core_clk)
    if (!core_reset && at[8] && store && view_state == WINDOW && !closed
        && lowest_new != (!window_found || offset < window_offset))
      $error("channel %0d: the lowest cell changed between stages 5 and 8", cell_channel);
`endif

  // STAGE 9 AND 10: move of the start tick
  // A cell stored while its channel waits for its first word moves the start
  // tick to its estimate, when that is more than 32 ticks earlier and at
  // least 16 ticks after the tick of stage 9, the commit. The move leaves on
  // the start port six or seven cycles after the commit (see MOVE SLOT), and
  // the NCO compares the new tick from two cycles after that, against the
  // tick of the cycle before. That tick is at most nine ahead of the
  // commit's, one of them a skip, so the new start tick is still seven or
  // more ticks ahead. The old one is at least 33 ticks after the new one,
  // so the NCO has loaded neither.
  logic earlier;
  logic after_commit;
  logic waiting_here;
  logic moving_store;
  logic moving;

  always_ff @(posedge core_clk) begin
    earlier      <= (estimate_reach - start_tick) >= 32'h8000_0000;
    after_commit <= (estimate_early - tick) < 32'h8000_0000;
    waiting_here <= waiting[estimate_channel];
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) moving_store <= 1'b0;
    else            moving_store <= playing_store;

  assign moving = moving_store && waiting_here && earlier && after_commit;

  // A move writes the new start tick as the lowest due, with no spread.
  always_ff @(posedge core_clk) begin
    kept_channel <= estimate_channel;
    kept_data    <= moving ? {estimate[39:8], 8'd0, cell_due, estimate[39:8], 8'd0, estimate[39:8]}
                           : {least_next, least_anchor, lowest_next, lowest_due};
  end

  logic window_write_held;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      window_write_held <= 1'b0;
      kept_write        <= 1'b0;
    end else begin
      window_write_held <= window_write;
      kept_write        <= window_write_held || moving;
    end

  // SWEEP COPY
  // Start tick and anchor of each channel in its window, read and forwarded
  // like the window record, whose sweep stages these follow.
  (* ram_style = "block", no_rw_check *)
  logic [48:0] start_memory [32];     // {anchor, tick}
  logic [48:0] start_entry;
  logic [4:0]  start_address;
  logic [4:0]  start_address_held;
  logic [48:0] start_stored;
  logic [48:0] start_read;
  logic        write_held;
  logic [4:0]  write_channel_held;
  logic [48:0] write_entry_held;

  assign start_entry   = {start_anchor_next, start_tick};
  assign start_address = (sweep_skip || core_reset) ? sweep_channel : sweep_channel + 5'd1;

  always_ff @(posedge core_clk) begin
    if (window_write) start_memory[estimate_channel] <= start_entry;
    start_stored       <= start_memory[start_address];
    start_address_held <= start_address;
    write_held         <= window_write;
    write_channel_held <= estimate_channel;
    write_entry_held   <= start_entry;
  end

  assign start_read = (write_held && write_channel_held == start_address_held) ? write_entry_held : start_stored;

  // read
  logic [48:0] sweep_entry;

  always_ff @(posedge core_clk)
    if (!sweep_skip)
      sweep_entry <= (window_write && estimate_channel == sweep_channel) ? start_entry : start_read;

  // check
  logic [48:0] check_entry;
  logic [16:0] request_due;
  logic [16:0] request_anchor;
  logic [31:0] margin_before;

  assign check_entry = (window_write && estimate_channel == sweep_read_channel) ? start_entry : sweep_entry;
  assign check_soon  = (check_entry[31:0] - tick_margin) >= 32'h8000_0000;

  always_ff @(posedge core_clk) begin
    request_due    <= check_entry[16:0];
    request_anchor <= check_entry[48:32];
    margin_before  <= tick_margin;
  end

  // request
  logic forward_request;

  assign forward_request = window_write && estimate_channel == request_channel;
  assign final_rearm     = forward_request ? (start_tick - margin_before) >= 32'h8000_0000 : request_rearm;

  // MOVE SLOT
  // The move takes the start port in a cycle that neither an issue nor an
  // arm can use. The sweep skips its read two cycles after the move is
  // decided, so no issue falls three cycles later. If a header is at stage
  // 0 in that cycle, its arm may take that slot, so the sweep skips the next
  // cycle as well and the move waits a cycle more.
  logic        move_decided;
  logic        move_reserve;
  logic        move_again;
  logic [1:0]  move_early;            // slot three cycles after the reserve
  logic [1:0]  move_late;             // and four
  logic [16:0] move_due;
  logic [16:0] move_anchor;
  logic        move_waiting;          // the NCO waits, two cycles before the slot
  logic [1:0]  move_enabled;          // the channel enabled three and two cycles before

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      move_decided <= 1'b0;
      move_reserve <= 1'b0;
      move_again   <= 1'b0;
      move_early   <= '0;
      move_late    <= '0;
      start_move   <= 1'b0;
    end else begin
      move_decided <= moving;
      move_reserve <= move_decided;
      move_again   <= move_reserve && header_now;
      move_early   <= {move_early[0], move_reserve && !header_now};
      move_late    <= {move_late[0], move_again};
      start_move   <= move_issue;
    end

  always_ff @(posedge core_clk)
    if (moving) begin
      move_channel  <= estimate_channel;
      move_sequence <= cell_sequence;
      move_due      <= estimate[24:8];
      move_anchor   <= cell_due;
    end

  // A channel that has left Playing must not take a move, or the NCO would
  // start it again. The leave stops the NCO a cycle later, which clears its
  // waiting flag a cycle after that, so the flag taken two cycles before
  // the slot covers a leave up to four cycles before it. A later leave needs
  // the channel disabled, because its run was reset by the moving cell's own
  // store two cycles after the commit and no later cell of the channel has
  // been decided, so the enable of the last three cycles covers it.
  always_ff @(posedge core_clk) begin
    move_waiting <= waiting[move_channel];
    move_enabled <= {move_enabled[0], channel_enable[move_channel]};
  end

  assign move_skip  = move_reserve || move_again;
  assign move_ready = move_early[1] || move_late[1];
  assign move_issue = move_ready && move_waiting && move_enabled == 2'b11 && channel_enable[move_channel];

  // ISSUE
  // The slot holds no issue, so its data need not wait for the checks.
  always_ff @(posedge core_clk) begin
    start_due    <= move_ready ? move_due : forward_request ? start_tick[16:0] : request_due;
    start_anchor <= move_ready ? move_anchor : forward_request ? start_anchor_next : request_anchor;
  end

endmodule
