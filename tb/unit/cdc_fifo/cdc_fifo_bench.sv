// Randomized bench of one cdc_fifo configuration under resets, holds and stopped clocks.
`timescale 1ns / 1fs
module cdc_fifo_bench #(
  parameter bit    COMMIT     = 1'b0,
  parameter bit    RELEASE_ON_TAKE = 1'b0,
  parameter int    DEPTH_LOG2 = 4,
  parameter string NAME       = "fifo"
);

  localparam int WIDTH = 32;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int HELD_LIMIT = DEPTH + int'(!RELEASE_ON_TAKE);   // words held when full, output register included

  // Limits under test. A port may stay open for the two synchronizer stages
  // and the state register after the other side starts a flush.
  localparam int CLOSE_LIMIT  = 3;     // own-clock edges
  localparam int REOPEN_LIMIT = 16;    // slower-clock cycles after the later domain reset release
  localparam int STUCK_LIMIT  = 2000;  // slower-clock cycles before a flush counts as deadlocked

  // CLOCKS
  real  write_period   = 10.0;
  real  read_period    = 10.0;
  bit   write_clock_on = 1'b1;
  bit   read_clock_on  = 1'b1;
  logic write_clk      = 1'b0;
  logic read_clk       = 1'b0;

  initial forever begin
    #(write_period / 2.0) write_clk = 1'b1;
    #(write_period / 2.0) write_clk = 1'b0;
    if (!write_clock_on) wait (write_clock_on);
  end

  initial begin
    #(3.3);
    forever begin
      #(read_period / 2.0) read_clk = 1'b1;
      #(read_period / 2.0) read_clk = 1'b0;
      if (!read_clock_on) wait (read_clock_on);
    end
  end

  function automatic real slow_period();
    return (write_period > read_period) ? write_period : read_period;
  endfunction

  // DEVICE UNDER TEST
  logic                write_reset;
  logic                write_valid;
  logic [WIDTH-1:0]    write_data  = '0;
  logic                write_commit;
  logic                write_abort;
  logic                write_ready;
  logic [DEPTH_LOG2:0] write_free;
  logic                write_flushing;

  logic                read_reset;
  logic                read_valid;
  logic [WIDTH-1:0]    read_data;
  logic                read_ready;
  logic                read_hold  = 1'b0;
  logic [DEPTH_LOG2:0] read_level;
  logic                read_flushing;

  // Domain resets as the clock and reset unit makes them: asserted at once,
  // released on the second edge. The bench logic of each side uses the
  // same reset as the FIFO port it drives.
  logic write_reset_in = 1'b1;
  logic read_reset_in  = 1'b1;

  reset_sync write_domain_reset (.clk(write_clk), .reset_in(write_reset_in), .reset_out(write_reset));
  reset_sync read_domain_reset  (.clk(read_clk),  .reset_in(read_reset_in),  .reset_out(read_reset));

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .COMMIT(COMMIT), .RELEASE_ON_TAKE(RELEASE_ON_TAKE)) dut (
    .write_clk, .write_reset, .write_valid, .write_data, .write_commit, .write_abort,
    .write_ready, .write_free, .write_flushing,
    .read_clk, .read_reset, .read_valid, .read_data, .read_ready, .read_hold,
    .read_level, .read_flushing
  );

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  bit    finished = 1'b0;
  int    test_errors = 0;
  string test_name = "";
  int    check_failures [string];
  real   reopen_worst = 0.0;          // slower-clock cycles
  string reopen_worst_case = "none";
  real   reopen_worst_by_pair [4] = '{0.0, 0.0, 0.0, 0.0};
  int    close_worst_write = 0;       // write edges
  int    close_worst_read  = 0;       // read edges with read_hold low
  int    pair_index = 0;

  // Levels seen while a flush is under way are counted apart from the test
  // that runs, and reported as a test of their own at the end.
  int flushing_level_errors = 0;
  int printed [string];       // errors printed in this test, by check

  function automatic void error(input string check, input string message);
    if (check_failures.exists(check)) check_failures[check]++;
    else check_failures[check] = 1;
    if (check == "levels while flushing") begin
      flushing_level_errors++;
      if (flushing_level_errors <= 4)
        $display("  ERROR %s %s at %0.3f ns: %s: %s", NAME, test_name, $realtime, check, message);
      return;
    end
    test_errors++;
    if (printed.exists(check)) printed[check]++;
    else printed[check] = 1;
    if (printed[check] <= 2) begin
      $display("  ERROR %s %s at %0.3f ns: %s: %s", NAME, test_name, $realtime, check, message);
      $display("        %s", inside_view());
    end
  endfunction

  // Internal state, printed with each error.
  function automatic string inside_view();
    return $sformatf("write state %b pointer %0d commit %0d sees read %b/%0d; read state %b fetch %0d valid %b sees write %b/%0d; resets %b%b",
                     dut.write_state, dut.write_pointer, dut.commit_pointer, dut.read_state_at_write,
                     dut.from_gray(dut.read_gray_at_write), dut.read_state, dut.fetch_pointer, dut.output_valid,
                     dut.write_state_at_read, dut.from_gray(dut.commit_gray_at_read), write_reset, read_reset);
  endfunction

  // SCOREBOARD
  // A word is {serial, last, position}; serial 0 is never written.
  localparam byte PENDING   = 8'd1;
  localparam byte COMMITTED = 8'd2;
  localparam byte TAKEN     = 8'd3;
  localparam byte FLUSHED   = 8'd4;
  localparam byte ABORTED   = 8'd5;

  logic [WIDTH-1:0] committed [$];
  logic [WIDTH-1:0] pending [$];
  byte              status [int unsigned];
  longint           words_read = 0;
  longint           words_flushed = 0;

  function automatic int unsigned serial_of(input logic [WIDTH-1:0] word);
    return int'(word[WIDTH-1:4]);
  endfunction

  function automatic string status_name(input logic [WIDTH-1:0] word);
    if (!status.exists(serial_of(word))) return "never written";
    case (status[serial_of(word)])
      PENDING:   return "uncommitted";
      COMMITTED: return "committed";
      TAKEN:     return "already read";
      FLUSHED:   return "flushed";
      ABORTED:   return "aborted";
      default:   return "unknown";
    endcase
  endfunction

  function automatic void mark_all(ref logic [WIDTH-1:0] words [$], input byte state);
    foreach (words[i]) status[serial_of(words[i])] = state;
    if (state == FLUSHED) words_flushed += words.size();
    words.delete();
  endfunction

  // The read side leaving RUN discards everything held, and the write side
  // leaving RUN drops what was not committed. A flush is complete once both
  // sides are in WAIT or DONE together, which discards everything written
  // before. The flush states are read from the FIFO for that alone: a write
  // side can reopen and flush again while the read side waits in DONE, and
  // that read side then opens too and may deliver what was committed in
  // between.
  wire flush_complete = dut.write_state[1] && dut.read_state[1];

  always @(posedge read_flushing or posedge flush_complete) begin
    mark_all(committed, FLUSHED);
    mark_all(pending, FLUSHED);
  end

  always @(posedge write_flushing) begin
    mark_all(pending, FLUSHED);
    pointer_words = 0;
  end

  // FLUSH OBSERVATION
  bit      flush_seen = 1'b0;
  realtime open_time = 0.0;

  realtime released_time = 0.0;   // later release of the two domain resets

  always @(posedge write_flushing or posedge read_flushing) flush_seen = 1'b1;
  always @(negedge write_reset or negedge read_reset) released_time = $realtime;
  always @(negedge write_flushing) if (!read_flushing) open_time = $realtime;
  always @(negedge read_flushing) if (!write_flushing) open_time = $realtime;

  // RELEASE ON TAKE
  // The writer never sees a word as read before the reader has taken it.
  // Words taken are counted from the read side's last pointer clear.
  int unsigned taken_words = 0;

  always @(posedge read_clk) begin
    if (dut.read_state[1]) taken_words = 0;
    else if (read_valid && read_ready) taken_words++;
  end

  always @(posedge write_clk)
    if (RELEASE_ON_TAKE && dut.write_state == 2'b00
        && ((taken_words - dut.from_gray(dut.read_gray_at_write)) % (2 * DEPTH)) > DEPTH)
      error("released before taken", $sformatf("writer sees %0d words read, %0d taken",
                                               dut.from_gray(dut.read_gray_at_write), taken_words % (2 * DEPTH)));

  // PORT CLOSED IN OWN RESET
  int write_reset_edges = 0;
  int read_reset_edges  = 0;

  always @(posedge write_clk) begin
    write_reset_edges = write_reset ? write_reset_edges + 1 : 0;
    if (write_ready && write_reset_edges > CLOSE_LIMIT)
      error("port open in own reset", $sformatf("write_ready with write_reset held for %0d edges", write_reset_edges));
  end

  always @(posedge read_clk) begin
    read_reset_edges = read_reset ? read_reset_edges + 1 : 0;
    if (read_valid && read_reset_edges > CLOSE_LIMIT)
      error("port open in own reset", $sformatf("read_valid with read_reset held for %0d edges", read_reset_edges));
  end

  // PORT CLOSING AFTER THE OTHER SIDE FLUSHES
  bit write_close_active = 1'b0;
  int write_close_edges  = 0;
  bit read_close_active  = 1'b0;
  int read_close_edges   = 0;

  always @(posedge read_flushing) begin
    write_close_active = !write_flushing;
    write_close_edges  = 0;
  end

  always @(posedge write_flushing) begin
    read_close_active = !read_flushing;
    read_close_edges  = 0;
  end

  // WRITER
  int  valid_percent = 100;
  int  abort_percent = 0;
  int  pulse_percent = 0;     // stray commit and abort pulses between units
  bit  writer_enable = 1'b0;
  bit  whole_units   = 1'b0;  // units of exactly eight words
  bit  writer_pause  = 1'b0;  // start no unit while set
  int  filler_words  = 0;     // single-word units to write before the next whole unit
  int  unit_budget   = -1;    // units left to start, -1 for no limit
  int  pointer_words = 0;     // words since the write side last left RUN, net of aborts

  int unsigned next_serial = 1;
  bit  unit_open     = 1'b0;
  int  unit_length   = 0;
  int  unit_position = 0;
  int  abort_point   = -1;
  bit  abort_with_word = 1'b0;
  bit  unit_commit_with_word = 1'b0;
  bit  in_tail       = 1'b0;
  int  tail_left     = 0;
  longint words_written = 0;

  logic offer_last = 1'b0;
  logic offer_abort = 1'b0;
  logic commit_with_word = 1'b0;
  logic commit_late = 1'b0;
  logic abort_late = 1'b0;

  // Domain logic is reset asynchronously, so it offers nothing from the
  // moment its reset is asserted, while the FIFO sees that reset only
  // through its synchronizer. Commit and abort that coincide with a word
  // depend on that word being taken.
  logic offer_valid = 1'b0;
  assign write_valid  = offer_valid && !write_reset;
  assign write_commit = !write_reset && (commit_late || (commit_with_word && write_valid && offer_last && write_ready));
  assign write_abort  = !write_reset && (abort_late || (write_valid && offer_abort && write_ready));

  function automatic void start_unit();
    unit_open       = 1'b1;
    unit_length     = (filler_words > 0) ? 1 : whole_units ? 8 : $urandom_range(8, 1);
    if (filler_words > 0) filler_words--;
    if (unit_budget > 0) unit_budget--;
    unit_position   = 0;
    abort_point     = ($urandom_range(99) < abort_percent) ? $urandom_range(unit_length - 1) : -1;
    abort_with_word = $urandom_range(1);
    unit_commit_with_word = $urandom_range(1);
    tail_left       = $urandom_range(3);
  endfunction

  function automatic void write_monitor(input bit take, input bit committing, input bit aborting);
    int occupancy;

    // port and level checks
    if (write_ready && write_flushing)
      error("port open while flushing", "write_ready with write_flushing");
    if (write_ready && write_free == 0)
      error("free count", "write_ready with write_free 0");
    if (write_flushing || read_flushing) begin
      if (write_free > DEPTH)
        error("levels while flushing", $sformatf("write_free %0d above the depth %0d", write_free, DEPTH));
    end else begin
      occupancy = committed.size() + pending.size() - int'(read_valid && !RELEASE_ON_TAKE);
      if (int'(write_free) > DEPTH - occupancy)
        error("write_free overstated", $sformatf("write_free %0d with %0d words held", write_free, occupancy));
    end

    if (write_close_active) begin
      if (write_flushing) begin
        write_close_active = 1'b0;
        if (write_close_edges > close_worst_write) close_worst_write = write_close_edges;
      end else begin
        write_close_edges++;
        if (take && write_close_edges > CLOSE_LIMIT)
          error("port open while other side flushing",
                $sformatf("write taken %0d write edges after the read side began a flush", write_close_edges));
      end
    end

    // shadow of the entries
    if (take) begin
      words_written++;
      pointer_words++;
      pending.push_back(write_data);
      status[serial_of(write_data)] = PENDING;
    end
    // a commit while flushing finds nothing left to commit
    if ((!COMMIT || committing) && !write_flushing) begin
      foreach (pending[i]) status[serial_of(pending[i])] = COMMITTED;
      committed = {committed, pending};
      pending.delete();
    end else if (aborting && !write_flushing) begin
      pointer_words -= pending.size();
      mark_all(pending, ABORTED);
    end
  endfunction

  always @(posedge write_clk) begin
    bit take, committing, aborting, pulsed;
    take       = write_valid && write_ready;
    committing = write_commit;
    aborting   = write_abort;
    write_monitor(take, committing, aborting);

    commit_late <= 1'b0;
    abort_late  <= 1'b0;
    pulsed = 1'b0;

    if (write_reset) begin
      offer_valid <= 1'b0;
      unit_open = 1'b0;
      in_tail   = 1'b0;
    end else if (write_flushing && (in_tail || (unit_open && unit_position > 0))) begin
      // the flush dropped the unit; a new one is offered through the flush
      offer_valid <= 1'b0;
      unit_open = 1'b0;
      in_tail   = 1'b0;
    end else begin
      if (take) begin
        if (offer_abort || (offer_last && commit_with_word)) unit_open = 1'b0;
        else if (offer_last || unit_position == abort_point) in_tail = 1'b1;
        unit_position++;
      end

      // late commit or abort, with no word in the same cycle
      if (in_tail) begin
        if (tail_left == 0) begin
          if (abort_point >= 0) abort_late <= 1'b1;
          else commit_late <= 1'b1;
          in_tail   = 1'b0;
          unit_open = 1'b0;
          pulsed    = 1'b1;
        end else tail_left--;
      end

      if (!unit_open && !in_tail && !pulsed && writer_enable && !writer_pause && unit_budget != 0) begin
        if ($urandom_range(99) < pulse_percent) begin
          if ($urandom_range(1)) commit_late <= 1'b1;
          else abort_late <= 1'b1;
          pulsed = 1'b1;
        end else start_unit();
      end

      if (offer_valid && !take) begin
        // offer held until taken
      end else if (unit_open && !in_tail && !pulsed && $urandom_range(99) < valid_percent) begin
        offer_valid <= 1'b1;
        write_data  <= {28'(next_serial), 1'(unit_position == unit_length - 1), 3'(unit_position)};
        offer_last  <= (unit_position == unit_length - 1);
        offer_abort <= abort_with_word && (unit_position == abort_point);
        commit_with_word <= unit_commit_with_word;
        next_serial++;
      end else offer_valid <= 1'b0;
    end
  end

  wire writer_idle = !unit_open && !in_tail && !offer_valid && !commit_late && !abort_late;

  // READER
  logic want_ready = 1'b0;
  assign read_ready = want_ready && !read_reset;

  int  ready_percent = 100;
  bit  hold_enable   = 1'b0;
  bit  reader_unit_open = 1'b0;
  int  reader_position  = 0;
  int unsigned reader_serial = 0;
  bit  hold_before      = 1'b0;
  bit  read_flushing_before = 1'b0;
  bit  reset_during_unit   = 1'b0;
  int  units_finished_in_flush = 0;

  function automatic void read_monitor(input bit take);
    logic [WIDTH-1:0] expected;
    int found;

    if (read_valid && read_flushing)
      error("port open while flushing", "read_valid with read_flushing");
    if (read_valid && read_level == 0)
      error("level count", "read_valid with read_level 0");
    if (int'(read_level) > committed.size())
      error(read_flushing ? "levels while flushing" : "read_level overstated",
            $sformatf("read_level %0d with %0d words committed and unread", read_level, committed.size()));

    if (read_close_active) begin
      if (read_flushing) begin
        read_close_active = 1'b0;
        if (read_close_edges > close_worst_read) close_worst_read = read_close_edges;
      end else if (!read_hold) begin
        read_close_edges++;
        if (take && read_close_edges > CLOSE_LIMIT)
          error("port open while other side flushing",
                $sformatf("read taken %0d read edges after the write side began a flush", read_close_edges));
      end
    end

    if (!take) return;
    words_read++;
    if (committed.size() == 0) begin
      error("data", $sformatf("read serial %0d (%s) with no committed word unread",
                              serial_of(read_data), status_name(read_data)));
      return;
    end
    expected = committed[0];
    if (read_data === expected) begin
      void'(committed.pop_front());
      status[serial_of(read_data)] = TAKEN;
      return;
    end
    error("data", $sformatf("read %08h serial %0d (%s), expected serial %0d",
                            read_data, serial_of(read_data), status_name(read_data), serial_of(expected)));
    // skip to the word read if it is further on, so one fault is not counted many times
    found = -1;
    foreach (committed[i]) if (found < 0 && committed[i] === read_data) found = i;
    if (found >= 0) begin
      for (int i = 0; i <= found; i++) status[serial_of(committed[i])] = TAKEN;
      committed = committed[found + 1:$];
    end
  endfunction

  always @(posedge read_clk) begin
    bit take;
    take = read_valid && read_ready;
    read_monitor(take);

    if (read_reset) reset_during_unit = 1'b1;

    // A flush that starts with read_hold high must come from the read side's own reset.
    if (read_flushing && !read_flushing_before && hold_before && !reset_during_unit)
      error("unit cut", $sformatf("the read side flushed in the middle of the unit of serial %0d", reader_serial));

    // Units are followed always and checked while the reader holds them.
    if (take) begin
      if (reader_unit_open) begin
        if (hold_enable && (int'(read_data[2:0]) != reader_position + 1 || serial_of(read_data) != reader_serial + 1))
          error("unit cut", $sformatf("serial %0d position %0d follows serial %0d position %0d",
                                      serial_of(read_data), read_data[2:0], reader_serial, reader_position));
        if (read_data[3] && write_flushing) units_finished_in_flush++;
      end else begin
        if (hold_enable && read_data[2:0] != 3'd0)
          error("unit cut", $sformatf("unit starts at position %0d, serial %0d", read_data[2:0], serial_of(read_data)));
        reset_during_unit = read_reset;
      end
      reader_unit_open = !read_data[3];
      reader_position  = int'(read_data[2:0]);
      reader_serial    = serial_of(read_data);
    end
    if (read_flushing || read_reset) reader_unit_open = 1'b0;

    hold_before          = read_hold;
    read_flushing_before = read_flushing;
    read_hold  <= hold_enable && reader_unit_open;
    want_ready <= !read_reset && ($urandom_range(99) < ready_percent);
  end

  // HELPERS
  task automatic async_pause(input real period);
    #(period * real'($urandom_range(900, 50)) / 1000.0);
  endtask

  // Asserted between edges and held for the given number of own-clock edges.
  task automatic pulse_write_reset(input int edges);
    async_pause(write_period);
    write_reset_in = 1'b1;
    flush_seen  = write_flushing || read_flushing;
    repeat (edges) @(posedge write_clk);
    async_pause(write_period);
    write_reset_in = 1'b0;
  endtask

  task automatic pulse_read_reset(input int edges);
    async_pause(read_period);
    read_reset_in = 1'b1;
    flush_seen = write_flushing || read_flushing;
    repeat (edges) @(posedge read_clk);
    async_pause(read_period);
    read_reset_in = 1'b0;
  endtask

  function automatic int reset_length();
    case ($urandom_range(3))
      0:       return 1;
      1:       return $urandom_range(8, 2);
      2:       return $urandom_range(60, 9);
      default: return $urandom_range(300, 100);
    endcase
  endfunction

  // Both ports must be open again within the bound, counted from the
  // release of the later domain reset.
  task automatic await_reopen(input bit bounded, input string what);
    realtime limit;
    realtime released;
    real     cycles;
    limit = STUCK_LIMIT * slow_period();
    released = $realtime;
    while ((write_reset || read_reset) && $realtime - released < limit) #(slow_period() / 4.0);
    released = $realtime;
    while (!(flush_seen && !write_flushing && !read_flushing && !write_reset && !read_reset
             && $realtime - open_time > 8.0 * slow_period())
           && $realtime - released < limit)
      #(slow_period() / 4.0);
    released = released_time;
    if (write_flushing || read_flushing || !flush_seen) begin
      error("reopen", $sformatf("%s: %s after %0d slower-clock cycles", what,
                                flush_seen ? "ports still closed" : "no flush seen", STUCK_LIMIT));
      // the reader gives up its unit so that later tests can run
      hold_enable = 1'b0;
      #(100.0 * slow_period());
      return;
    end
    cycles = (open_time - released) / slow_period();
    if (!bounded) return;
    if (cycles > reopen_worst) begin
      reopen_worst = cycles;
      reopen_worst_case = $sformatf("%s, %0.4f ns against %0.4f ns, %s", test_name, write_period, read_period, what);
    end
    if (cycles > reopen_worst_by_pair[pair_index]) reopen_worst_by_pair[pair_index] = cycles;
    if (cycles > REOPEN_LIMIT)
      error("reopen", $sformatf("%s: ports open %0.2f slower-clock cycles after the release", what, cycles));
  endtask

  task automatic random_traffic(input int cycles);
    writer_enable = 1'b1;
    valid_percent = $urandom_range(100, 20);
    ready_percent = $urandom_range(100, 20);
    repeat (cycles) @(posedge write_clk);
  endtask

  // Fill against a stopped reader, then the FIFO must report full and exact.
  task automatic fill_to_full();
    writer_enable = 1'b1;
    valid_percent = 100;
    ready_percent = 0;
    repeat (8) @(posedge read_clk);
    for (int closed = 0, cycles = 0; closed < 8 && cycles < 4 * DEPTH + 200; cycles++) begin
      @(posedge write_clk);
      closed = write_ready ? 0 : closed + 1;
    end
    repeat (6) @(posedge read_clk);
    repeat (6) @(posedge write_clk);
    if (write_ready || write_free != 0)
      error("full", $sformatf("write_ready %0b write_free %0d with the reader stopped", write_ready, write_free));
    if (committed.size() + pending.size() != HELD_LIMIT)
      error("full", $sformatf("%0d words held when full, not %0d", committed.size() + pending.size(), HELD_LIMIT));
    if (COMMIT == 0 && int'(read_level) != HELD_LIMIT)
      error("full", $sformatf("read_level %0d when full, not %0d", read_level, HELD_LIMIT));
  endtask

  // Writer finishes its unit, reader empties the FIFO; every committed word must come out.
  task automatic drain();
    realtime limit;
    writer_enable = 1'b0;
    writer_pause  = 1'b0;
    ready_percent = 100;
    limit = $realtime + 400.0 * slow_period() + 2.0 * DEPTH * slow_period();
    unit_budget   = -1;
    filler_words  = 0;
    while (!(writer_idle && committed.size() == 0 && pending.size() == 0 && !write_flushing && !read_flushing)
           && $realtime < limit)
      @(posedge read_clk);
    repeat (4) @(posedge write_clk);
    if (committed.size() != 0)
      error("lost", $sformatf("%0d committed words never came out, first serial %0d", committed.size(), serial_of(committed[0])));
    if (COMMIT && pending.size() != 0)
      error("lost", $sformatf("%0d words still uncommitted after the unit ended", pending.size()));
    hold_enable = 1'b0;
  endtask

  // FIRST ACCESS AFTER A FLUSH
  // A word offered through a flush is taken on the first edge that the
  // write port is open.
  bit write_flushing_before = 1'b0;
  int first_cycle_writes = 0;

  always @(posedge write_clk) begin
    if (write_flushing_before && !write_flushing && write_valid) begin
      if (write_ready) first_cycle_writes++;
      else error("first access", "write port not ready on its first open edge after a flush");
    end
    write_flushing_before = write_flushing;
  end

  // SCENARIOS
  task automatic scenario_traffic();
    for (int round = 0; round < 4; round++) random_traffic(4 * DEPTH + 200);
    fill_to_full();
    drain();
    for (int round = 0; round < 3; round++) random_traffic(DEPTH + 100);
  endtask

  task automatic scenario_write_reset();
    for (int round = 0; round < 6; round++) begin
      random_traffic($urandom_range(400, 30));
      pulse_write_reset(reset_length());
      await_reopen(1'b1, "write reset");
    end
    random_traffic(100);
  endtask

  task automatic scenario_read_reset();
    for (int round = 0; round < 6; round++) begin
      random_traffic($urandom_range(400, 30));
      pulse_read_reset(reset_length());
      await_reopen(1'b1, "read reset");
    end
    random_traffic(100);
  endtask

  task automatic scenario_both_resets();
    for (int round = 0; round < 8; round++) begin
      random_traffic($urandom_range(300, 30));
      case (round % 4)
        0: fork
             pulse_write_reset(reset_length());
             begin #(write_period * $urandom_range(5)); pulse_read_reset(reset_length()); end
           join
        1: fork
             pulse_read_reset(reset_length());
             begin #(read_period * $urandom_range(5)); pulse_write_reset(reset_length()); end
           join
        2: begin
             async_pause(slow_period());
             write_reset_in = 1'b1;
             read_reset_in  = 1'b1;
             flush_seen  = write_flushing || read_flushing;
             #(slow_period() * $urandom_range(40, 1));
             write_reset_in = 1'b0;
             read_reset_in  = 1'b0;
           end
        default: fork
             pulse_write_reset(1);
             pulse_read_reset(1);
           join
      endcase
      await_reopen(1'b1, "overlapping resets");
    end
    random_traffic(100);
  endtask

  // Each reset follows another in the first cycle after it ends, with the
  // writer and reader ready for an access in that cycle.
  task automatic scenario_back_to_back();
    int first_writes_before = first_cycle_writes;
    for (int round = 0; round < 8; round++) begin
      random_traffic($urandom_range(200, 30));
      valid_percent = 100;
      ready_percent = 100;
      case (round % 4)
        0: begin
             pulse_write_reset(reset_length());
             @(posedge write_clk);
             pulse_write_reset($urandom_range(3, 1));
           end
        1: begin
             pulse_write_reset(reset_length());
             @(posedge read_clk);
             pulse_read_reset($urandom_range(3, 1));
           end
        2: begin
             pulse_read_reset(reset_length());
             @(posedge write_clk);
             pulse_write_reset($urandom_range(3, 1));
           end
        default: begin
             pulse_read_reset(reset_length());
             await_reopen(1'b1, "first reset");
             if ($urandom_range(1)) begin
               @(posedge write_clk);
               pulse_write_reset(1);
             end else begin
               @(posedge read_clk);
               pulse_read_reset(1);
             end
           end
      endcase
      await_reopen(1'b1, "reset after reset");
    end
    if (first_cycle_writes == first_writes_before)
      error("first access", "no word was offered on the first open edge after any flush");
    random_traffic(100);
  endtask

  // A write reset while the reader holds read_hold in the middle of a unit:
  // the unit is finished intact before the read side blocks. In every fifth
  // round the unit is placed four words before the pointers wrap, so the
  // reader is still inside it when the write side's flush begins.
  task automatic scenario_hold();
    realtime limit;
    whole_units   = 1'b1;
    abort_percent = 0;
    pulse_percent = 0;
    for (int round = 0; round < 10; round++) begin
      hold_enable   = 1'b1;
      writer_enable = 1'b1;
      valid_percent = $urandom_range(100, 60);
      ready_percent = $urandom_range(40, 15);
      repeat ($urandom_range(200, 20)) @(posedge read_clk);

      // Drain, then the writer puts whole units in the FIFO while the reader
      // waits, so that the unit it holds is complete.
      limit = $realtime + 200.0 * slow_period() + 8.0 * DEPTH * slow_period();
      writer_pause  = 1'b1;
      ready_percent = 100;
      while (!(writer_idle && committed.size() == 0) && $realtime < limit) @(posedge read_clk);
      if (round % 5 == 1) begin
        // fillers up to four words before the pointers wrap
        filler_words = (4 * DEPTH - 4 - pointer_words % (2 * DEPTH)) % (2 * DEPTH);
        unit_budget  = filler_words + 1;
      end else unit_budget = 2;
      writer_pause = 1'b0;
      while (unit_budget != 0 && $realtime < limit) @(posedge write_clk);
      ready_percent = 0;
      while (!writer_idle && $realtime < limit) @(posedge write_clk);

      ready_percent = $urandom_range(40, 15);
      limit = $realtime + 200.0 * slow_period() + 8.0 * DEPTH * slow_period();
      while (!read_hold && $realtime < limit) @(posedge read_clk);
      if (!read_hold || !writer_idle) begin
        error("hold", "the reader never held a whole unit");
        writer_pause = 1'b0;
        unit_budget  = -1;
        continue;
      end
      case (round % 5)
        3:       pulse_read_reset(reset_length());
        4:       fork pulse_write_reset($urandom_range(20, 1)); pulse_read_reset($urandom_range(20, 1)); join
        default: pulse_write_reset($urandom_range(20, 1));
      endcase
      writer_pause = 1'b0;
      unit_budget  = -1;
      await_reopen(1'b0, "reset during read_hold");
    end
    whole_units = 1'b0;
    drain();
  endtask

  // The write clock stops during its reset: the read side stays blocked and
  // both recover once the clock runs again.
  task automatic scenario_write_clock_stop();
    int edges;
    for (int round = 0; round < 4; round++) begin
      random_traffic($urandom_range(300, 30));
      edges = (round == 1) ? $urandom_range(2, 1) : $urandom_range(8, 3);
      async_pause(write_period);
      write_reset_in = 1'b1;
      flush_seen  = write_flushing || read_flushing;
      repeat (edges) @(posedge write_clk);
      @(negedge write_clk);
      write_clock_on = 1'b0;
      repeat (6) @(posedge read_clk);
      for (int i = 0; i < 300; i++) begin
        @(posedge read_clk);
        if (edges >= 3 && !read_flushing) error("blocked", "read side left its flush with the write clock stopped");
        if (read_valid && read_ready && edges >= 3) error("blocked", "read taken with the write clock stopped");
      end
      if (round == 2) begin
        // release seen only once the clock returns
        write_reset_in = 1'b0;
        #(read_period * 37.0);
        write_clock_on = 1'b1;
      end else begin
        write_clock_on = 1'b1;
        repeat ($urandom_range(10, 1)) @(posedge write_clk);
        async_pause(write_period);
        write_reset_in = 1'b0;
      end
      await_reopen(edges >= 3, "write clock stopped in reset");
    end
    random_traffic(200);
  endtask

  task automatic scenario_read_clock_stop();
    int edges;
    for (int round = 0; round < 4; round++) begin
      random_traffic($urandom_range(300, 30));
      edges = (round == 1) ? $urandom_range(2, 1) : $urandom_range(8, 3);
      async_pause(read_period);
      read_reset_in = 1'b1;
      flush_seen = write_flushing || read_flushing;
      repeat (edges) @(posedge read_clk);
      @(negedge read_clk);
      read_clock_on = 1'b0;
      repeat (6) @(posedge write_clk);
      for (int i = 0; i < 300; i++) begin
        @(posedge write_clk);
        if (edges >= 3 && !write_flushing) error("blocked", "write side left its flush with the read clock stopped");
        if (write_valid && write_ready && edges >= 3) error("blocked", "write taken with the read clock stopped");
      end
      read_clock_on = 1'b1;
      repeat ($urandom_range(10, 1)) @(posedge read_clk);
      async_pause(read_period);
      read_reset_in = 1'b0;
      await_reopen(edges >= 3, "read clock stopped in reset");
    end
    random_traffic(200);
  endtask

  // TEST SEQUENCE
  localparam int PAIRS = 4;
  localparam int SCENARIOS = 8;
  real   pair_write [PAIRS] = '{8.0, 10.0, 4.0, 37.0};
  real   pair_read  [PAIRS] = '{10.0, 10.0005, 37.0, 4.0};
  string scenario_names [SCENARIOS] = '{"traffic", "write_reset", "read_reset", "both_resets",
                                        "back_to_back", "hold", "write_clock_stop", "read_clock_stop"};

  task automatic run_test(input int pair, input int scenario);
    test_name   = $sformatf("%s/%0.4f:%0.4f", scenario_names[scenario], pair_write[pair], pair_read[pair]);
    test_errors = 0;
    printed.delete();
    pair_index  = pair;
    write_period = pair_write[pair];
    read_period  = pair_read[pair];
    abort_percent = COMMIT ? 15 : 0;
    pulse_percent = 5;
    repeat (4) @(posedge write_clk);
    case (scenario)
      0: scenario_traffic();
      1: scenario_write_reset();
      2: scenario_read_reset();
      3: scenario_both_resets();
      4: scenario_back_to_back();
      5: scenario_hold();
      6: scenario_write_clock_stop();
      default: scenario_read_clock_stop();
    endcase
    drain();
    if (test_errors == 0) passed++;
    else failed++;
    $display("%s %s %s: %0d errors, %0d words read, %0d flushed, at %0.0f us",
             test_errors == 0 ? "PASS" : "FAIL", NAME, test_name, test_errors, words_read, words_flushed, $realtime / 1000.0);
  endtask

  bit start = 1'b0;

  initial begin
    wait (start);
    // configuration values see reset, so the first flush runs at start
    #(40.0);
    write_reset_in = 1'b0;
    read_reset_in  = 1'b0;
    test_name = "start";
    await_reopen(1'b1, "start");

    // errors from configuration to the first reopen
    if (test_errors == 0) passed++;
    else failed++;
    $display("%s %s start: %0d errors", test_errors == 0 ? "PASS" : "FAIL", NAME, test_errors);

    for (int pair = 0; pair < PAIRS; pair++)
      for (int scenario = 0; scenario < SCENARIOS; scenario++)
        run_test(pair, scenario);
    if (flushing_level_errors == 0) passed++;
    else failed++;
    $display("%s %s levels_while_flushing: %0d errors over all tests",
             flushing_level_errors == 0 ? "PASS" : "FAIL", NAME, flushing_level_errors);
    finished = 1'b1;
  end

endmodule
