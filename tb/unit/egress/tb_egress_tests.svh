// Test cases of the egress unit testbench, included by tb_egress.

localparam logic [47:0] WORD_EVERY_4  = 48'h4000_0000_0000;
localparam logic [47:0] WORD_EVERY_8  = 48'h2000_0000_0000;
localparam logic [47:0] WORD_EVERY_16 = 48'h1000_0000_0000;
localparam logic [47:0] WORD_EVERY_32 = 48'h0800_0000_0000;
localparam logic [47:0] WORD_EVERY_64 = 48'h0400_0000_0000;

// Cells first to last of a channel, sent in the order given, with stamps
// spacing ticks apart from base.
task automatic send_cells(input int fifo_index, input int channel, input int order [$], input int words,
                          input int first, input logic [31:0] base, input int spacing);
  foreach (order[i]) send_cell(fifo_index, channel, order[i], words, base + 32'((order[i] - first) * spacing));
endtask

// Plans cells first to last, each sent when the tick reaches its stamp.
task automatic stream_cells(input int fifo_index, input int channel, input int first, input int last,
                            input int words, input logic [31:0] base, input int spacing, input int skip [$]);
  for (int s = first; s <= last; s++) begin
    bit gone;
    gone = 1'b0;
    foreach (skip[m]) if (skip[m] == s) gone = 1'b1;
    if (!gone) plan(fifo_index, '{channel, s, words, base + 32'((s - first) * spacing)});
  end
endtask

task automatic wait_planned();
  bit busy;
  busy = 1'b1;
  while (busy) begin
    @(posedge core_clk);
    busy = 1'b0;
    for (int i = 0; i < 10; i++) if (planned_head[i] != planned_tail[i] || fifo_head[i] != fifo_tail[i]) busy = 1'b1;
    if (timed.size() != 0) busy = 1'b1;
  end
endtask

// Waits for a channel to play and then fall quiet, or gives up after a
// quarter of a million cycles.
task automatic wait_idle(input int channel, input int quiet);
  int last_size;
  int still;
  int spent;
  last_size = -1;
  still     = 0;
  spent     = 0;
  while ((played_count[channel] == 0 || still < quiet) && spent < 250000) begin
    cycles(100);
    spent += 100;
    if (played_count[channel] == last_size) still += 100;
    else still = 0;
    last_size = played_count[channel];
  end
endtask

task automatic set_timing(input int latency, input int window, input int depth, input int run);
  reg_set(16'h0100, 32'(latency));
  reg_set(16'h0101, 32'(window));
  reg_set(16'h0102, 32'(depth));
  reg_set(16'h0103, 32'(run));
endtask

// REGISTERS
task automatic test_registers();
  logic [31:0] value;
  logic [31:0] readback [6];
  logic [1:0]  status;
  bit          answered;
  restart();
  reg_get(16'h0100, readback[0]);
  reg_get(16'h0101, readback[1]);
  reg_get(16'h0102, readback[2]);
  reg_get(16'h0103, readback[3]);
  reg_get(channel_register(7, 1), readback[4]);
  reg_get(channel_register(7, 2), readback[5]);
  check(readback[0] == 32'd5200 && readback[1] == 32'd2000 && readback[2] == 32'd4 && readback[3] == 32'd16
        && readback[4] == 32'h70 && readback[5] == 32'd1, "register reset values");

  reg_set(channel_register(9, 3), 32'hDEAD_BEEF);
  reg_set(channel_register(9, 4), 32'h0000_1234);
  reg_set(16'h8000 + 16'(256 * 9 + 200), 32'h0000_00A7);
  reg_set(channel_register(9, 2), 32'd300);
  reg_get(channel_register(9, 3), readback[0]);
  reg_get(channel_register(9, 4), readback[1]);
  reg_get(16'h8000 + 16'(256 * 9 + 200), readback[2]);
  reg_get(channel_register(9, 2), readback[3]);
  check(readback[0] == 32'hDEAD_BEEF && readback[1] == 32'h1234 && readback[2] == 32'hA7 && readback[3] == 32'd256,
        "channel registers and page table read back");
  check(base_channel == 5'd9 && base_value == 48'h1234_DEAD_BEEF, "increment load reported to the DPLL side");

  // an address of another unit gets no answer
  reg_access(1'b0, 16'h0104, 32'd0, value, status, answered);
  check(!answered, "spray register left to the spray");
  reg_access(1'b0, channel_register(3, 7), 32'd0, value, status, answered);
  check(!answered, "ingress channel counter left to the ingress");
endtask

// ORDER, REORDER WINDOW AND READ POINT
task automatic test_in_order();
  int order [$] = '{102, 100, 101, 104, 103, 105, 106, 107, 109, 108};
  int none [$]  = '{};
  int value;
  logic [31:0] base;
  logic [31:0] state;
  restart();
  set_timing(3000, 200, 4, 16);
  set_channel(0, 1'b1, 7, 2, 0, WORD_EVERY_4);
  reg_get(channel_register(0, 5), state);
  check(state[2:0] == 3'd1, "enabled channel is armed");
  base = tick;
  send_cells(0, 0, order, 7, 100, base, 28);
  cycles(400);
  reg_get(channel_register(0, 5), state);
  check(state[2:0] == 3'd3 && state[31:16] == 16'd100, "window ends on the lowest sequence number");
  wait_idle(0, 2000);
  check(played_matches(0, 100, 109, 7, none), "cells received out of order play in order");
  check(played_count[0] >= 70 + 7 && played[0][70] == 64'd0, "an empty slot plays filler");
  take_snapshot();
  get_counter(0, 9, value);
  check(value == 10, "CELLS_PLAYED counts the ten cells");
  get_counter(0, 13, value);
  check(value == 16, "MISSING counts the run that re-arms");
  get_counter(0, 14, value);
  check(value == 1 && alarm_counts[2] == 1, "REARMS and its alarm after the source stops");
  check(rearm_counts[0] == 1 && rearm_counts.sum() == 1, "one re-arm event for the event log, on the channel");
  reg_get(channel_register(0, 5), state);
  check(state[2:0] == 3'd1, "channel armed again after clearing");
endtask

// DUPLICATES, LATE AND EARLY CELLS
task automatic test_drops();
  int order [$] = '{200, 201, 202, 203, 204, 205};
  int none [$]  = '{};
  int duplicate_count, late_count, early_count;
  logic [31:0] base;
  restart();
  set_timing(1500, 100, 4, 16);
  set_channel(1, 1'b1, 7, 2, 2, WORD_EVERY_4);
  base = tick;
  send_cells(1, 1, order, 7, 200, base, 28);
  send_cell(2, 1, 203, 7, base + 32'(3 * 28));          // a copy over another link
  cycles(300);
  send_cell(3, 1, 220, 7, base + 32'(20 * 28));         // beyond the ring of 16
  while (played_count[1] < 14) @(posedge core_clk);
  send_cell(1, 1, 200, 7, base);                        // behind the read point
  wait_idle(1, 2000);
  check(played_matches(1, 200, 205, 7, none), "drops leave the stream intact");
  take_snapshot();
  get_counter(1, 12, duplicate_count);
  get_counter(1, 10, late_count);
  get_counter(1, 11, early_count);
  check(duplicate_count == 1, "DUPLICATE counts the copy");
  check(late_count == 1, "LATE counts the cell behind the read point");
  check(early_count == 1, "EARLY counts the cell beyond the ring");
  check(alarm_counts[0] >= 2, "late and early cells raise the drop alarm");
endtask

// MISSING CELLS AND HEADER ERRORS
task automatic test_missing();
  int skip [$] = '{303};
  int value;
  logic [31:0] base;
  restart();
  set_timing(1500, 100, 4, 16);
  set_channel(2, 1'b1, 5, 2, 4, WORD_EVERY_4);
  base = tick + 32'd50;
  stream_cells(4, 2, 300, 312, 5, base, 20, skip);
  wait_planned();
  send_cell(4, 2, 313, 5, base + 32'(13 * 20), 1'b1);   // header check broken
  wait_idle(2, 2000);
  check(played_matches(2, 300, 312, 5, skip), "a missing cell plays W words of filler");
  take_snapshot();
  get_counter(2, 13, value);
  check(value == 1 + 16, "MISSING counts the gap and the final run");
  reg_get(16'h0112, base);
  check(base == 32'd1, "HEADER_ERRORS counts the broken header");
endtask

// SECDED
task automatic test_ecc();
  int order [$] = '{400, 401, 402, 403};
  int none [$]  = '{};
  logic [31:0] base;
  logic [31:0] corrected, uncorrected;
  int          position;
  logic [10:0] slot;
  logic [63:0] broken;
  restart();
  set_timing(3000, 100, 4, 16);
  set_channel(3, 1'b1, 7, 2, 6, WORD_EVERY_4);
  base = tick;
  send_cells(5, 3, order, 7, 400, base, 28);
  cycles(400);
  // cell_index 401 sits at ring position 401 - (400 - 4) = 5 of page 6
  position = 5;
  slot     = {8'd6, 3'(position)};
  dut.buffer.row[2].storage.memory[slot][17] = !dut.buffer.row[2].storage.memory[slot][17];
  position = 6;
  slot     = {8'd6, 3'(position)};
  dut.buffer.row[4].storage.memory[slot][3]  = !dut.buffer.row[4].storage.memory[slot][3];
  dut.buffer.row[4].storage.memory[slot][40] = !dut.buffer.row[4].storage.memory[slot][40];
  wait_idle(3, 2000);
  broken = payload_word(3, 402, 4);
  broken[3]  = !broken[3];
  broken[40] = !broken[40];
  check(played_count[3] > 27 && played[3][7 + 1] == payload_word(3, 401, 2), "single-bit error corrected");
  check(played_count[3] > 27 && played[3][14 + 3] == broken, "double-bit error played as read");
  take_snapshot();
  reg_get(16'h0113, corrected);
  reg_get(16'h0114, uncorrected);
  check(corrected == 32'd1 && uncorrected == 32'd1, "ECC counters");
  check(alarm_counts[1] == 2, "ECC alarm strobes");
endtask

// PAGE TABLE CHANGE OF ONE CHANNEL
task automatic test_pages();
  int none [$] = '{};
  logic [31:0] base;
  restart();
  set_timing(1200, 100, 2, 16);
  set_channel(10, 1'b1, 7, 2, 20, WORD_EVERY_16);
  set_channel(11, 1'b1, 7, 2, 22, WORD_EVERY_16);
  set_channel(12, 1'b1, 7, 2, 24, WORD_EVERY_16);
  base = tick + 32'd50;
  stream_cells(0, 10, 0, 59, 7, base, 112, none);
  stream_cells(1, 11, 0, 59, 7, base, 112, none);
  stream_cells(2, 12, 0, 59, 7, base, 112, none);
  cycles(2500);
  // grow channel 11 onto pages 26 and 27, outside its live ring
  reg_set(16'h8000 + 16'(256 * 11 + 2), 32'd26);
  reg_set(16'h8000 + 16'(256 * 11 + 3), 32'd27);
  reg_set(channel_register(11, 2), 32'd4);
  wait_planned();
  wait_idle(10, 3000);
  wait_idle(11, 3000);
  wait_idle(12, 3000);
  check(played_matches(10, 0, 59, 7, none), "neighbour below keeps its data");
  check(played_matches(12, 0, 59, 7, none), "neighbour above keeps its data");
  check(played_matches(11, 0, 59, 7, none), "resized channel keeps its data");
endtask

// FULL MERGE RATE
task automatic test_full_rate();
  int none [$] = '{};
  logic [31:0] base;
  bit all_match;
  real cells_per_cycle;
  restart();
  set_timing(4000, 100, 4, 16);
  for (int c = 0; c < 10; c++) set_channel(c, 1'b1, 7, 4, 4 * c, WORD_EVERY_16);
  base = tick;
  for (int c = 0; c < 10; c++)
    for (int s = 0; s < 24; s++) send_cell(c, c, 1000 + s, 7, base + 32'(s * 112));
  cycles(3000);
  cells_per_cycle = real'(merge_words) / 8.0 / real'(merge_last - merge_first + 1);
  $display("  merge took %0d cells in %0d cycles, %0.4f cells a cycle, %0d gaps",
           merge_words / 8, merge_last - merge_first + 1, cells_per_cycle, merge_gaps);
  check(merge_words == 240 * 8 && merge_gaps == 0 && merge_last - merge_first + 1 == 240 * 8,
        "ten FIFOs merged at one cell every eight cycles");
  for (int c = 0; c < 10; c++) wait_idle(c, 3000);
  all_match = 1'b1;
  for (int c = 0; c < 10; c++) all_match &= played_matches(c, 1000, 1023, 7, none);
  check(all_match, "every merged channel plays its cells");
endtask

// NCO CREDITS AND PHASE DETECTOR
// The accumulator, unwrapped, after the add of tick T: the start makes the
// due tick carry with a residue of zero, and from the apply tick on the new
// increment is added.
function automatic longint unwrapped(input longint at, input longint due, input longint apply,
                                     input longint first_increment, input longint second_increment);
  if (at < apply) return (longint'(1) << 48) + (at - due) * first_increment;
  return (longint'(1) << 48) + (apply - 1 - due) * first_increment + (at - apply + 1) * second_increment;
endfunction

task automatic test_phase();
  localparam longint INCREMENT = 64'd56294995342254;    // floor(2^48 / 5) + 123
  localparam longint ANSWER    = 64'd56294995343254;    // a thousand more, from the DPLL side
  localparam int     SPACING   = 35;
  int none [$] = '{};
  int channel;
  logic [31:0] base;
  logic [31:0] value;
  longint due, update, apply, next_update;
  longint at, credits, start_credit, residue;
  int cell_index;
  int first_word;
  int played_by;
  longint earned;
  restart();
  // pick the channel whose update tick comes a few thousand ticks after the
  // due tick of its first cell_index
  base    = tick + 32'd20;
  due     = longint'(base) + 2000;
  channel = int'((((due + 600) >> 12) + 1) & 31);
  update  = ((due >> 17) << 17) + 4096 * channel;
  if (update < due + 600) update += 131072;
  apply       = update + 2048;
  next_update = update + 131072;
  $display("  phase test on channel %0d: due %0d, update %0d, apply %0d", channel, due, update, apply);
  set_timing(2000, 100, 4, 16);
  set_channel(channel, 1'b1, 7, 10, 40, 48'(INCREMENT));
  stream_cells(6, channel, 500, 500 + int'((next_update - due) / SPACING) + 80, 7, base, SPACING, none);
  begin
      while (longint'(tick) <= update + 4) @(posedge core_clk);
      check(samples.size() == 1 && samples[0].channel == channel && samples[0].error == 16'd0
            && samples[0].residue == 48'd0, "first sample, on the due tick with no residue, handed over on the update tick");
      reg_get(channel_register(channel, 6), value);
      check(value == 32'd0, "PHASE_SAMPLE holds the completed sample");
      @(posedge core_clk);
      dpll_increment_valid   <= 1'b1;
      dpll_increment_channel <= 5'(channel);
      dpll_increment_value   <= 48'(ANSWER);
      @(posedge core_clk);
      dpll_increment_valid   <= 1'b0;
      taken_channel = 5'(channel);
      taken_wanted  = 1'b1;
      while (longint'(tick) <= next_update + 4) @(posedge core_clk);
      taken_wanted = 1'b0;
      // the first cell_index-start credit at or after the apply tick
      at = apply;
      while (1) begin
        credits      = unwrapped(at, due, apply, INCREMENT, ANSWER) >>> 48;
        start_credit = ((credits - 1) / 7) * 7 + 1;
        if (credits == start_credit && (unwrapped(at - 1, due, apply, INCREMENT, ANSWER) >>> 48) < credits) break;
        at++;
      end
      residue = unwrapped(at, due, apply, INCREMENT, ANSWER) & ((longint'(1) << 48) - 1);
      cell_index    = int'((credits - 1) / 7);
      $display("  second sample: credit %0d at tick %0d starts cell_index %0d, e %0d, residue %0d", credits, at, 500 + cell_index,
               at - (due + longint'(cell_index * SPACING)), residue);
      check(samples.size() == 2 && samples[1].channel == channel
            && samples[1].error == 16'(at - (due + longint'(cell_index * SPACING)))
            && samples[1].residue == 48'(residue), "second sample, after the DPLL increment, matches the hand computation");
  end
  wait_planned();
  wait_idle(channel, 2000);
  check(played_matches(channel, 500, 560, 7, none), "NCO channel plays its cells");
  // Words are earned on credit ticks; the egress bus shows them a fixed
  // pipeline later. Count them against the credits before the apply tick.
  first_word = played_tick[channel][0];
  $display("  first word on the bus %0d cycles after the due tick", longint'(first_word) - due);
  check(longint'(first_word) >= due && longint'(first_word) < due + 40, "first word leaves a fixed pipeline after the due tick");
  played_by = 0;
  for (int i = 0; i < played_count[channel]; i++)
    if (longint'(played_tick[channel][i]) <= due + 20000 + (longint'(first_word) - due)) played_by++;
  earned = unwrapped(due + 20000, due, apply, INCREMENT, ANSWER) >>> 48;
  check(longint'(played_by) == earned || longint'(played_by) + 1 == earned, "words played follow the credits earned");
endtask

// MISSING CELL WITH A PENDING SAMPLE
// The re-arm at the apply tick records the first cell start at or after it,
// and that cell never arrives. Cells play every 32 ticks at W = 4 and the
// source stamps them 33 ticks apart, so a sample's error is minus the
// cell's distance from cell 500 and names the cell that was recorded.
task automatic test_missing_sample();
  localparam int SPACING = 33;
  int skip [$];
  int channel;
  int lost;
  int last;
  logic [31:0] base;
  longint due, update, apply, recorded, discarded;
  restart();
  base    = tick + 32'd20;
  due     = longint'(base) + 2000;
  channel = int'((((due + 600) >> 12) + 1) & 31);
  update  = ((due >> 17) << 17) + 4096 * channel;
  if (update < due + 600) update += 131072;
  apply    = update + 2048;
  lost     = int'((apply - due + 31) / 32);
  recorded = due + 32 * longint'(lost);
  last     = 500 + lost + 40;
  skip     = '{500 + lost};
  $display("  channel %0d: apply %0d, cell %0d recorded on %0d and missing", channel, apply, 500 + lost, recorded);
  set_timing(2000, 100, 4, 16);
  set_channel(channel, 1'b1, 4, 10, 40, WORD_EVERY_8);
  stream_cells(6, channel, 500, last, 4, base, SPACING, skip);

  while (longint'(tick) <= update) @(posedge core_clk);
  check(samples.size() == 1 && samples[0].error == 16'd0 && samples[0].residue == 48'd0,
        "first sample from the start cell");

  taken_channel = 5'(channel);
  taken_wanted  = 1'b1;
  discarded     = -1;
  while (longint'(tick) <= recorded + 400) begin
    @(posedge core_clk);
    if (dut.sample_done_valid && dut.sample_done_missing && int'(dut.sample_done_channel) == channel)
      discarded = longint'(tick);
  end
  taken_wanted = 1'b0;
  $display("  discard on tick %0d, %0d ticks after the record", discarded, discarded - recorded);
  check(discarded > recorded && discarded < recorded + 128, "the missing cell discards the pending sample");

  wait_planned();
  wait_idle(channel, 2000);
  if (samples.size() > 1)
    $display("  next sample: error %0d, residue %0d", $signed(samples[1].error), samples[1].residue);
  check(samples.size() == 2 && samples[1].channel == channel && samples[1].error == 16'(-(lost + 4))
        && samples[1].residue == 48'd0, "the next record is the cell that starts on t + 128, four cells later");
  check(played_matches(channel, 500, last, 4, skip), "the missing cell plays filler");
endtask

// DROPS BEFORE THE RING: WORD COUNT, DISABLED CHANNEL, A CELL ALREADY DUE
task automatic test_admission();
  logic [31:0] value;
  logic [31:0] state;
  logic [31:0] base;
  int late_count;
  restart();
  set_timing(800, 100, 4, 16);
  set_channel(13, 1'b1, 6, 2, 30, WORD_EVERY_4);
  set_channel(14, 1'b0, 7, 2, 32, WORD_EVERY_4);
  base = tick;
  send_cell(7, 13, 40, 7, base);                     // W of 7 against the channel's 6
  send_cell(7, 14, 40, 7, base);                     // channel disabled
  send_cell(7, 13, 41, 6, base - 32'd900);           // due before it arrives
  cycles(300);
  reg_get(channel_register(13, 5), state);
  check(state[2:0] == 3'd1, "a cell already due does not arm the channel");
  take_snapshot();
  reg_get(16'h0112, value);
  check(value == 32'd1, "HEADER_ERRORS counts a word count other than W");
  reg_get(16'h0118, value);
  check(value == 32'd1, "DISABLED_DROPS counts the cell of a disabled channel");
  get_counter(13, 10, late_count);
  check(late_count == 1, "LATE counts the cell already due");
  reg_get(16'h0117, value);
  check(value == 32'd3, "CELLS_MERGED counts every cell read");
  // a snapshot with clear starts the counters again
  take_snapshot(1'b1);
  take_snapshot();
  reg_get(16'h0117, value);
  check(value == 32'd0, "snapshot with clear restarts the counters");
  get_counter(13, 10, late_count);
  check(late_count == 0, "snapshot with clear restarts the channel counters");
endtask

// WINDOW THAT ENDS AFTER ITS LOWEST CELL IS DUE
task automatic test_window_rearm();
  logic [31:0] state;
  int rearms;
  restart();
  set_timing(300, 400, 4, 16);
  set_channel(15, 1'b1, 7, 2, 34, WORD_EVERY_4);
  send_cell(8, 15, 60, 7, tick);                     // due in 300 ticks, window of 400
  cycles(600);
  take_snapshot();
  get_counter(15, 14, rearms);
  check(rearms == 1 && played_count[15] == 0, "a window that ends after its cell is due re-arms the channel");
  check(rearm_counts[15] == 1 && rearm_counts.sum() == 1, "the window re-arm is reported for the event log");
  reg_get(channel_register(15, 5), state);
  check(state[2:0] == 3'd1, "channel armed again after the window re-arm");
endtask

// COUNTER EVENTS ON CONSECUTIVE CYCLES
// A channel of one word a cell at nearly a word a cycle runs out of cells,
// so its missing cells are counted on consecutive cycles. The slot check of
// a cell lands five cycles after its grant, so up to eight more cells are
// granted, and found missing, after the one that ends the run.
task automatic test_fast_events();
  logic [31:0] base;
  int played_cells, missing_cells, rearms;
  bit filler;
  restart();
  set_timing(400, 50, 0, 40);
  set_channel(16, 1'b1, 1, 8, 36, 48'hFFFF_FFFF_FFFF);
  base = tick;
  send_cell(9, 16, 0, 1, base);
  send_cell(9, 16, 1, 1, base + 32'd1);
  cycles(1500);
  take_snapshot();
  get_counter(16, 9, played_cells);
  get_counter(16, 13, missing_cells);
  get_counter(16, 14, rearms);
  $display("  %0d cells played, %0d missing", played_cells, missing_cells);
  check(played_cells == 2 && missing_cells >= 40 && missing_cells <= 48 && missing_cells == played_count[16] - 2
        && rearms == 1, "counters take events on consecutive cycles");
  filler = 1'b1;
  for (int i = 2; i < played_count[16]; i++) if (played[16][i] != 64'd0) filler = 1'b0;
  check(played[16][0] == payload_word(16, 0, 1) && played[16][1] == payload_word(16, 1, 1) && filler,
        "a one-word channel plays its cells and then filler");
endtask


// RUN OF MISSING CELLS BROKEN BY PLAYED CELLS AND DUPLICATES
// Cells are due every 28 ticks, a word every four cycles. With REARM_RUN at
// three, two pairs of missing cells are each followed by a played cell, which
// resets the run, and a copy of a stored cell lands between the second
// missing cell of the first pair and the next played cell, where it must
// neither count nor reset. Only the end of the source makes a run of three.
task automatic test_run_reset();
  int skip [$] = '{705, 706, 712, 713};
  int missing_cells, rearms, duplicates;
  logic [31:0] base;
  restart();
  set_timing(1500, 100, 4, 3);
  set_channel(17, 1'b1, 7, 4, 38, WORD_EVERY_4);
  base = tick + 32'd50;
  stream_cells(0, 17, 700, 729, 7, base, 28, skip);
  while (int'(tick - (base + 32'(6 * 28 + 1500))) < 4) @(posedge core_clk);
  send_cell(1, 17, 720, 7, base + 32'(20 * 28));        // copy of a stored cell
  wait_planned();
  wait_idle(17, 2000);
  take_snapshot();
  get_counter(17, 13, missing_cells);
  get_counter(17, 14, rearms);
  get_counter(17, 12, duplicates);
  $display("  %0d missing, %0d re-arms, %0d duplicates", missing_cells, rearms, duplicates);
  check(played_matches(17, 700, 729, 7, skip), "missing cells between played cells play filler");
  check(duplicates == 1 && rearms == 1 && missing_cells == 4 + 3,
        "a played cell resets the run and a duplicate neither counts nor resets it");
endtask

// Outcome of cell number of a channel whose words start at position first:
// 1 its own words, 0 filler, -1 anything else.
function automatic int cell_outcome(input int channel, input int number, input int words, input int first);
  bit own, empty;
  own   = 1'b1;
  empty = 1'b1;
  if (first + words > played_count[channel]) return -1;
  for (int k = 1; k <= words; k++) begin
    if (played[channel][first + k - 1] !== payload_word(channel, number, k)) own = 1'b0;
    if (played[channel][first + k - 1] !== 64'd0) empty = 1'b0;
  end
  return own ? 1 : empty ? 0 : -1;
endfunction

// CELLS THAT RACE THE READ POINT
// Two channels with rings of 32 and a cell every 32 ticks, one of two words
// a cell and one of a single word, whose first word is also its last. Lap 1
// and lap 3 come 300 ticks ahead. Each cell of lap 2 is sent a little later
// against its due tick than the one before, so the sweep runs from cells
// stored just ahead of their first word, through cells that reach the slot
// table about the first or last word's grant, to cells that are late on
// arrival. A cell made valid after its first word's grant plays filler and
// is not counted late, so late cells are at most the filler cells.
task automatic test_read_point_race();
  localparam int CHANNELS [2] = '{22, 25};
  localparam int WORDS [2]    = '{2, 1};
  localparam logic [47:0] INCREMENTS [2] = '{WORD_EVERY_16, WORD_EVERY_32};
  int none [$] = '{};
  logic [31:0] base, due0, first_due;
  int channel, words;
  int outcome, stored, filler, other;
  int late_count, missing_count, duplicate_count, early_count;
  bit whole, counted, next_lap, swept;
  restart();
  set_timing(600, 100, 4, 200);
  for (int i = 0; i < 2; i++) set_channel(CHANNELS[i], 1'b1, WORDS[i], 4, 52 + 4 * i, INCREMENTS[i]);
  first_due = tick + 32'd620;
  for (int i = 0; i < 2; i++) begin
    channel = CHANNELS[i];
    due0    = first_due + 32'(8 * i);
    base    = due0 - 32'd600;
    for (int n = 0; n <= 95; n++)
      if (n >= 32 && n <= 63)
        send_at(3 * i + 1, channel, n, WORDS[i], base + 32'(32 * n),
                due0 + 32'(32 * n) - 32'd40 + 32'((3 * (n - 32)) / 2));
      else
        send_at(3 * i + (n < 32 ? 0 : 2), channel, n, WORDS[i], base + 32'(32 * n), due0 + 32'(32 * n) - 32'd300);
  end
  wait_tick(first_due + 32'(32 * 95 + 24));
  take_snapshot();
  whole    = 1'b1;
  counted  = 1'b1;
  next_lap = 1'b1;
  swept    = 1'b1;
  for (int i = 0; i < 2; i++) begin
    channel = CHANNELS[i];
    words   = WORDS[i];
    stored  = 0;
    filler  = 0;
    other   = 0;
    for (int n = 32; n <= 63; n++) begin
      outcome = cell_outcome(channel, n, words, words * n);
      if (outcome == 1) stored++;
      else if (outcome == 0) filler++;
      else other++;
    end
    get_counter(channel, 10, late_count);
    get_counter(channel, 11, early_count);
    get_counter(channel, 12, duplicate_count);
    get_counter(channel, 13, missing_count);
    $display("  channel %0d, lap 2: %0d cells played, %0d as filler, %0d otherwise; %0d late, %0d missing, %0d duplicate, %0d early",
             channel, stored, filler, other, late_count, missing_count, duplicate_count, early_count);
    whole    &= other == 0;
    swept    &= stored >= 3 && filler >= 3;
    counted  &= missing_count == filler && late_count <= filler && duplicate_count == 0 && early_count == 0;
    next_lap &= played_matches(channel, 0, 31, words, none) && played_matches(channel, 64, 95, words, none, 64 * words);
  end
  check(whole, "a cell that races its first word plays whole or as filler");
  check(swept, "the sweep runs from stored to late cells");
  check(counted, "filler is counted missing once and late cells are at most the filler cells");
  check(next_lap, "the laps before and after the race play, so no raced slot stays valid");
endtask

// WINDOW END WHILE A CELL IS IN THE PIPELINE
// Twelve channels, each armed by cell 10, get cell 9 at a different time
// around the end of their window. Cell 9 either is stored in time and
// starts the channel, or is late against the new read point and leaves its
// slot empty for cell 17 a lap later.
task automatic test_window_race();
  localparam int CHANNELS = 12;
  int early_count, late_count, duplicate_count;
  int none [$] = '{};
  logic [31:0] start [CHANNELS];
  int first_nine, late_nine;
  bit consistent;
  restart();
  set_timing(1000, 300, 4, 200);
  for (int c = 0; c < CHANNELS; c++) set_channel(c, 1'b1, 2, 1, 60 + c, WORD_EVERY_16);
  start[0] = tick + 32'd20;
  for (int c = 0; c < CHANNELS; c++) begin
    start[c] = start[0] + 32'(81 * c);
    send_at(c % 5, c, 10, 2, start[c], start[c]);
    send_at(5 + c % 5, c, 9, 2, start[c] - 32'd32, start[c] + 32'd300 - 32'd40 + 32'(8 * c));
    for (int n = 11; n <= 16; n++) send_at(c % 5, c, n, 2, start[c] + 32'(32 * (n - 10)), start[c] + 32'd500);
    for (int n = 17; n <= 20; n++)
      send_at(c % 5, c, n, 2, start[c] + 32'(32 * (n - 10)), start[c] + 32'd1000 + 32'(32 * (n - 10)) - 32'd100);
  end
  wait_tick(start[CHANNELS - 1] + 32'd1000 + 32'(32 * 11));
  take_snapshot();
  first_nine = 0;
  late_nine  = 0;
  consistent = 1'b1;
  for (int c = 0; c < CHANNELS; c++) begin
    get_counter(c, 10, late_count);
    get_counter(c, 11, early_count);
    get_counter(c, 12, duplicate_count);
    if (cell_outcome(c, 9, 2, 0) == 1) begin
      first_nine++;
      if (!played_matches(c, 9, 20, 2, none) || late_count != 0) consistent = 1'b0;
    end else begin
      late_nine++;
      if (!played_matches(c, 10, 20, 2, none) || late_count != 1) consistent = 1'b0;
    end
    if (early_count != 0 || duplicate_count != 0) consistent = 1'b0;
  end
  $display("  cell 9 started %0d channels and was late on %0d", first_nine, late_nine);
  check(consistent, "a cell behind the read point set at the window end is counted late and its slot stays empty");
  check(first_nine >= 1 && late_nine >= 1, "the window ends on both sides of the cell");
endtask

// RING SHRINK AT THE SECOND WRAP
// Two words a cell at a word every 16 ticks make a cell every 32 ticks.
// Each batch of cells is sent so that it meets the merge while the read
// point is in the middle of a known cell. The shrink to one page is staged
// with the read point in the second page and cells already stored past the
// wrap, in the part of the ring that leaves.
task automatic test_shrink_second_wrap();
  localparam int RING    = 20;
  localparam int PARTNER = 21;
  int none [$] = '{};
  logic [31:0] base, due0, value;
  int early_count, late_count, duplicate_count, missing_count;
  restart();
  set_timing(1200, 100, 4, 16);
  set_channel(RING, 1'b1, 2, 2, 50, WORD_EVERY_16);
  base = tick + 32'd20;
  due0 = base + 32'd1200;
  // the read point sits on cell k from due0 + 32k - 14 to due0 + 32k + 18
  for (int n = 0; n <= 7; n++) send_at(0, RING, n, 2, base + 32'(32 * n), base);
  for (int n = 8; n <= 13; n++) send_at(0, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 3 - 12));
  for (int n = 14; n <= 22; n++) send_at(0, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 7 - 12));
  for (int n = 23; n <= 31; n++) send_at(0, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 16 - 12));
  for (int n = 32; n <= 36; n++) send_at(0, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 24 - 12));
  send_at(1, RING, 38, 2, base + 32'(32 * 38), due0 + 32'(32 * 30 - 12));
  for (int n = 36; n <= 37; n++) send_at(1, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 30 - 12));
  for (int n = 38; n <= 40; n++) send_at(2, RING, n, 2, base + 32'(32 * n), due0 + 32'(32 * 32 - 12));
  wait_tick(due0 + 32'(32 * 5));
  reg_set(channel_register(RING, 2), 32'd1);
  wait_tick(due0 + 32'(32 * 29));
  reg_get(channel_register(RING, 2), value);
  check(value == 32'd1, "RING_PAGES reads the staged size");
  // The page that left goes to another channel, whose cells come 100 ticks
  // ahead of their due tick, so the window is cut to fit.
  reg_set(16'h0101, 32'd40);
  set_channel(PARTNER, 1'b1, 2, 1, 51, WORD_EVERY_16);
  base = tick + 32'd24 - ((tick - due0) & 32'd15);
  for (int n = 0; n <= 15; n++) send_at(3, PARTNER, n, 2, base + 32'(32 * n), base + 32'(32 * n) + 32'd1100);
  wait_planned();
  wait_idle(RING, 2000);
  wait_idle(PARTNER, 2000);
  check(played_matches(RING, 0, 40, 2, none), "cells stored past the first wrap after the shrink play");
  take_snapshot();
  get_counter(RING, 11, early_count);
  get_counter(RING, 10, late_count);
  get_counter(RING, 12, duplicate_count);
  get_counter(RING, 13, missing_count);
  $display("  %0d early, %0d late, %0d duplicate, %0d missing", early_count, late_count, duplicate_count, missing_count);
  check(early_count == 2 && late_count == 0 && duplicate_count == 0 && missing_count == 16,
        "between the wraps only cells past the staged ring are early");
  get_counter(PARTNER, 12, duplicate_count);
  check(played_matches(PARTNER, 0, 15, 2, none) && duplicate_count == 0,
        "the page that left the ring holds no valid slot");
endtask

// RACE AT THE WRAP THAT APPLIES A SHRINK
// Eight channels of two pages stage a shrink to one page before their first
// wrap, and get cell 27, the last of the lap that ends at the second wrap,
// at a different time around its first word or around its last word, whose
// grant makes the wrap. A word every 64 ticks keeps the merge half loaded,
// and every other cell comes 160 ticks ahead, which fits the ring before and
// after the change. Cells that would reach the merge beside a cell 27 go 24
// ticks earlier, so that no cell 27 waits in the round robin and misses its
// time. Once the size has changed, each second page goes to a channel of its
// own.
task automatic test_shrink_race();
  localparam int CHANNELS = 8;
  localparam int OFFSETS [CHANNELS] = '{-30, -22, -14, -6, 50, 52, 54, 56};
  int none [$] = '{};
  logic [31:0] start [2 * CHANNELS];
  logic [31:0] race [CHANNELS];
  logic [31:0] value, send;
  int late_count, early_count, duplicate_count;
  int stored, filler;
  bit consistent, partners_play, sizes_read;
  restart();
  set_timing(600, 60, 4, 200);
  for (int c = 0; c < CHANNELS; c++) set_channel(c, 1'b1, 2, 2, 72 + 2 * c, WORD_EVERY_64);
  start[0] = tick + 32'd200;
  for (int c = 0; c < CHANNELS; c++) begin
    start[c] = start[0] + 32'(81 * c);
    race[c]  = start[c] + 32'd600 + 32'(128 * 27 + OFFSETS[c]);
    send_at((c + 5) % 10, c, 27, 2, start[c] + 32'(128 * 27), race[c]);
  end
  for (int c = 0; c < CHANNELS; c++)
    for (int n = 0; n <= 35; n++)
      if (n != 27) begin
        send = start[c] + 32'd600 + 32'(128 * n) - 32'd160;
        for (int r = 0; r < CHANNELS; r++)
          if ($signed(send - race[r]) > -20 && $signed(send - race[r]) < 20) send -= 32'd24;
        send_at(c % 10, c, n, 2, start[c] + 32'(128 * n), send);
      end
  wait_tick(start[CHANNELS - 1] + 32'd600 + 32'(128 * 2));
  for (int c = 0; c < CHANNELS; c++) reg_set(channel_register(c, 2), 32'd1);

  // after the second wrap of every channel
  wait_tick(start[CHANNELS - 1] + 32'd600 + 32'(128 * 29));
  sizes_read = 1'b1;
  for (int c = 0; c < CHANNELS; c++) begin
    reg_get(channel_register(c, 2), value);
    if (value != 32'd1) sizes_read = 1'b0;
  end
  for (int c = CHANNELS; c < 2 * CHANNELS; c++) set_channel(c, 1'b1, 2, 1, 72 + 2 * (c - CHANNELS) + 1, WORD_EVERY_64);
  start[CHANNELS] = tick + 32'd200 + ((start[0] + 32'(81 * CHANNELS) - tick - 32'd200) & 32'd63);
  for (int c = CHANNELS; c < 2 * CHANNELS; c++) begin
    start[c] = start[CHANNELS] + 32'(81 * (c - CHANNELS));
    for (int n = 0; n <= 15; n++)
      send_at(c % 10, c, n, 2, start[c] + 32'(128 * n), start[c] + 32'd600 + 32'(128 * n) - 32'd130);
  end
  wait_tick(start[2 * CHANNELS - 1] + 32'd600 + 32'(128 * 16));
  take_snapshot();
  stored     = 0;
  filler     = 0;
  consistent = 1'b1;
  for (int c = 0; c < CHANNELS; c++) begin
    int outcome;
    int skip [$];
    get_counter(c, 10, late_count);
    get_counter(c, 11, early_count);
    get_counter(c, 12, duplicate_count);
    outcome = cell_outcome(c, 27, 2, 54);
    if (outcome == 1) stored++;
    if (outcome == 0) begin
      filler++;
      skip.push_back(27);
    end
    if (outcome < 0 || late_count > int'(outcome == 0) || early_count != 0 || duplicate_count != 0
        || !played_matches(c, 0, 35, 2, skip))
      consistent = 1'b0;
  end
  partners_play = 1'b1;
  for (int c = CHANNELS; c < 2 * CHANNELS; c++) begin
    get_counter(c, 12, duplicate_count);
    if (duplicate_count != 0 || !played_matches(c, 0, 15, 2, none)) partners_play = 1'b0;
  end
  $display("  cell 27 played on %0d channels and as filler on %0d", stored, filler);
  check(sizes_read, "RING_PAGES reads back the new size");
  check(consistent, "a cell at the last position plays whole or as filler across the shrinking wrap");
  check(stored >= 1 && filler >= 1, "the first word's grant falls on both sides of the cell");
  check(partners_play, "a page that left a ring is free for another ring");
endtask

// RUN REACHED WITH A CELL IN PLAY
// Seven words a cell, a word every 16 ticks. Three early cells arrive while
// cell 5 plays its first words, which reaches a run of three. A cell that
// meets the channel while its ring of 32 pages is cleared is not counted.
task automatic test_run_cuts_cell();
  localparam int CHANNEL = 23;
  int none [$] = '{};
  logic [31:0] base, state;
  int early_count, late_count, duplicate_count, rearms;
  int spent, cut_at;
  bit seen_clearing, still_clearing;
  restart();
  set_timing(1500, 100, 4, 3);
  set_channel(CHANNEL, 1'b1, 7, 32, 100, WORD_EVERY_16);
  base = tick + 32'd20;
  for (int n = 0; n <= 9; n++) send_at(0, CHANNEL, n, 7, base + 32'(112 * n), base + 32'(112 * n));
  while (played_count[CHANNEL] < 5 * 7 + 1) @(posedge core_clk);
  for (int n = 0; n < 3; n++) send_cell(1, CHANNEL, 1000 + n, 7, tick + 32'd500);
  seen_clearing = 1'b0;
  spent = 0;
  while (!seen_clearing && spent < 1000) begin
    reg_get(channel_register(CHANNEL, 5), state);
    seen_clearing = state[2:0] == 3'd4;
    spent += 6;
  end
  send_cell(2, CHANNEL, 8, 7, base + 32'(112 * 8));
  cycles(60);
  reg_get(channel_register(CHANNEL, 5), state);
  still_clearing = state[2:0] == 3'd4;
  cycles(600);
  reg_get(channel_register(CHANNEL, 5), state);
  $display("  CHANNEL_STATE after clearing %08h", state);
  check(state[2:0] == 3'd1 && state[31:16] == 16'd5, "the read point stays on the cell cut short");
  cut_at = played_count[CHANNEL];
  take_snapshot();
  get_counter(CHANNEL, 10, late_count);
  get_counter(CHANNEL, 11, early_count);
  get_counter(CHANNEL, 12, duplicate_count);
  get_counter(CHANNEL, 14, rearms);
  $display("  %0d words played, %0d late, %0d early, %0d duplicate, %0d re-arms", cut_at, late_count, early_count,
           duplicate_count, rearms);
  check(seen_clearing && rearms == 1 && early_count == 3, "three early cells reach the run and the channel clears");
  check(played_matches(CHANNEL, 0, 4, 7, none) && cell_outcome(CHANNEL, 5, cut_at - 35, 35) == 1 && cut_at < 6 * 7,
        "the cell in play is cut short when the run is reached");
  check(still_clearing && late_count == 0 && duplicate_count == 0, "a cell of a clearing channel is dropped uncounted");
endtask

// READ POINT KEPT ACROSS A RE-ARM
// Cells 100 to 105 play, and 106 to 108 are missing and re-arm the channel
// with a run of three. The kept read point is 108, or 109 where the filler
// of 108 is played out, and the cells below are chosen to give the same
// outcome with either. Later cells come with fresh stamps, so that only the
// kept read point can make them late.
task automatic test_rearm_read_point();
  localparam int CHANNEL = 24;
  int none [$] = '{};
  logic [31:0] base, state, kept_state, behind_state, window_state;
  int late_count, skip, spent, restart_skip;
  restart();
  set_timing(800, 100, 4, 3);
  set_channel(CHANNEL, 1'b1, 2, 2, 140, WORD_EVERY_16);
  base = tick + 32'd20;
  for (int n = 100; n <= 105; n++)
    send_at(0, CHANNEL, n, 2, base + 32'(32 * (n - 100)), base + 32'd800 + 32'(32 * (n - 100)) - 32'd200);
  wait_tick(base + 32'd800 + 32'(32 * 6));
  state = 32'd3;
  spent = 0;
  while (state[2:0] != 3'd1 && spent < 2000) begin
    reg_get(channel_register(CHANNEL, 5), state);
    spent += 6;
  end
  kept_state = state;
  check(kept_state[2:0] == 3'd1, "a run of three missing cells re-arms the channel");

  send_cell(0, CHANNEL, 104, 2, tick + 32'd300);
  cycles(60);
  reg_get(channel_register(CHANNEL, 5), behind_state);
  check(behind_state[2:0] == 3'd1, "a first cell behind the kept read point leaves the channel armed");

  skip = played_count[CHANNEL];
  base = tick + 32'd50;
  send_cell(0, CHANNEL, 110, 2, base);
  cycles(40);
  reg_get(channel_register(CHANNEL, 5), window_state);
  $display("  CHANNEL_STATE re-armed %08h, after cell 104 %08h, after cell 110 %08h", kept_state, behind_state,
           window_state);
  check(window_state[2:0] == 3'd2 && window_state[31:16] == kept_state[31:16],
        "a cell just ahead of the kept read point arms it at the kept read point");
  send_cell(0, CHANNEL, 107, 2, base - 32'd96);
  for (int n = 111; n <= 116; n++) send_cell(0, CHANNEL, n, 2, base + 32'(32 * (n - 110)));
  wait_tick(base + 32'd800 + 32'(32 * 8));
  take_snapshot();
  get_counter(CHANNEL, 10, late_count);
  check(played_matches(CHANNEL, 110, 116, 2, none, skip) && late_count == 2,
        "cells behind the kept read point are late and the channel plays on from the arming cell");

  // a source restart far ahead arms at its own sequence less R
  state = 32'd3;
  spent = 0;
  while (state[2:0] != 3'd1 && spent < 2000) begin
    reg_get(channel_register(CHANNEL, 5), state);
    spent += 6;
  end
  restart_skip = played_count[CHANNEL];
  base = tick + 32'd50;
  for (int n = 0; n <= 5; n++) send_cell(0, CHANNEL, 16500 + n, 2, base + 32'(32 * n));
  cycles(40);
  reg_get(channel_register(CHANNEL, 5), window_state);
  wait_tick(base + 32'd800 + 32'(32 * 7));
  check(state[2:0] == 3'd1 && window_state[31:16] == 16'(16500 - 4) && played_matches(CHANNEL, 16500, 16505, 2, none, restart_skip),
        "a restart far ahead of the kept read point arms at its sequence less R");
endtask

// Sequence number of a played payload word.
function automatic int played_number(input int channel, input int index);
  return int'(played[channel][index][55:40]);
endfunction

// Index of the first word of a channel played after a tick, or -1.
function automatic int played_after(input int channel, input int at);
  for (int i = 0; i < played_count[channel]; i++)
    if (played_tick[channel][i] > at) return i;
  return -1;
endfunction

// Words of a channel from index first on that leave the bus other than a
// fixed time after the credits that earned them, for count words. Credit k
// after the first is earned k x 2^48 / I ticks after it, rounded up.
function automatic int words_off_credit(input int channel, input int first, input int count,
                                        input logic [47:0] increment, output int worst);
  int off;
  off   = 0;
  worst = 0;
  for (int k = 0; k < count; k++) begin
    longint earned;
    int     lag;
    earned = ((longint'(k) << 48) + longint'(increment) - 1) / longint'(increment);
    lag    = played_tick[channel][first + k] - played_tick[channel][first] - int'(earned);
    if (lag != 0) off++;
    if (lag > worst) worst = lag;
  end
  return off;
endfunction

// RE-ARM WITH CELLS AROUND THE CLEARING
// Twelve channels of eight pages play a cell every 140 ticks until their
// source stops, and three missing cells re-arm them. The source comes back
// 16,384 ahead. Its first 24 cells arrive every 12 ticks from just after
// the re-arm event, a tick later on each channel than on the one before, so
// that the first cell after the clearing, which arms the channel, comes at
// every phase of the 12 ticks, and the rest arrive 300 ticks after their
// stamps. The channels start 400 ticks apart, so that neither their
// clearings nor their bursts overlap.
task automatic test_rearm_during_clearing();
  localparam int CHANNELS  = 12;
  localparam int OLD_CELLS = 8;
  localparam int BURST     = 24;
  localparam int NEW_CELLS = 60;
  localparam logic [47:0] WORD_EVERY_20 = 48'h0CCC_CCCC_CCCD;
  int none [$] = '{};
  logic [31:0] base, state, first_arrival [CHANNELS];
  int rearmed_at [CHANNELS];
  int arming [CHANNELS];
  bit scheduled [CHANNELS];
  int next, first_new, missing_count, due, last_due;
  bit all_armed, first_block, missing_kept, met_clearing;
  restart();
  set_timing(3000, 400, 4, 3);
  for (int c = 0; c < CHANNELS; c++) set_channel(c, 1'b1, 7, 8, 8 * c, WORD_EVERY_20);
  base = tick + 32'd50;
  for (int c = 0; c < CHANNELS; c++) begin
    arming[c]    = -1;
    scheduled[c] = 1'b0;
    for (int n = 0; n < OLD_CELLS; n++)
      send_at(c % 10, c, n, 7, base + 32'(400 * c + 140 * n), base + 32'(400 * c + 140 * n + 300));
  end

  // The new cells are planned from the tick of the re-arm event, which
  // leaves room for a register read in between, and each channel's read
  // point is read while it is in its window.
  next      = 0;
  all_armed = 1'b0;
  while (!all_armed && $signed(tick - base) < 20000) begin
    int reading;
    for (int c = 0; c < CHANNELS; c++)
      if (!scheduled[c] && rearm_counts[c] != 0) begin
        scheduled[c]     = 1'b1;
        rearmed_at[c]    = rearm_tick[c];
        first_arrival[c] = 32'(rearm_tick[c] + 24 + c);
        for (int n = 0; n < NEW_CELLS; n++)
          send_at((c + n) % 10, c, 16384 + n, 7, first_arrival[c] - 32'd300 + 32'(140 * n),
                  first_arrival[c] + 32'((n < BURST) ? 12 * n : 140 * n));
      end
    reading = -1;
    for (int k = 0; k < CHANNELS && reading < 0; k++)
      if (scheduled[(next + k) % CHANNELS] && arming[(next + k) % CHANNELS] < 0) reading = (next + k) % CHANNELS;
    if (reading >= 0) begin
      next = reading + 1;
      reg_get(channel_register(reading, 5), state);
      if (state[2:0] == 3'd2) arming[reading] = int'(state[31:16]) + 4;
    end else begin
      cycles(1);
    end
    all_armed = 1'b1;
    for (int c = 0; c < CHANNELS; c++) if (arming[c] < 0) all_armed = 1'b0;
  end

  // the first three cells of every new stream
  last_due = 0;
  for (int c = 0; c < CHANNELS; c++)
    if (arming[c] >= 16384) begin
      due = int'(first_arrival[c]) - 300 + 140 * (arming[c] - 16384) + 3000;
      if (due > last_due) last_due = due;
    end
  wait_tick(32'(last_due + 3 * 140 + 100));
  take_snapshot();
  first_block  = 1'b1;
  missing_kept = 1'b1;
  met_clearing = 1'b1;
  for (int c = 0; c < CHANNELS; c++) begin
    get_counter(c, 13, missing_count);
    first_new = scheduled[c] ? played_after(c, rearmed_at[c] + 100) : -1;
    $display("  channel %0d: armed by cell %0d, first new block %s, %0d missing", c, arming[c],
             first_new < 0 ? "not played" : played[c][first_new] == 64'd0 ? "filler"
                                          : $sformatf("from cell %0d", played_number(c, first_new)),
             missing_count);
    if (arming[c] < 0 || first_new < 0 || !played_matches(c, arming[c], arming[c] + 2, 7, none, first_new))
      first_block = 1'b0;
    if (missing_count != 3) missing_kept = 1'b0;
    if (arming[c] <= 16384) met_clearing = 1'b0;
  end
  check(all_armed, "every channel is armed again by the new stream");
  check(met_clearing, "the first new cells reach every channel while it clears");
  check(first_block, "the first block played after the re-arm is the arming cell's payload");
  check(missing_kept, "MISSING counts only the run that re-armed");
endtask

// CELL STORED AS THE WINDOW ENDS
// In each of three rounds, every channel, with a ring of two pages and a
// cell every 128 ticks, is armed by cell 10 and gets cell 7, the lowest,
// 290 to 360 ticks later, around the end of a window of 300 ticks. Of the
// cells after it only cell 23 comes, which falls on cell 7's slot a lap
// later, so that a slot left valid by cell 7 would play in cell 23's turn.
// Cell 7 is either stored before the window ends and starts the channel,
// or late against cell 10. Between rounds every channel is disabled and
// enabled again, and the next round numbers its cells 1,000 higher.
task automatic test_window_lowest_race();
  localparam int CHANNELS = 32;
  localparam int ROUNDS   = 3;
  int seven_first [$];
  int ten_first [$];
  logic [31:0] start [CHANNELS];
  int late_count, early_count, duplicate_count, skip;
  int from_seven, from_ten, offset, number_base;
  bit consistent;
  restart();
  set_timing(1000, 300, 4, 200);
  for (int c = 0; c < CHANNELS; c++) set_channel(c, 1'b1, 2, 2, 2 * c, WORD_EVERY_64);
  from_seven = 0;
  from_ten   = 0;
  consistent = 1'b1;
  for (int r = 0; r < ROUNDS; r++) begin
    number_base = 1000 * r;
    for (int c = 0; c < CHANNELS; c++) begin
      start[c] = tick + 32'(20 + 41 * c);
      offset   = 290 + 70 * ((3 * c + r) % (ROUNDS * CHANNELS)) / (ROUNDS * CHANNELS - 1);
      send_at(c % 5, c, number_base + 10, 2, start[c], start[c]);
      send_at(5 + c % 5, c, number_base + 7, 2, start[c] - 32'(3 * 128), start[c] + 32'(offset));
      send_at(c % 5, c, number_base + 23, 2, start[c] + 32'(128 * 13), start[c] + 32'(128 * 13 + 200));
    end
    wait_tick(start[CHANNELS - 1] + 32'(1000 + 128 * 14 + 40));
    take_snapshot(1'b1);
    for (int c = 0; c < CHANNELS; c++) begin
      bit fine;
      seven_first = '{number_base + 8, number_base + 9};
      ten_first   = '{};
      for (int n = number_base + 11; n <= number_base + 22; n++) begin
        seven_first.push_back(n);
        ten_first.push_back(n);
      end
      get_counter(c, 10, late_count);
      get_counter(c, 11, early_count);
      get_counter(c, 12, duplicate_count);
      skip = played_after(c, int'(start[c]));
      if (skip >= 0 && cell_outcome(c, number_base + 7, 2, skip) == 1) begin
        from_seven++;
        fine = played_matches(c, number_base + 7, number_base + 23, 2, seven_first, skip) && late_count == 0;
      end else begin
        from_ten++;
        fine = skip >= 0 && played_matches(c, number_base + 10, number_base + 23, 2, ten_first, skip)
            && late_count == 1;
      end
      if (!fine || early_count != 0 || duplicate_count != 0) begin
        consistent = 1'b0;
        $display("  round %0d channel %0d: %0d late, %0d early, %0d duplicate", r, c, late_count, early_count,
                 duplicate_count);
      end
    end
    for (int c = 0; c < CHANNELS; c++) reg_set(channel_register(c, 1), {25'd0, 3'd2, 3'd0, 1'b0});
    cycles(3000);
    for (int c = 0; c < CHANNELS; c++) reg_set(channel_register(c, 1), {25'd0, 3'd2, 3'd0, 1'b1});
  end
  $display("  cell 7 started %0d channels and was late on %0d", from_seven, from_ten);
  check(consistent, "a cell stored before the window ends is the read point and no stale slot plays");
  check(from_seven >= 1 && from_ten >= 1, "the window ends on both sides of the cell");
endtask

// REORDER WINDOW OF NO TICKS
// Eight channels, with no reorder window or depth and a run of one, each
// play twelve streams of six cells that come 500 ticks before they are
// due. The seventh cell of a stream never comes, so the channel re-arms,
// and the next stream arms it again. Streams are 1,201 ticks apart and
// channels 101 ticks, so that the arming cells meet the window sweep at
// many phases and every clearing is over before the next stream comes.
task automatic test_zero_window();
  localparam int CHANNELS = 8;
  localparam int STREAMS  = 12;
  localparam int LATENCY  = 65000;
  logic [31:0] first_due, due;
  int rearms, position;
  bit every_start, counted;
  restart();
  set_timing(LATENCY, 0, 0, 1);
  for (int c = 0; c < CHANNELS; c++) set_channel(c, 1'b1, 2, 2, 2 * c, WORD_EVERY_16);
  first_due = tick + 32'd600;
  for (int c = 0; c < CHANNELS; c++)
    for (int k = 0; k < STREAMS; k++)
      for (int i = 0; i < 6; i++) begin
        due = first_due + 32'(101 * c + 1201 * k + 32 * i);
        send_at(c % 10, c, 100 + 10 * k + i, 2, due - 32'(LATENCY), due - 32'd500);
      end
  wait_tick(first_due + 32'(101 * (CHANNELS - 1) + 1201 * (STREAMS - 1) + 32 * 7 + 200));
  take_snapshot();
  every_start = 1'b1;
  counted     = 1'b1;
  for (int c = 0; c < CHANNELS; c++) begin
    int stream_starts;
    // payload words in order, filler left out
    position      = 0;
    stream_starts = 0;
    for (int k = 0; k < STREAMS; k++) begin
      bit whole;
      whole = 1'b1;
      for (int i = 0; i < 6; i++)
        for (int w = 1; w <= 2; w++) begin
          while (position < played_count[c] && played[c][position] == 64'd0) position++;
          if (position >= played_count[c] || played[c][position] != payload_word(c, 100 + 10 * k + i, w)) whole = 1'b0;
          else position++;
        end
      if (whole) stream_starts++;
      else begin
        $display("  channel %0d stream %0d does not play from its arming cell %0d", c, k, 100 + 10 * k);
        break;
      end
    end
    if (stream_starts != STREAMS) every_start = 1'b0;
    get_counter(c, 14, rearms);
    if (rearms != STREAMS) begin
      counted = 1'b0;
      $display("  channel %0d: %0d re-arms", c, rearms);
    end
  end
  check(every_start, "every stream starts on its arming cell");
  check(counted, "REARMS counts one run a stream and no window re-arm");
endtask

// WINDOW OF A CHANNEL WHOSE CELLS KEEP THE MERGE BUSY
// One channel at a time gets cells 300 ticks after their stamps, at 5.0,
// 4.0, 2.5, 3.5, 2.0 and 1.0 Gb/s, so that a cell of the channel reaches
// the merge every 9 to 45 cycles. Each channel is enabled while its cells
// flow. Its window must end once its timer has expired, at most
// WINDOW_END_LIMIT cycles later, and the 5 Gb/s channel must then play from
// the arming cell.
task automatic test_fast_window();
  localparam int WINDOW_END_LIMIT = 39;    // sweep of 32 records in 37 cycles, issue 3 cycles after the read
  localparam int CHANNELS = 6;
  localparam int FIRST    = 24;
  localparam int WINDOW   = 800;
  localparam int WORDS [CHANNELS]    = '{7, 7, 4, 7, 7, 7};
  localparam int SPACING [CHANNELS]  = '{896, 1120, 1024, 1280, 2240, 4480};    // hundredths of a tick
  localparam int PAGES [CHANNELS]    = '{50, 16, 16, 16, 8, 8};
  localparam int DURATION [CHANNELS] = '{4400, 1300, 1300, 1300, 1300, 1300};
  localparam logic [47:0] INCREMENTS [CHANNELS] = '{48'hC800_0000_0000, 48'hA000_0000_0000, 48'h6400_0000_0000,
                                                    48'h8C00_0000_0000, 48'h5000_0000_0000, 48'h2800_0000_0000};
  int none [$] = '{};
  logic [31:0] base, state;
  int first_page, cells, ended, first_cell, arming, early_count;
  bit left_window, in_bound, plays;
  restart();
  set_timing(3800, WINDOW, 4, 16);
  first_page  = 0;
  left_window = 1'b1;
  in_bound    = 1'b1;
  plays       = 1'b1;
  for (int i = 0; i < CHANNELS; i++) begin
    int channel;
    channel = FIRST + i;
    set_channel(channel, 1'b0, WORDS[i], PAGES[i], first_page, INCREMENTS[i]);
    first_page += PAGES[i];
    base  = tick + 32'd20;
    cells = DURATION[i] * 100 / SPACING[i];
    for (int n = 0; n < cells; n++)
      send_at(n % 10, channel, n, WORDS[i], base + 32'(SPACING[i] * n / 100), base + 32'(SPACING[i] * n / 100 + 300));
    wait_tick(base + 32'd400);
    reg_set(channel_register(channel, 1), {25'd0, 3'(WORDS[i]), 3'd0, 1'b1});
    wait_tick(base + 32'd500);
    reg_get(channel_register(channel, 5), state);
    arming = (state[2:0] == 3'd2) ? int'(state[31:16]) + 4 : -1;
    wait_tick(base + 32'(400 + WINDOW + WINDOW_END_LIMIT + 100));
    reg_get(channel_register(channel, 5), state);
    ended = (play_entered[channel] >= 0 && window_entered[channel] >= 0)
          ? play_entered[channel] - window_entered[channel] - WINDOW : -1;
    $display("  channel %0d, %0d words every %0d.%02d ticks: CHANNEL_STATE %08h, %s", channel, WORDS[i],
             SPACING[i] / 100, SPACING[i] % 100, state,
             (ended < 0) ? "still in its window" : $sformatf("window ended %0d cycles after its timer", ended));
    if (state[2:0] != 3'd3 || play_entered[channel] < 0) left_window = 1'b0;
    if (play_entered[channel] >= 0 && (ended < 0 || ended > WINDOW_END_LIMIT)) in_bound = 1'b0;
    if (i == 0) begin
      wait_planned();
      wait_tick(base + 32'(DURATION[i] + 100));
      first_cell = played_count[channel] > 0 ? played_number(channel, 0) : -1;
      get_counter(channel, 11, early_count);
      $display("  channel %0d armed by cell %0d, first cell played %0d, %0d early", channel, arming, first_cell,
               early_count);
      if (first_cell != arming || early_count != 0 || !played_matches(channel, arming, arming + 40, WORDS[i], none))
        plays = 1'b0;
    end
    wait_planned();
  end
  check(left_window, "a channel whose cells keep the merge busy leaves its window and plays");
  check(in_bound, $sformatf("every window ends within %0d cycles after its timer", WINDOW_END_LIMIT));
  check(plays, "the 5 Gb/s channel plays its cells from the arming cell");
endtask

// GRANTS ACROSS PAGE CROSSINGS
// A 5 Gb/s channel of seven words a cell plays alone, with fabric delays
// of 2 to 4 us, beside a 2.048 Mb/s channel that has not started. Then a
// channel of a word every four ticks plays alone. Meanwhile channels 0 to
// 2 keep starting and re-arming: each is armed by a cell due far ahead,
// starts when its window ends, which looks up its first page, and re-arms
// on three early cells. With no other channel granted, every word must
// leave on the bus a fixed time after the credit that earned it.
task automatic test_crossing_grants();
  localparam int FAST        = 20;
  localparam int IDLE        = 21;
  localparam int SLOW        = 22;
  localparam int STARTERS    = 3;
  localparam int FAST_CELLS  = 500;
  localparam int SLOW_CELLS  = 80;
  localparam int LATENCY     = 3800;
  localparam logic [47:0] FAST_INCREMENT = 48'hC800_0000_0000;    // 5 Gb/s
  localparam logic [47:0] IDLE_INCREMENT = 48'h0014_F8B5_88E3;    // 2.048 Mb/s
  int none [$] = '{};
  logic [31:0] base, arrival, slow_base, last_arrival, finish;
  int fast_first, fast_off, slow_off, fast_worst, slow_worst;
  int rounds [STARTERS];
  int first_number;
  bit restarted;
  restart();
  set_timing(LATENCY, 800, 15, 3);
  set_channel(FAST, 1'b1, 7, 53, 0, FAST_INCREMENT);
  set_channel(IDLE, 1'b1, 4, 1, 53, IDLE_INCREMENT);
  set_channel(SLOW, 1'b1, 7, 18, 54, WORD_EVERY_4);
  for (int s = 0; s < STARTERS; s++) set_channel(s, 1'b1, 7, 2, 72 + 2 * s, WORD_EVERY_4);

  // The first cells come in order, so that cell 0 arms the channel.
  base = tick + 32'd20;
  last_arrival = base;
  for (int n = 0; n < FAST_CELLS; n++) begin
    arrival = base + 32'(896 * n / 100) + ((n < 32) ? 32'd300 : 32'(200 + (n * 7919) % 201));
    if ($signed(arrival - last_arrival) > 0) last_arrival = arrival;
    send_at(n % 10, FAST, n, 7, base + 32'(896 * n / 100), arrival);
  end

  // slower channel, due once the fast channel has run out
  slow_base = last_arrival + 32'd400;
  for (int n = 0; n < SLOW_CELLS; n++)
    send_at((n + 3) % 10, SLOW, n, 7, slow_base - 32'd300 + 32'(28 * n), slow_base + 32'(28 * n));

  // starting and re-arming channels
  finish = slow_base + 32'(LATENCY - 300 + 28 * SLOW_CELLS + 200);
  for (int s = 0; s < STARTERS; s++) begin
    rounds[s] = 0;
    for (logic [31:0] at = base + 32'(433 * s + 200); $signed(finish - at) >= 1600; at += 32'd1600) begin
      first_number = 1000 + 3000 * rounds[s];
      send_at(7 + s, s, first_number, 7, at + 32'd20000, at);
      for (int e = 1; e <= 3; e++)
        send_at(7 + (s + e) % 3, s, first_number + 100 + e, 7, at + 32'd20000, at + 32'd1000);
      rounds[s]++;
    end
  end
  wait_tick(finish);

  restarted = 1'b1;
  for (int s = 0; s < STARTERS; s++)
    if (play_starts[s] != rounds[s] || rearm_counts[s] != rounds[s]) restarted = 1'b0;
  fast_first = played_count[FAST] > 0 ? played_number(FAST, 0) : -1;
  fast_off   = (played_count[FAST] >= 7 * FAST_CELLS)
             ? words_off_credit(FAST, 0, 7 * FAST_CELLS, FAST_INCREMENT, fast_worst) : -1;
  slow_off   = (played_count[SLOW] >= 7 * SLOW_CELLS)
             ? words_off_credit(SLOW, 0, 7 * SLOW_CELLS, WORD_EVERY_4, slow_worst) : -1;
  $display("  5 Gb/s channel from cell %0d: %0d words off their credit's cycle, by up to %0d cycles", fast_first,
           fast_off, fast_worst);
  $display("  slower channel: %0d words off their credit's cycle, by up to %0d cycles", slow_off, slow_worst);
  for (int s = 0; s < STARTERS; s++)
    $display("  channel %0d beside: %0d starts and %0d re-arms in %0d rounds", s, play_starts[s], rearm_counts[s],
             rounds[s]);
  check(restarted && played_count[IDLE] == 0, "other channels start and re-arm while the fast channel plays");
  check(fast_first == 0 && played_matches(FAST, 0, FAST_CELLS - 1, 7, none), "the 5 Gb/s channel plays its cells");
  check(fast_off == 0, "every word of the 5 Gb/s channel leaves on its credit's cycle");
  check(played_matches(SLOW, 0, SLOW_CELLS - 1, 7, none), "the slower channel plays its cells");
  check(slow_off == 0, "every word of the slower channel leaves on its credit's cycle");
endtask

// RUN REACHED AT A WORD A CYCLE
// A channel of seven words a cell, granted a word every cycle, plays cells
// 100 to 121 and then runs out of cells, so that 16 blocks of filler follow
// back to back. Then a second channel does the same, and three early cells
// reach it during the filler, so its run ends three missing cells sooner.
// Cell 121 lies at ring position 25, so no page crossing falls on the last
// block of either run.
task automatic test_run_stops_fast();
  localparam int CHANNELS [2] = '{18, 19};
  localparam int EARLY_CELLS [2] = '{0, 3};
  localparam int CELLS = 22;
  localparam int RUN   = 16;
  int none [$] = '{};
  logic [31:0] base;
  int filler_words, missing_count, early_count, rearms, expected_missing;
  bit exact, stops;
  restart();
  set_timing(1500, 100, 4, RUN);
  exact = 1'b1;
  stops = 1'b1;
  for (int i = 0; i < 2; i++) begin
    int channel;
    channel = CHANNELS[i];
    set_channel(channel, 1'b1, 7, 8, 8 * i, 48'hFFFF_FFFF_FFFF);
    base = tick + 32'd20;
    for (int n = 0; n < CELLS; n++) send_at(n % 10, channel, 100 + n, 7, base + 32'(7 * n), base + 32'(n));
    wait_tick(base + 32'd1500);
    while (played_count[channel] <= 7 * CELLS) @(posedge core_clk);
    for (int e = 0; e < EARLY_CELLS[i]; e++) send_cell(e, channel, 100 + CELLS + 200 + e, 7, tick);
    cycles(600);
    take_snapshot();
    get_counter(channel, 13, missing_count);
    get_counter(channel, 11, early_count);
    get_counter(channel, 14, rearms);
    filler_words     = played_count[channel] - 7 * CELLS;
    expected_missing = RUN - EARLY_CELLS[i];
    $display("  channel %0d: %0d filler words, %0d missing, %0d early, %0d re-arms", channel, filler_words,
             missing_count, early_count, rearms);
    if (!played_matches(channel, 100, 100 + CELLS - 1, 7, none) || missing_count != expected_missing
        || early_count != EARLY_CELLS[i] || rearms != 1)
      exact = 1'b0;
    for (int k = 7 * CELLS; k < played_count[channel]; k++) if (played[channel][k] != 64'd0) stops = 1'b0;
    if (filler_words <= 7 * (expected_missing - 1) || filler_words > 7 * expected_missing) stops = 1'b0;
  end
  check(exact, "MISSING with the early cells makes exactly REARM_RUN");
  check(stops, "no word is played after the block that reaches the run");
endtask

// FULL RATE WITH A RUN OF ONE
// A channel of seven words a cell plays alone at 4.9 and then at 5 Gb/s,
// with REARM_RUN at 1 and a ring of 53 pages. Its cells come in order 3 us
// after their stamps, so none is late, early or missing while the stream
// lasts. With no other channel to wait for, every word must leave a fixed
// time after the credit that earned it, and the channel must not re-arm
// before its last cell has played.
task automatic test_full_rate_run_one();
  localparam int CHANNEL = 20;
  localparam int CELLS   = 1000;
  localparam int LATENCY = 3800;
  localparam int SPACING_TOP [2]    = '{64, 224};    // cell spacing in ticks, 64/7 and 224/25
  localparam int SPACING_BOTTOM [2] = '{7, 25};
  localparam logic [47:0] INCREMENTS [2] = '{48'hC400_0000_0000, 48'hC800_0000_0000};    // 4.9 and 5 Gb/s
  int none [$] = '{};
  logic [31:0] base, stamp, last_due;
  int words, off, worst, late_count, early_count, rearms_in_stream;
  bit on_credit, whole, kept;
  on_credit = 1'b1;
  whole     = 1'b1;
  kept      = 1'b1;
  for (int i = 0; i < 2; i++) begin
    restart();
    set_timing(LATENCY, 800, 4, 1);
    set_channel(CHANNEL, 1'b1, 7, 53, 0, INCREMENTS[i]);
    base = tick + 32'd20;
    for (int n = 0; n < CELLS; n++) begin
      stamp = base + 32'(SPACING_TOP[i] * n / SPACING_BOTTOM[i]);
      send_at(n % 10, CHANNEL, n, 7, stamp, stamp + 32'd300);
    end
    last_due = base + 32'(SPACING_TOP[i] * (CELLS - 1) / SPACING_BOTTOM[i] + LATENCY);

    // The stream ends with the last cell's words, and the missing cell
    // after it re-arms the channel.
    while (played_count[CHANNEL] < 7 * CELLS && $signed(tick - last_due) < 2000) @(posedge core_clk);
    rearms_in_stream = rearm_counts[CHANNEL];
    cycles(200);
    take_snapshot();
    get_counter(CHANNEL, 10, late_count);
    get_counter(CHANNEL, 11, early_count);
    words = 0;
    while (words < played_count[CHANNEL] && words < 7 * CELLS
           && (rearm_first[CHANNEL] < 0 || played_tick[CHANNEL][words] < rearm_first[CHANNEL]))
      words++;
    off = words_off_credit(CHANNEL, 0, words, INCREMENTS[i], worst);
    $display("  %s Gb/s: %0d of the %0d words before any re-arm off their credit's cycle, by up to %0d cycles; %0d late, %0d early, %0d re-arms in the stream",
             i == 0 ? "4.9" : "5", off, words, worst, late_count, early_count, rearms_in_stream);
    if (words != 7 * CELLS || off != 0) on_credit = 1'b0;
    if (!played_matches(CHANNEL, 0, CELLS - 1, 7, none) || late_count != 0 || early_count != 0) whole = 1'b0;
    if (rearms_in_stream != 0) kept = 1'b0;
  end
  check(whole, "every cell plays and none is late or early");
  check(on_credit, "every word at 4.9 and 5 Gb/s leaves on its credit's cycle");
  check(kept, "a run of one does not re-arm the channel while its stream lasts");
endtask

// CLEARING AT ONE SLOT A CYCLE
// A channel of seven words a cell, with a cell every 700 ticks 526 ticks
// after its stamp, plays from a ring of 40 pages. While cell 20 plays, late
// copies of cells 4 to 19 reach the run of 16, and the channel enters
// Clearing with cells 21 and 22 stored. Cell 23 leaves its FIFO about 426
// cycles later, so it arms the channel and starts it only if the 320 slots
// were cleared at one a cycle. No other channel plays, so the playout never
// takes the slot table port from the sweep. The sweep may begin up to 16
// cycles after the channel enters Clearing, which is this bench's own bound
// and not a figure of the design.
task automatic test_clearing_one_slot_a_cycle();
  localparam int CHANNEL     = 26;
  localparam int FIRST_PAGE  = 100;
  localparam int PAGES       = 40;
  localparam int LATENCY     = 2000;
  localparam int SPACING     = 700;
  localparam int DELAY       = 526;
  localparam int CUT         = 20;     // cell in play when the run is reached
  localparam int LAST        = 28;
  localparam int COPY_LEAD   = 67;     // copies leave their FIFOs this long after cell 20 is due
  localparam int START_BOUND = 16;
  localparam logic [47:0] WORD_EVERY_100 = 48'h028F_5C28_F5C3;
  int none [$] = '{};
  int hits [int];
  logic [31:0] base, cut_due;
  int entered, left, first_clear, last_clear, swept, ahead, next_block, late_count;
  bit reached, once, steady, armed;
  restart();
  set_timing(LATENCY, 300, 4, 16);
  set_channel(CHANNEL, 1'b1, 7, PAGES, FIRST_PAGE, WORD_EVERY_100);
  base    = tick + 32'd20;
  cut_due = base + 32'(SPACING * CUT + LATENCY);
  for (int n = 0; n <= LAST; n++) send_at(0, CHANNEL, n, 7, base + 32'(SPACING * n), base + 32'(SPACING * n + DELAY));
  for (int n = CUT - 16; n < CUT; n++)
    send_at(1 + n % 9, CHANNEL, n, 7, base + 32'(SPACING * n), cut_due + 32'(COPY_LEAD));
  watch_channel = CHANNEL;
  watch_number  = CUT + 3;

  // Clears before cell 20 plays are the playout's own, after each cell.
  wait_tick(cut_due);
  sweep_watch = 1'b1;
  wait_tick(base + 32'(SPACING * (CUT + 6) + LATENCY + 7 * 100));
  sweep_watch = 1'b0;

  entered = clear_entered[CHANNEL];
  left    = clear_left[CHANNEL];
  ahead   = watch_tick - entered;
  foreach (cleared_tick[i])
    if (entered >= 0 && cleared_tick[i] >= entered && (left < 0 || cleared_tick[i] <= left)) begin
      if (!hits.exists(cleared_slot[i])) begin
        hits[cleared_slot[i]] = 0;
        if (hits.size() == 1) first_clear = cleared_tick[i];
      end
      hits[cleared_slot[i]]++;
      last_clear = cleared_tick[i];
    end
  swept = 0;
  foreach (hits[slot]) swept += hits[slot];
  $display("  Clearing entered at tick %0d and left at %0d; %0d clears from %0d to %0d; cell %0d left its FIFO at %0d",
           entered, left, swept, hits.size() > 0 ? first_clear : -1, hits.size() > 0 ? last_clear : -1,
           CUT + 3, watch_tick);

  once = hits.size() == 8 * PAGES && swept == 8 * PAGES;
  for (int slot = 8 * FIRST_PAGE; slot < 8 * (FIRST_PAGE + PAGES); slot++)
    if (!hits.exists(slot) || hits[slot] != 1) once = 1'b0;
  steady = once && first_clear - entered <= START_BOUND && last_clear - first_clear == 8 * PAGES - 1;

  take_snapshot();
  get_counter(CHANNEL, 10, late_count);
  next_block = played_after(CHANNEL, entered + 100);
  reached = entered > int'(cut_due) && entered < int'(cut_due) + 600 && ahead >= 400 && ahead <= 450
         && late_count == 16;
  armed   = left >= 0 && left <= watch_tick && window_entered[CHANNEL] > entered
         && next_block >= 0 && played_matches(CHANNEL, CUT + 3, CUT + 5, 7, none, next_block);
  $display("  first block after the run: %s",
           next_block < 0 ? "none" : played[CHANNEL][next_block] == 64'd0 ? "filler"
                                   : $sformatf("cell %0d", played_number(CHANNEL, next_block)));
  check(reached, "sixteen late copies reach the run while cell 20 plays, 400 to 450 cycles before cell 23");
  check(once, "every slot of the ring is cleared exactly once");
  check(steady, $sformatf("the sweep starts within %0d cycles and clears a slot every cycle", START_BOUND));
  check(armed, "cell 23 finds the sweep over, arms the channel and is the first cell played");
endtask

// RING SIZE CHANGED WITH A CELL IN THE MERGE
// One channel of seven words at 4.5 Gb/s sends a cell every 448/45 ticks,
// with L at 20 us. The merge holds a cell of the channel in nine of every
// ten cycles, and about 170 cells wait ahead of the read point, which fits
// every ring size used here, so no cell is late, early or missing. Ring
// entry i is page i, so a slot number read for play is a ring position.
//
// The source and the NCO run at the same rate, so the grant that makes a
// wrap keeps its place against the cells in the merge. With cells reaching
// their FIFOs exactly 3 us after their stamps, that grant falls on the
// decision of a cell and no cell is raced. Five ticks more, which stand for
// the fill and link path that the bench leaves out, move it to the middle
// of a cell.
localparam int          RESIZE_CHANNEL = 6;
localparam int          RESIZE_CELLS   = 1200;
localparam int          RESIZE_LATENCY = 2000;
localparam int          RESIZE_DELAY   = 305;
localparam logic [47:0] WORDS_4G5      = 48'hB400_0000_0000;    // 0.703125 words a tick

task automatic start_resize_stream(input int pages, output logic [31:0] base);
  restart();
  set_timing(RESIZE_LATENCY, 800, 4, 255);
  set_channel(RESIZE_CHANNEL, 1'b1, 7, pages, 0, WORDS_4G5);
  wrap_channel = RESIZE_CHANNEL;
  base = tick + 32'd20;
  for (int n = 0; n < RESIZE_CELLS; n++) begin
    logic [31:0] stamp;
    stamp = base + 32'(448 * n / 45);
    send_at(n % 10, RESIZE_CHANNEL, n, 7, stamp, stamp + 32'(RESIZE_DELAY));
  end
endtask

task automatic wait_wraps(input int count, input logic [31:0] limit);
  while (wraps_seen < count && $signed(tick - limit) < 0) @(posedge core_clk);
endtask

// Cells of the merge whose header has left the FIFO by a tick and whose
// decision comes after it, and the first of their numbers.
function automatic int merging_at(input int at, output int first);
  int count;
  count = 0;
  first = -1;
  foreach (merge_entered[i])
    if (merge_entered[i] <= at && (i >= merge_decided.size() || merge_decided[i] > at)) begin
      if (count == 0) first = merge_numbers[i];
      count++;
    end
  return count;
endfunction

// The wraps are found where the position read for play drops, and each one
// is placed at the grant of the last word of the cell before it. The size
// of a lap is its last position plus one, and a wrap changes the size when
// the laps on either side of it differ. The snapshot is taken as the last
// cell starts to play, because the filler after it counts as missing a few
// cycles after its last word. The played words show whether the last cell
// itself was missing.
task automatic finish_resize_stream(input logic [31:0] base, input int new_sizes [$]);
  int none [$] = '{};
  logic [31:0] last_due;
  int late_count, early_count, duplicate_count, missing_count, rearms, rearms_in_stream;
  int lap_size [$];
  int wrap_grant [$];
  int changed_to [$];
  bit raced;
  string laps, changes;
  // counters as the last cell starts
  last_due = base + 32'(448 * (RESIZE_CELLS - 1) / 45 + RESIZE_LATENCY);
  while (played_count[RESIZE_CHANNEL] <= 7 * (RESIZE_CELLS - 1) && $signed(tick - last_due) < 2000) @(posedge core_clk);
  rearms_in_stream = rearm_counts[RESIZE_CHANNEL];
  take_snapshot();
  get_counter(RESIZE_CHANNEL, 10, late_count);
  get_counter(RESIZE_CHANNEL, 11, early_count);
  get_counter(RESIZE_CHANNEL, 12, duplicate_count);
  get_counter(RESIZE_CHANNEL, 13, missing_count);
  get_counter(RESIZE_CHANNEL, 14, rearms);

  // wraps and laps
  for (int k = 1; k < RESIZE_CELLS && k < read_positions.size() && 7 * k <= grant_ticks.size(); k++)
    if (read_positions[k] < read_positions[k-1]) begin
      lap_size.push_back(read_positions[k-1] + 1);
      wrap_grant.push_back(grant_ticks[7 * k - 1]);
    end

  // size changes and the cells in the merge at each
  laps    = "";
  changes = "";
  raced   = 1'b1;
  foreach (lap_size[j]) begin
    laps = {laps, j == 0 ? "" : ", ", $sformatf("%0d", lap_size[j])};
    if (j > 0 && lap_size[j] != lap_size[j-1]) begin
      int cells, first;
      cells = merging_at(wrap_grant[j-1], first);
      changed_to.push_back(lap_size[j]);
      changes = {changes, changes == "" ? "" : ", ",
                 $sformatf("to %0d at base+%0d with %0d in the merge from cell %0d", lap_size[j],
                           wrap_grant[j-1] - int'(base), cells, first)};
      if (cells == 0) raced = 1'b0;
    end
  end
  $display("  laps of %s positions; size changed %s; %0d late, %0d early, %0d missing, %0d duplicate, %0d re-arms",
           laps, changes == "" ? "never" : changes, late_count, early_count, missing_count, duplicate_count, rearms);
  check(raced && changed_to == new_sizes, "the size changes as written, each time with a cell in the merge");
  check(late_count == 0 && early_count == 0 && missing_count == 0 && duplicate_count == 0,
        "no cell is late, early, missing or a duplicate");
  check(rearms == 0 && rearms_in_stream == 0, "the channel does not re-arm");
  check(played_matches(RESIZE_CHANNEL, 0, RESIZE_CELLS - 1, 7, none), "every cell plays its own words");
endtask

// The ring grows from 27 to 28 pages, and two wraps later to 29. A cell
// decided after the wrap lands where it was classified, because its
// position lies below the old size.
task automatic test_ring_grow_in_play();
  logic [31:0] base, value;
  int wraps_before;
  start_resize_stream(27, base);
  wait_tick(base + 32'd2500);
  reg_set(16'h8000 + 16'(256 * RESIZE_CHANNEL + 27), 32'd27);
  reg_set(channel_register(RESIZE_CHANNEL, 2), 32'd28);

  wraps_before = wraps_seen;
  wait_wraps(wraps_before + 2, base + 32'd8000);
  reg_get(channel_register(RESIZE_CHANNEL, 2), value);
  check(wraps_seen == wraps_before + 2 && value == 32'd28, "two wraps pass after the first write and RING_PAGES reads 28");
  reg_set(16'h8000 + 16'(256 * RESIZE_CHANNEL + 28), 32'd28);
  reg_set(channel_register(RESIZE_CHANNEL, 2), 32'd29);

  finish_resize_stream(base, '{224, 232});
endtask

// The ring shrinks from 28 to 27 pages. A shrink may drop a cell placed past
// the next wrap at or beyond the new size, or one whose last words land in
// the page that leaves, but with about 170 cells ahead of the read point
// against 216 positions neither can happen, so every cell must be stored
// and play.
task automatic test_ring_shrink_in_play();
  logic [31:0] base, value;
  start_resize_stream(28, base);
  wait_tick(base + 32'd2500);
  reg_set(channel_register(RESIZE_CHANNEL, 2), 32'd27);
  reg_get(channel_register(RESIZE_CHANNEL, 2), value);
  check(value == 32'd27, "RING_PAGES reads 27");

  finish_resize_stream(base, '{216});
endtask

// CATCH-UP AFTER A FRAMER STALL
// The framer held cells 100 to 100 + held - 1 and sends them eight ticks
// apart from hold ticks after cell 100's own time, so they are stamped late.
// The live cells after them are stamped on their own schedule, cell n at
// base + (n - 100) x period_num / period_den. Each cell reaches its RX FIFO
// the given delay after its stamp.
task automatic send_catch_up(input int fifo_index, input int channel, input logic [31:0] base, input int hold,
                             input int held, input int last, input int period_num, input int period_den,
                             input int held_delay, input int live_delay);
  for (int n = 100; n <= last; n++) begin
    logic [31:0] stamp;
    bit          was_held;
    was_held = n < 100 + held;
    stamp    = was_held ? base + 32'(hold + 8 * (n - 100)) : base + 32'((n - 100) * period_num / period_den);
    send_at(fifo_index, channel, n, 7, stamp, stamp + 32'(was_held ? held_delay : live_delay));
  end
endtask

// Tick at which the first word of a cell left the egress bus, or -1.
function automatic int first_word_tick(input int channel, input int number);
  for (int i = 0; i < played_count[channel]; i++)
    if (played[channel][i] == payload_word(channel, number, 1)) return played_tick[channel][i];
  return -1;
endfunction

// Cells first to last whose first word lags a schedule of a cell every 112
// ticks from start by other than the first cell's lag, which is returned.
// A lag under 40 ticks is the output pipeline alone.
function automatic int off_schedule(input int channel, input int first, input int last, input logic [31:0] start,
                                    output int lag);
  int off;
  off = 0;
  lag = first_word_tick(channel, first) - int'(start);
  for (int n = first; n <= last; n++) begin
    int played_at;
    played_at = first_word_tick(channel, n);
    if (played_at < 0 || played_at - int'(start) - 112 * (n - first) != lag) off++;
  end
  return off;
endfunction

task automatic wait_first_word(input int channel, input int number, input logic [31:0] limit);
  while (first_word_tick(channel, number) < 0 && $signed(tick - limit) < 0) cycles(10);
endtask

task automatic get_drops(input int channel, output int late_count, output int early_count, output int missing_count);
  get_counter(channel, 10, late_count);
  get_counter(channel, 11, early_count);
  get_counter(channel, 13, missing_count);
endtask

// Six held cells with a hold of 600 ticks, then live cells, at a word every
// 16 ticks (a cell every 112). On the live cells' schedule cell 100 is due
// at base + 3000, so every live cell plays on its own due only if the
// channel starts there, 600 ticks before cell 100's own due.
task automatic test_catch_up_start();
  localparam int CHANNEL = 8;
  localparam int LAST    = 160;
  int none [$] = '{};
  logic [31:0] base, start;
  int lag, off, late_count, early_count, missing_count;
  restart();
  set_timing(3000, 500, 4, 16);
  set_channel(CHANNEL, 1'b1, 7, 4, 0, WORD_EVERY_16);
  base  = tick + 32'd20;
  start = base + 32'd3000;
  send_catch_up(0, CHANNEL, base, 600, 6, LAST, 112, 1, 300, 300);

  // counters before the cell after the last falls missing
  wait_first_word(CHANNEL, LAST, start + 32'(112 * (LAST - 100) + 1000));
  take_snapshot();
  get_drops(CHANNEL, late_count, early_count, missing_count);
  off = off_schedule(CHANNEL, 106, LAST, start + 32'(112 * 6), lag);
  $display("  cell 100 first word at base+%0d, live cells %0d ticks after their due, %0d off it; %0d late, %0d early, %0d missing",
           first_word_tick(CHANNEL, 100) - int'(base), lag, off, late_count, early_count, missing_count);
  check(lag >= 0 && lag < 40 && off == 0, "the start tick follows the live cells and each of them plays on its due");
  check(late_count == 0 && early_count == 0 && missing_count == 0, "no cell is late, early or missing after the start");
  check(played_matches(CHANNEL, 100, LAST, 7, none), "the held cells play ahead of the live ones in order");
endtask

// Stamps late by 0 to 32 ticks, cell 100 by 32 and every fourth cell by
// none. The channel starts on cell 100's own due tick, base + 3032, where
// its sample is recorded with no error and no residue.
task automatic test_catch_up_jitter();
  localparam int CHANNEL = 12;
  localparam int LAST    = 140;
  int jitter [12] = '{32, 0, 17, 32, 9, 0, 25, 4, 32, 0, 11, 28};
  int none [$] = '{};
  logic [31:0] base, due, stamp;
  int first, late_count, early_count, missing_count;
  bit recorded;
  restart();
  set_timing(3000, 500, 4, 16);
  set_channel(CHANNEL, 1'b1, 7, 4, 8, WORD_EVERY_16);
  base = tick + 32'd20;
  due  = base + 32'd3032;
  for (int n = 100; n <= LAST; n++) begin
    stamp = base + 32'(112 * (n - 100) + jitter[(n - 100) % 12]);
    send_at(3, CHANNEL, n, 7, stamp, stamp + 32'd300);
  end

  wait_first_word(CHANNEL, LAST, due + 32'(112 * (LAST - 100) + 1000));
  take_snapshot();
  get_drops(CHANNEL, late_count, early_count, missing_count);
  first = first_word_tick(CHANNEL, 100) - int'(due);
  recorded = samples.size() > 0 && samples[0].channel == CHANNEL;
  if (recorded)
    $display("  first word %0d ticks after base+3032; first sample recorded at base+%0d, e %0d, residue %0d", first,
             int'(samples[0].recorded - base), $signed(samples[0].error), samples[0].residue);
  check(recorded && samples[0].recorded == due && samples[0].error == 16'd0 && samples[0].residue == 48'd0,
        "jitter of up to 32 ticks leaves the start on the lowest cell's due tick");
  check(first >= 0 && first < 40 && late_count == 0 && early_count == 0 && missing_count == 0,
        "the channel plays from its due tick with no cell late, early or missing");
  check(played_matches(CHANNEL, 100, LAST, 7, none), "every cell plays");
endtask

task automatic run_tests();
  string only;
  int    ran;
  if (!$value$plusargs("test=%s", only)) only = "";
  ran = 0;
  if (only == "" || only == "registers") begin test_name = "registers"; test_registers(); ran++; end
  if (only == "" || only == "in_order") begin test_name = "in_order"; test_in_order(); ran++; end
  if (only == "" || only == "drops") begin test_name = "drops"; test_drops(); ran++; end
  if (only == "" || only == "missing") begin test_name = "missing"; test_missing(); ran++; end
  if (only == "" || only == "ecc") begin test_name = "ecc"; test_ecc(); ran++; end
  if (only == "" || only == "pages") begin test_name = "pages"; test_pages(); ran++; end
  if (only == "" || only == "full_rate") begin test_name = "full_rate"; test_full_rate(); ran++; end
  if (only == "" || only == "phase") begin test_name = "phase"; test_phase(); ran++; end
  if (only == "" || only == "missing_sample") begin test_name = "missing_sample"; test_missing_sample(); ran++; end
  if (only == "" || only == "admission") begin test_name = "admission"; test_admission(); ran++; end
  if (only == "" || only == "window_rearm") begin test_name = "window_rearm"; test_window_rearm(); ran++; end
  if (only == "" || only == "fast_events") begin test_name = "fast_events"; test_fast_events(); ran++; end
  if (only == "" || only == "run_reset") begin test_name = "run_reset"; test_run_reset(); ran++; end
  if (only == "" || only == "read_point_race") begin test_name = "read_point_race"; test_read_point_race(); ran++; end
  if (only == "" || only == "window_race") begin test_name = "window_race"; test_window_race(); ran++; end
  if (only == "" || only == "shrink_second_wrap") begin test_name = "shrink_second_wrap"; test_shrink_second_wrap(); ran++; end
  if (only == "" || only == "shrink_race") begin test_name = "shrink_race"; test_shrink_race(); ran++; end
  if (only == "" || only == "run_cuts_cell") begin test_name = "run_cuts_cell"; test_run_cuts_cell(); ran++; end
  if (only == "" || only == "rearm_read_point") begin test_name = "rearm_read_point"; test_rearm_read_point(); ran++; end
  if (only == "" || only == "rearm_during_clearing") begin test_name = "rearm_during_clearing"; test_rearm_during_clearing(); ran++; end
  if (only == "" || only == "window_lowest_race") begin test_name = "window_lowest_race"; test_window_lowest_race(); ran++; end
  if (only == "" || only == "zero_window") begin test_name = "zero_window"; test_zero_window(); ran++; end
  if (only == "" || only == "fast_window") begin test_name = "fast_window"; test_fast_window(); ran++; end
  if (only == "" || only == "crossing_grants") begin test_name = "crossing_grants"; test_crossing_grants(); ran++; end
  if (only == "" || only == "run_stops_fast") begin test_name = "run_stops_fast"; test_run_stops_fast(); ran++; end
  if (only == "" || only == "full_rate_run_one") begin test_name = "full_rate_run_one"; test_full_rate_run_one(); ran++; end
  if (only == "" || only == "clearing_one_slot_a_cycle") begin test_name = "clearing_one_slot_a_cycle"; test_clearing_one_slot_a_cycle(); ran++; end
  if (only == "" || only == "ring_grow_in_play") begin test_name = "ring_grow_in_play"; test_ring_grow_in_play(); ran++; end
  if (only == "" || only == "ring_shrink_in_play") begin test_name = "ring_shrink_in_play"; test_ring_shrink_in_play(); ran++; end
  if (only == "" || only == "catch_up_start") begin test_name = "catch_up_start"; test_catch_up_start(); ran++; end
  if (only == "" || only == "catch_up_jitter") begin test_name = "catch_up_jitter"; test_catch_up_jitter(); ran++; end
  test_name = "bench";
  check(ran > 0, "a test was run");
endtask
