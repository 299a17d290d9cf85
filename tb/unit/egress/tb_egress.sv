// Unit testbench of the egress merge, buffer and playout, fed through real RX cell FIFOs.
`timescale 1ns/1ps
module tb_egress;

  // CLOCK, RESET AND TICK
  logic        core_clk   = 1'b0;
  logic        core_reset = 1'b1;
  logic [31:0] tick       = 32'd0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) tick <= tick + 32'd1;

  int fault = 0;     // planted checker fault, 0 for none
  int passed = 0;
  int failed = 0;

  // RX CELL FIFOS
  logic [9:0]       fifo_write_valid  = '0;
  logic [63:0]      fifo_write_data [10];
  logic [9:0]       fifo_write_commit = '0;
  logic [9:0]       fifo_write_ready;
  logic [9:0]       rx_valid;
  logic [10*64-1:0] rx_data;
  logic [10*10-1:0] rx_level;
  logic [9:0]       rx_ready;
  logic [9:0]       rx_hold;

  for (genvar i = 0; i < 10; i++) begin : rx_fifo
    logic [9:0] free;
    logic       write_flushing;
    logic       read_flushing;

    cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9), .COMMIT(1'b1)) fifo (
      .write_clk      (core_clk),
      .write_reset    (core_reset),
      .write_valid    (fifo_write_valid[i]),
      .write_data     (fifo_write_data[i]),
      .write_commit   (fifo_write_commit[i]),
      .write_abort    (1'b0),
      .write_ready    (fifo_write_ready[i]),
      .write_free     (free),
      .write_flushing (write_flushing),
      .read_clk       (core_clk),
      .read_reset     (core_reset),
      .read_valid     (rx_valid[i]),
      .read_data      (rx_data[64*i +: 64]),
      .read_ready     (rx_ready[i]),
      .read_hold      (rx_hold[i]),
      .read_level     (rx_level[10*i +: 10]),
      .read_flushing  (read_flushing)
    );
  end

  // Words wait in a ring per FIFO, and the last word of a cell commits it.
  localparam int STORE = 16384;

  logic [64:0] fifo_store [10][STORE];
  int          fifo_head [10];
  int          fifo_tail [10];

  initial for (int i = 0; i < 10; i++) begin
    fifo_head[i] = 0;
    fifo_tail[i] = 0;
  end

  function automatic void fifo_push(input int i, input logic [64:0] word);
    fifo_store[i][fifo_tail[i] % STORE] = word;
    fifo_tail[i]++;
  endfunction

  always @(posedge core_clk) begin
    for (int i = 0; i < 10; i++)
      if (fifo_write_valid[i] && fifo_write_ready[i]) fifo_head[i]++;
    for (int i = 0; i < 10; i++) begin
      logic [64:0] next_word;
      if (core_reset || fifo_head[i] == fifo_tail[i]) begin
        fifo_write_valid[i]  <= 1'b0;
        fifo_write_commit[i] <= 1'b0;
      end else begin
        next_word = fifo_store[i][fifo_head[i] % STORE];
        fifo_write_valid[i]  <= 1'b1;
        fifo_write_data[i]   <= next_word[63:0];
        fifo_write_commit[i] <= next_word[64];
      end
    end
  end

  // REGISTER BUS AND DPLL SIDE
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_status;
  logic        snapshot = 1'b0;
  logic        snapshot_clear = 1'b0;

  logic        egress_valid;
  logic [4:0]  egress_channel;
  logic [63:0] egress_data;
  logic        alarm_cell_dropped;
  logic        alarm_ecc_error;
  logic        alarm_channel_rearmed;
  logic        rearm;
  logic [4:0]  rearm_channel;
  logic        phase_valid;
  logic [4:0]  phase_channel;
  logic [15:0] phase_error;
  logic [47:0] phase_residue;
  logic [31:0] phase_tick;
  logic        phase_taken_valid = 1'b0;
  logic [4:0]  phase_taken_channel = '0;
  logic        dpll_increment_valid = 1'b0;
  logic [4:0]  dpll_increment_channel = '0;
  logic [47:0] dpll_increment_value = '0;
  logic        base_valid;
  logic [4:0]  base_channel;
  logic [47:0] base_value;

  egress dut (
    .core_clk, .core_reset,
    .rx_valid, .rx_data, .rx_level, .rx_ready, .rx_hold,
    .tick,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .snapshot, .snapshot_clear,
    .egress_valid, .egress_channel, .egress_data,
    .alarm_cell_dropped, .alarm_ecc_error, .alarm_channel_rearmed,
    .rearm, .rearm_channel,
    .phase_valid, .phase_channel, .phase_error, .phase_residue, .phase_tick,
    .phase_taken_valid, .phase_taken_channel,
    .dpll_increment_valid, .dpll_increment_channel, .dpll_increment_value,
    .base_valid, .base_channel, .base_value
  );

  // DETECTOR RE-ARM
  // In place of the DPLL port, a test names the channel whose update took its
  // sample, and the re-arm comes two cycles after that channel's apply tick.
  logic        taken_wanted = 1'b0;
  logic [4:0]  taken_channel = '0;
  logic        taken_apply = 1'b0;

  always @(posedge core_clk) begin
    taken_apply         <= taken_wanted && tick[16:0] == {taken_channel, 12'd2048};
    phase_taken_valid   <= taken_apply;
    phase_taken_channel <= taken_channel;
  end

  // EGRESS MONITOR
  localparam int PLAYED = 32768;

  logic [63:0] played [32][PLAYED];
  int          played_tick [32][PLAYED];
  int          played_count [32];
  int          alarm_counts [3];
  int          rearm_counts [32];
  int          rearm_tick [32];      // tick of the last re-arm event
  int          rearm_first [32];     // and of the first

  initial for (int c = 0; c < 32; c++) begin
    played_count[c] = 0;
    rearm_counts[c] = 0;
    rearm_tick[c]   = -1;
    rearm_first[c]  = -1;
  end

  always @(posedge core_clk) begin
    if (egress_valid && played_count[egress_channel] < PLAYED) begin
      played[egress_channel][played_count[egress_channel]]      = egress_data;
      played_tick[egress_channel][played_count[egress_channel]] = int'(tick);
      played_count[egress_channel]++;
    end
    alarm_counts[0] += int'(alarm_cell_dropped);
    alarm_counts[1] += int'(alarm_ecc_error);
    alarm_counts[2] += int'(alarm_channel_rearmed);
    if (rearm) begin
      rearm_counts[rearm_channel]++;
      rearm_tick[rearm_channel] = int'(tick);
      if (rearm_first[rearm_channel] < 0) rearm_first[rearm_channel] = int'(tick);
    end
  end

  typedef struct {
    int          channel;
    logic [15:0] error;
    logic [47:0] residue;
    int          at;
    logic [31:0] recorded;   // record tick
  } sample_t;

  sample_t samples [$];

  always @(posedge core_clk)
    if (phase_valid) samples.push_back('{int'(phase_channel), phase_error, phase_residue, int'(tick), phase_tick});

  // CHANNEL STATE PROBE
  // Ticks at which each channel last entered its window and started to
  // play, and its count of starts, taken from the state that the merge and
  // playout share.
  int window_entered [32];
  int play_entered [32];
  int play_starts [32];
  int clear_entered [32];
  int clear_left [32];
  logic [2:0] state_before [32];

  initial for (int c = 0; c < 32; c++) begin
    window_entered[c] = -1;
    play_entered[c]   = -1;
    play_starts[c]    = 0;
    clear_entered[c]  = -1;
    clear_left[c]     = -1;
    state_before[c]   = 3'd0;
  end

  always @(posedge core_clk)
    for (int c = 0; c < 32; c++) begin
      logic [2:0] state_now;
      state_now = dut.channel_state[3*c +: 3];
      if (state_now == 3'd2 && state_before[c] != 3'd2) window_entered[c] = int'(tick);
      if (state_now == 3'd3 && state_before[c] != 3'd3) begin
        play_entered[c] = int'(tick);
        play_starts[c]++;
      end
      if (state_now == 3'd4 && state_before[c] != 3'd4) clear_entered[c] = int'(tick);
      if (state_now != 3'd4 && state_before[c] == 3'd4) clear_left[c] = int'(tick);
      state_before[c] = state_now;
    end

  // SLOT TABLE CLEAR PROBE
  // Clears on the playout's port of the slot table, kept while sweep_watch
  // is set.
  bit sweep_watch = 1'b0;
  int cleared_slot [$];
  int cleared_tick [$];

  always @(posedge core_clk)
    if (sweep_watch && dut.slot_table.playout_write && !dut.slot_table.playout_data) begin
      cleared_slot.push_back(int'(dut.slot_table.playout_slot));
      cleared_tick.push_back(int'(tick));
    end

  // MERGE HEADER PROBE
  // Tick at which the header of one chosen cell leaves its RX FIFO.
  int watch_channel = -1;
  int watch_number  = -1;
  int watch_tick    = -1;

  always @(posedge core_clk)
    if (dut.merge_input.word_valid && dut.merge_input.word_index == 3'd0
        && int'(dut.merge_input.word_data[63:59]) == watch_channel
        && int'(dut.merge_input.word_data[58:43]) == watch_number)
      watch_tick = int'(tick);

  // RING WRAP PROBE
  // For wrap_channel, the tick of every grant, the slot of every cell read
  // for play, and the ticks at which each cell's header leaves its FIFO and
  // its decision is made. The merge reports a decision a cycle later. A
  // test that maps ring entry i to page i reads the ring position as the
  // slot number, and wraps_seen counts the drops in it as they happen.
  int wrap_channel = -1;
  int grant_ticks [$];
  int read_positions [$];
  int merge_entered [$];
  int merge_numbers [$];
  int merge_decided [$];
  int wraps_seen = 0;

  always @(posedge core_clk)
    if (wrap_channel >= 0) begin
      if (dut.grant[wrap_channel]) grant_ticks.push_back(int'(tick));

      if (dut.read_valid && dut.read_header && int'(dut.read_channel) == wrap_channel) begin
        if (read_positions.size() > 0 && int'(dut.read_slot) < read_positions[$]) wraps_seen++;
        read_positions.push_back(int'(dut.read_slot));
      end

      if (dut.merge_input.word_valid && dut.merge_input.word_index == 3'd0
          && int'(dut.merge_input.word_data[63:59]) == wrap_channel) begin
        merge_entered.push_back(int'(tick));
        merge_numbers.push_back(int'(dut.merge_input.word_data[58:43]));
      end
      if (dut.cell_merged && int'(dut.run_channel) == wrap_channel) merge_decided.push_back(int'(tick) - 1);
    end

  // MERGE OCCUPANCY PROBE
  int merge_words = 0;
  int merge_first = -1;
  int merge_last  = -1;
  int merge_gaps  = 0;

  always @(posedge core_clk)
    if (dut.merge_input.word_valid) begin
      if (merge_last >= 0 && int'(tick) != merge_last + 1) merge_gaps++;
      if (merge_first < 0) merge_first = int'(tick);
      merge_last = int'(tick);
      merge_words++;
    end

  // HELPERS
  function automatic logic [7:0] crc8(input logic [55:0] bits);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 55; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [63:0] header_word(input int channel, input int number, input int words,
                                              input logic [31:0] stamp);
    logic [55:0] fields;
    fields = {5'(channel), 16'(number), 3'(words), stamp};
    return {fields, crc8(fields)};
  endfunction

  function automatic logic [63:0] payload_word(input int channel, input int number, input int word);
    logic [31:0] mix;
    mix = 32'(channel) * 32'h9E37_79B1 ^ 32'(number) * 32'h85EB_CA77 ^ 32'(word) * 32'hC2B2_AE3D;
    return {5'(channel), 3'(word), 16'(number), 8'h5A, mix};
  endfunction

  task automatic send_cell(input int fifo_index, input int channel, input int number, input int words,
                           input logic [31:0] stamp, input bit bad_check = 1'b0);
    logic [63:0] header;
    header = header_word(channel, number, words, stamp);
    if (bad_check) header[0] = !header[0];
    fifo_push(fifo_index, {1'b0, header});
    for (int k = 1; k <= 7; k++)
      fifo_push(fifo_index, {k == 7, (k <= words) ? payload_word(channel, number, k) : 64'd0});
  endtask

  // Cells wait in a schedule per FIFO until the tick reaches their send time.
  typedef struct {
    int          channel;
    int          number;
    int          words;
    logic [31:0] stamp;
  } planned_t;

  planned_t planned [10][4096];
  int       planned_head [10];
  int       planned_tail [10];

  initial for (int i = 0; i < 10; i++) begin
    planned_head[i] = 0;
    planned_tail[i] = 0;
  end

  function automatic void plan(input int i, input planned_t cell_plan);
    planned[i][planned_tail[i] % 4096] = cell_plan;
    planned_tail[i]++;
  endfunction

  always @(posedge core_clk)
    for (int i = 0; i < 10; i++)
      while (planned_head[i] != planned_tail[i] && int'(tick - planned[i][planned_head[i] % 4096].stamp) >= 0) begin
        planned_t next_cell;
        next_cell = planned[i][planned_head[i] % 4096];
        planned_head[i]++;
        send_cell(i, next_cell.channel, next_cell.number, next_cell.words, next_cell.stamp);
      end

  // Cells sent at a chosen tick, kept in order of that tick.
  typedef struct {
    int          fifo_index;
    int          channel;
    int          number;
    int          words;
    logic [31:0] stamp;
    logic [31:0] at;
  } timed_t;

  timed_t timed [$];

  function automatic void send_at(input int fifo_index, input int channel, input int number, input int words,
                                  input logic [31:0] stamp, input logic [31:0] at);
    int place;
    place = timed.size();
    while (place > 0 && $signed(timed[place-1].at - at) > 0) place--;
    timed.insert(place, '{fifo_index, channel, number, words, stamp, at});
  endfunction

  always @(posedge core_clk)
    while (timed.size() > 0 && $signed(tick - timed[0].at) >= 0) begin
      timed_t next_cell;
      next_cell = timed.pop_front();
      send_cell(next_cell.fifo_index, next_cell.channel, next_cell.number, next_cell.words, next_cell.stamp);
    end

  task automatic wait_tick(input logic [31:0] at);
    while ($signed(tick - at) < 0) @(posedge core_clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  string test_name = "bench";

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s: %s", test_name, name);
    end else begin
      failed++;
      $display("FAIL %s: %s", test_name, name);
    end
  endtask

  // Answers are caught by a monitor, so the task does not depend on where in
  // the cycle it looks.
  bit          answer_seen = 1'b0;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;
  int          answer_cycles;

  always @(posedge core_clk)
    if (reg_done) begin
      answer_seen   <= 1'b1;
      answer_data   <= reg_read_data;
      answer_status <= reg_status;
    end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [1:0] status, output bit answered);
    @(posedge core_clk);
    answer_seen    <= 1'b0;
    reg_valid      <= 1'b1;
    reg_write      <= write;
    reg_address    <= address;
    reg_write_data <= data;
    @(posedge core_clk);
    reg_valid <= 1'b0;
    answer_cycles = 0;
    while (!answer_seen && answer_cycles < 17) begin
      @(posedge core_clk);
      answer_cycles++;
    end
    answered  = answer_seen;
    read_data = answer_seen ? answer_data : 32'd0;
    status    = answer_seen ? answer_status : 2'd2;
    @(posedge core_clk);
  endtask

  int register_faults = 0;

  task automatic reg_set(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [1:0]  status;
    bit          answered;
    reg_access(1'b1, address, data, ignored, status, answered);
    if (!answered || status != 2'd0) begin
      register_faults++;
      $display("register write 0x%04h not answered", address);
    end
  endtask

  task automatic reg_get(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    bit         answered;
    reg_access(1'b0, address, 32'd0, data, status, answered);
    if (!answered || status != 2'd0) begin
      register_faults++;
      $display("register read 0x%04h not answered", address);
    end
  endtask

  task automatic take_snapshot(input bit clear = 1'b0);
    @(posedge core_clk);
    snapshot       <= 1'b1;
    snapshot_clear <= clear;
    @(posedge core_clk);
    snapshot       <= 1'b0;
    snapshot_clear <= 1'b0;
    cycles(400);
  endtask

  function automatic logic [15:0] channel_register(input int channel, input int offset);
    return 16'h0200 + 16'(16 * channel + offset);
  endfunction

  task automatic get_counter(input int channel, input int offset, output int value);
    logic [31:0] data;
    reg_get(channel_register(channel, offset), data);
    value = int'(data);
  endtask

  // Egress control, ring, pages from first_page on, and increment of a channel.
  task automatic set_channel(input int channel, input bit enable, input int words, input int pages,
                             input int first_page, input logic [47:0] increment);
    for (int i = 0; i < pages; i++) reg_set(16'h8000 + 16'(256 * channel + i), 32'(first_page + i));
    reg_set(channel_register(channel, 2), 32'(pages));
    reg_set(channel_register(channel, 3), increment[31:0]);
    reg_set(channel_register(channel, 4), {16'd0, increment[47:32]});
    reg_set(channel_register(channel, 1), {25'd0, 3'(words), 3'd0, enable});
  endtask

  task automatic restart();
    core_reset <= 1'b1;
    cycles(8);
    for (int i = 0; i < 10; i++) begin
      fifo_head[i]    = fifo_tail[i];
      planned_head[i] = planned_tail[i];
    end
    timed.delete();
    for (int c = 0; c < 32; c++) begin
      played_count[c]   = 0;
      rearm_counts[c]   = 0;
      rearm_tick[c]     = -1;
      rearm_first[c]    = -1;
      window_entered[c] = -1;
      play_entered[c]   = -1;
      play_starts[c]    = 0;
      clear_entered[c]  = -1;
      clear_left[c]     = -1;
    end
    samples.delete();
    sweep_watch = 1'b0;
    cleared_slot.delete();
    cleared_tick.delete();
    watch_channel = -1;
    watch_number  = -1;
    watch_tick    = -1;
    wrap_channel  = -1;
    grant_ticks.delete();
    read_positions.delete();
    merge_entered.delete();
    merge_numbers.delete();
    merge_decided.delete();
    wraps_seen = 0;
    taken_wanted = 1'b0;
    alarm_counts = '{0, 0, 0};
    core_reset <= 1'b0;
    cycles(2200);     // slot table clear after reset
    merge_words = 0;
    merge_first = -1;
    merge_last  = -1;
    merge_gaps  = 0;
  endtask

  // Played words of a channel against cells first to last, with the cells
  // in missing counted as filler.
  function automatic bit played_matches(input int channel, input int first, input int last, input int words,
                                        input int missing [$], input int skip = 0);
    int position;
    position = skip;
    for (int s = first; s <= last; s++) begin
      bit gone;
      gone = 1'b0;
      foreach (missing[m]) if (missing[m] == s) gone = 1'b1;
      for (int k = 1; k <= words; k++) begin
        logic [63:0] expected;
        expected = gone ? 64'd0 : payload_word(channel, s, k);
        if (fault == 1 && s == first && k == 1) expected = ~expected;
        if (position >= played_count[channel]) begin
          $display("  channel %0d ran out of words at cell %0d word %0d", channel, s, k);
          return 1'b0;
        end
        if (played[channel][position] !== expected) begin
          $display("  channel %0d cell %0d word %0d: got %016h expected %016h", channel, s, k,
                   played[channel][position], expected);
          return 1'b0;
        end
        position++;
      end
    end
    return 1'b1;
  endfunction

  `include "tb_egress_tests.svh"

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    run_tests();
    test_name = "bench";
    check(register_faults == 0, "every register access answered");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #50ms;
    $display("FAIL bench: time-out in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
