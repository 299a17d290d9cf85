// Environment and properties of a small cdc_fifo, evaluated on every solver step.
module cdc_fifo_checker #(
  parameter bit COMMIT       = 1'b1,
  parameter bit RELEASE_ON_TAKE = 1'b0,
  parameter int DEPTH        = 4,
  parameter int CLOSE_LIMIT  = 3,    // own-clock edges for a port to close after the other side starts a flush
  parameter int STALL_LIMIT  = 4,    // read edges that a committed word may wait in RUN for read_valid
  parameter int REOPEN_LIMIT = 14    // rounds from the later reset release to both sides in RUN
) (
  input logic       step_clk,        // one solver step
  input logic       write_tick,      // the write clock has an edge at the end of this step
  input logic       write_reset,
  input logic       write_valid,
  input logic [1:0] write_data,
  input logic       write_commit,
  input logic       write_abort,
  input logic       write_ready,
  input logic [2:0] write_free,
  input logic       write_flushing,
  input logic       read_tick,
  input logic       read_reset,
  input logic       read_valid,
  input logic [1:0] read_data,
  input logic       read_ready,
  input logic       read_hold,
  input logic [2:0] read_level,
  input logic       read_flushing,
  input logic [1:0] write_state,
  input logic [1:0] read_state,
  input logic [2:0] read_gray_at_write   // read pointer as the writer sees it
);

  // EDGES
  // The values seen on a step are the ones that the edges at its end sample.
  // A side's leaving RUN shows on the step after its edge, and nothing can
  // cross that side's port in between.
  logic write_flushing_before = 1'b0;
  logic read_flushing_before  = 1'b0;

  always_ff @(posedge step_clk) begin
    write_flushing_before <= write_flushing;
    read_flushing_before  <= read_flushing;
  end

  wire write_take  = write_tick && write_valid && write_ready;
  wire read_take   = read_tick && read_valid && read_ready;
  wire write_leave = write_flushing && !write_flushing_before;
  wire read_leave  = read_flushing && !read_flushing_before;

  // ENVIRONMENT
  // A reset is asserted on any step and falls only after an edge of its own
  // clock has sampled it. Commit and abort never coincide.
  logic write_reset_before  = 1'b0;
  logic read_reset_before   = 1'b0;
  logic write_reset_sampled = 1'b0;
  logic read_reset_sampled  = 1'b0;

  always_ff @(posedge step_clk) begin
    write_reset_before  <= write_reset;
    read_reset_before   <= read_reset;
    write_reset_sampled <= write_reset && (write_reset_sampled || write_tick);
    read_reset_sampled  <= read_reset && (read_reset_sampled || read_tick);
  end

  always_comb begin
    if (write_reset_before && !write_reset) assume (write_reset_sampled);
    if (read_reset_before && !read_reset) assume (read_reset_sampled);
    assume (!(write_commit && write_abort));
  end

`ifdef CHECK_DATA
  // TAGGED WORDS
  // The FIFO never looks at its data, so two tagged words in a stream of
  // zeros stand for any pair of words: the solver picks which writes carry
  // tag 1 and tag 2, and 3 is never written. Each tag and a count of the
  // words held follow the flush rules below.
  //
  // The read side leaving RUN discards everything held, and the write side
  // leaving RUN drops what was not committed. A flush is complete once both
  // sides are in WAIT or DONE together, which discards everything written
  // before; the flush states are read from the FIFO for that alone. A write
  // side can reopen and flush again while the read side waits in DONE, and
  // that read side then opens too and may deliver what was committed in
  // between, so those words stay until the flush completes.
  localparam logic [2:0] ABSENT  = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] HELD    = 3'd2;
  localparam logic [2:0] TAKEN   = 3'd3;
  localparam logic [2:0] GONE    = 3'd4;

  logic [2:0] first_tag  = ABSENT;
  logic [2:0] second_tag = ABSENT;
  logic [3:0] held       = '0;   // committed and unread
  logic [3:0] pending    = '0;   // written, not committed

  wire discard_all = read_leave || (write_state[1] && read_state[1]);
  wire committing  = write_tick && !write_flushing && (!COMMIT || write_commit);
  wire aborting    = write_tick && !write_flushing && COMMIT && write_abort && !write_commit;

  always_comb begin
    assume (write_data != 2'd3);
    if (write_take && write_data == 2'd1) assume (first_tag == ABSENT);
    if (write_take && write_data == 2'd2) assume (first_tag != ABSENT && second_tag == ABSENT);
  end

  function automatic logic [2:0] tag_next(input logic [2:0] tag, input logic written, input logic read);
    logic [2:0] next;
    next = tag;
    if (read) next = TAKEN;
    if (written) next = PENDING;
    if (next == PENDING && committing) next = HELD;
    if (next == PENDING && (aborting || write_leave)) next = GONE;
    if ((next == PENDING || next == HELD) && discard_all) next = GONE;
    return next;
  endfunction

  always_ff @(posedge step_clk) begin
    logic [3:0] next_held, next_pending;
    first_tag  <= tag_next(first_tag, write_take && write_data == 2'd1, read_take && read_data == 2'd1);
    second_tag <= tag_next(second_tag, write_take && write_data == 2'd2, read_take && read_data == 2'd2);

    next_held    = held - 4'(read_take && held != 0);
    next_pending = pending + 4'(write_take && pending != 4'd15);
    if (committing) begin
      next_held    = next_held + next_pending;
      next_pending = '0;
    end
    if (aborting || write_leave) next_pending = '0;
    if (discard_all) begin
      next_held    = '0;
      next_pending = '0;
    end
    held    <= (next_held > 4'd8) ? 4'd8 : next_held;
    pending <= next_pending;
  end

  // STALLS
  // Words committed before a flush may be discarded unless the reader holds,
  // because then the cell in progress must be finished.
  logic [2:0] stall_edges = '0;

  always_ff @(posedge step_clk)
    if (read_tick)
      stall_edges <= (held != 0 && !read_flushing && !read_valid
                      && (!write_flushing || read_hold) && stall_edges != 3'd7)
                     ? stall_edges + 3'd1 : '0;

  always_comb begin
    if (read_take) begin
      assert (held != 0);
      assert (read_data != 2'd3);
      if (read_data == 2'd1) assert (first_tag == HELD);
      if (read_data == 2'd2) assert (second_tag == HELD && first_tag != HELD && first_tag != PENDING);
    end
    if (!read_flushing) assert (held + pending <= 4'(DEPTH + 1));
    assert (stall_edges <= 3'(STALL_LIMIT));
  end

  // LEVELS
  // Both counts may lag the other side but never promise more than is
  // there, and both read zero outside RUN.
  always_comb begin
    if (write_ready) assert (write_free != 0);
    if (read_valid) assert (read_level != 0);
    if (write_flushing) assert (write_free == 0);
    if (read_flushing) assert (read_level == 0);
    assert (4'(read_level) <= held);
    if (!write_flushing && !read_flushing)
      assert (5'(write_free) + 5'(held) + 5'(pending) <= 5'(DEPTH) + 5'(read_valid && !RELEASE_ON_TAKE));
  end

  // RELEASE ON TAKE
  // The writer never sees a word as read before the reader has taken it.
  // Words taken are counted from the read side's last pointer clear.
  logic [2:0] taken_words = '0;
  logic [2:0] seen_words;

  always_comb begin
    seen_words[2] = read_gray_at_write[2];
    seen_words[1] = seen_words[2] ^ read_gray_at_write[1];
    seen_words[0] = seen_words[1] ^ read_gray_at_write[0];
  end

  always_ff @(posedge step_clk)
    taken_words <= read_state[1] ? 3'd0 : taken_words + 3'(read_take);

  always_comb
    if (RELEASE_ON_TAKE && write_state == 2'b00) assert (taken_words - seen_words <= 3'(DEPTH));
`endif

`ifdef CHECK_PORTS
  // PORT CLOSING
  // After one side starts a flush, the other port closes within its own
  // CLOSE_LIMIT edges; the read side does not count edges with read_hold.
  logic       write_close_armed = 1'b0;
  logic [2:0] write_close_edges = '0;
  logic       read_close_armed  = 1'b0;
  logic [2:0] read_close_edges  = '0;

  wire [2:0] write_close_next = (write_close_edges == 3'd7) ? 3'd7 : write_close_edges + 3'd1;
  wire [2:0] read_close_next  = (read_close_edges == 3'd7) ? 3'd7 : read_close_edges + 3'd1;
  wire       write_close_late = write_close_armed && write_tick && !write_flushing
                                && write_close_next > 3'(CLOSE_LIMIT);
  wire       read_close_late  = read_close_armed && read_tick && !read_flushing && !read_hold
                                && read_close_next > 3'(CLOSE_LIMIT);

  always_ff @(posedge step_clk) begin
    if (read_leave) begin
      write_close_armed <= !write_flushing;
      write_close_edges <= '0;
    end else if (write_close_armed && write_tick) begin
      if (write_flushing) write_close_armed <= 1'b0;
      else write_close_edges <= write_close_next;
    end

    if (write_leave) begin
      read_close_armed <= !read_flushing;
      read_close_edges <= '0;
    end else if (read_close_armed && read_tick) begin
      if (read_flushing) read_close_armed <= 1'b0;
      else if (!read_hold) read_close_edges <= read_close_next;
    end
  end

  always_comb begin
    assert (!(write_ready && write_flushing));
    assert (!(read_valid && read_flushing));
    assert (!(write_close_late && write_take));
    assert (!(read_close_late && read_take));
  end
`endif

`ifdef CHECK_REOPEN
  // REOPEN
  // The clocks keep no ratio, so time is counted in rounds: a round ends
  // once each clock has had an edge, which is at most two cycles of the
  // slower clock when both run steadily. The count starts again while
  // either reset or read_hold is high.
  logic       write_ticked = 1'b0;
  logic       read_ticked  = 1'b0;
  logic [4:0] rounds       = '0;

  wire write_ticked_now = write_ticked || write_tick;
  wire read_ticked_now  = read_ticked || read_tick;

  always_ff @(posedge step_clk)
    if (write_reset || read_reset || (read_tick && read_hold)) begin
      write_ticked <= 1'b0;
      read_ticked  <= 1'b0;
      rounds       <= '0;
    end else if (write_ticked_now && read_ticked_now) begin
      write_ticked <= 1'b0;
      read_ticked  <= 1'b0;
      if (rounds != 5'd31) rounds <= rounds + 5'd1;
    end else begin
      write_ticked <= write_ticked_now;
      read_ticked  <= read_ticked_now;
    end

  always_comb
    if (rounds >= 5'(REOPEN_LIMIT)) assert (!write_flushing && !read_flushing);
`endif

endmodule
