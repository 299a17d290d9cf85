// Link framer: go-back-N sender and receiver between the PCS pairs and the link's FIFOs, with time messages.
module link_framer (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [3:0]  link_number,

  // PCS
  output logic [15:0] tx_pair_data,     // lane n in bits 8n+7:8n and in k bit n
  output logic [1:0]  tx_pair_k,
  input  logic        tx_pair_take,
  input  logic        rx_pair_valid,
  input  logic [15:0] rx_pair_data,
  input  logic [1:0]  rx_pair_k,
  input  logic        rx_pair_error,
  input  logic        link_up,

  // TX CDC FIFO, read side
  input  logic        tx_valid,
  input  logic [71:0] tx_data,          // {first, sequence[6:0], data[63:0]}
  input  logic [4:0]  tx_level,
  input  logic        tx_flushing,
  output logic        tx_ready,
  output logic        tx_hold,

  // ack and replay handshake to the core, write side
  output logic        pointer_valid,
  output logic [15:0] pointer_data,     // {kind[1:0], ack[6:0], top[6:0]}
  input  logic        pointer_ready,
  output logic        framer_up,        // to the core through a synchronizer

  // RX cell FIFO, write side
  output logic        rx_write_valid,
  output logic [63:0] rx_write_data,
  output logic        rx_write_commit,
  output logic        rx_write_abort,
  input  logic        rx_write_ready,
  input  logic [9:0]  rx_write_free,
  input  logic        rx_write_flushing,

  // status and events
  output logic        xoff_sent,
  output logic        xoff_received,
  output logic        ack_ignored,      // strobe: an ack beyond the cells sent

  // time messages
  input  logic         time_send_valid,
  input  logic [127:0] time_send_body,    // byte 0 in bits 127:120
  output logic         time_receive_valid,
  output logic [127:0] time_receive_body,

  // registers
  input  logic        snapshot,
  input  logic        snapshot_clear,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status
);

  localparam logic [1:0] POINT_ACK    = 2'd0;
  localparam logic [1:0] POINT_REWIND = 2'd1;
  localparam logic [1:0] POINT_SYNC   = 2'd2;

  localparam logic [8:0] REPLAY_CYCLES = 9'd500;

  // The replay timer steps a 9-bit LFSR (x^9 + x^5 + 1, period 511) instead
  // of counting, which saves its carry chain. It expires at the state that
  // lies REPLAY_CYCLES - 1 steps after the seed.
  localparam logic [8:0] REPLAY_SEED = 9'd1;

  function automatic logic [8:0] lfsr_step(input logic [8:0] state);
    return {state[7:0], state[8] ^ state[4]};
  endfunction

  function automatic logic [8:0] lfsr_after(input int steps);
    logic [8:0] state;
    state = REPLAY_SEED;
    for (int i = 0; i < steps; i++) state = lfsr_step(state);
    return state;
  endfunction

  localparam logic [8:0] REPLAY_LAST = lfsr_after(int'(REPLAY_CYCLES) - 1);

  // SESSION
  // A session runs from link up to link down. framer_up stays low for at
  // least 64 cycles after a link down, which covers the synchronizer and
  // the FIFO latency, so that the core sees every down and no entry of the
  // old session reaches either side once the next one starts. The same
  // counter then gives a new session 15 cycles to settle.
  logic       session;
  logic       session_start;
  logic [6:0] session_count;
  logic       settled;

  // The count stops at 64 out of a session and at 15 in one, so that a
  // single bit or the low four bits tell when it gets there.
  assign session_start = link_up && !session && session_count[6];
  assign settled       = &session_count[3:0];
  assign framer_up     = session;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      session       <= 1'b0;
      session_count <= 7'd0;
    end else begin
      if (!link_up)           session <= 1'b0;
      else if (session_start) session <= 1'b1;

      if (!link_up || session_start)                            session_count <= 7'd0;
      else if (session ? !settled : !session_count[6])            session_count <= session_count + 7'd1;
    end

  // RECEIVE PATH
  logic       header_valid;
  logic       header_xoff;
  logic [6:0] header_ack;
  logic       frame_accepted;
  logic       crc_error;
  logic       sequence_drop;
  logic       full_drop;
  logic [6:0] expected;
  logic       room;
  logic [9:0] write_free;           // rx_write_free, registered to cut the path through the FIFO
  logic [3:0] pending_then;
  logic [6:0] expected_then;
  logic [6:0] room_then;
  logic [3:0] pending_words;
  logic [6:0] session_room;         // 64 less the cells accepted in the session, down to 0

  // The first stage of the ack count is held through a flush at its last
  // values before it, because the FIFO reports no free space while it
  // flushes and the last cell taken by the merge may not have reached the
  // ack yet.
  logic flush_ending;
  logic flushing_before;

  assign flush_ending = flushing_before && !rx_write_flushing;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) flushing_before <= 1'b0;
    else            flushing_before <= rx_write_flushing;

  always_ff @(posedge link_clk)
    if (!rx_write_flushing) begin
      write_free    <= rx_write_free;
      pending_then  <= pending_words;
      expected_then <= expected;
      room_then     <= session_room;
    end

  assign room = |write_free[9:3];

  link_framer_receive receive (
    .link_clk          (link_clk),
    .link_reset        (link_reset),
    .enable            (session),
    .rx_pair_valid     (rx_pair_valid),
    .rx_pair_data      (rx_pair_data),
    .rx_pair_k         (rx_pair_k),
    .rx_pair_error     (rx_pair_error),
    .expected_sequence (expected),
    .room              (room),
    .fifo_write_valid  (rx_write_valid),
    .fifo_write_data   (rx_write_data),
    .fifo_write_commit (rx_write_commit),
    .fifo_write_abort  (rx_write_abort),
    .fifo_write_ready  (rx_write_ready),
    .header_valid      (header_valid),
    .header_xoff       (header_xoff),
    .header_ack        (header_ack),
    .frame_accepted    (frame_accepted),
    .crc_error         (crc_error),
    .sequence_drop     (sequence_drop),
    .full_drop         (full_drop),
    .time_valid        (time_receive_valid),
    .time_body         (time_receive_body)
  );

  // RECEIVER ACK AND XOFF
  // Cells in the RX FIFO are counted from its free space, less the words of
  // a frame not yet committed, rounding a part cell up, so ack never passes
  // a cell that the merge has not read in full and never moves back. The
  // count takes four register stages, and every other term goes along
  // with it, so that ack is taken at one instant. The unread cells are 64
  // less the larger of the free cells and the room left in the session, so
  // ack is expected plus 64 plus that larger count, modulo 128.
  logic [6:0] expected_later, expected_last;
  logic [6:0] room_later;
  logic [6:0] free_cells;
  logic [6:0] larger;
  logic [6:0] ack_out;
  logic       xoff_out;
  logic [2:0] ack_wait;             // cycles until the stages hold the present state
  logic       xoff_above;           // 48 cells or more
  logic       xoff_below;           // 40 cells or fewer

  assign xoff_above = free_cells <= 7'd16;
  assign xoff_below = free_cells >= 7'd24;

  always_ff @(posedge link_clk)
    if (!session || rx_write_commit || rx_write_abort || rx_write_flushing) pending_words <= 4'd0;
    else if (rx_write_valid && rx_write_ready)                               pending_words <= pending_words + 4'd1;

  always_ff @(posedge link_clk) begin
    free_cells     <= 7'((write_free + 10'(pending_then)) >> 3);
    expected_later <= expected_then;
    room_later     <= room_then;
    larger         <= (free_cells > room_later) ? free_cells : room_later;
    expected_last  <= expected_later;
  end

  // Session state is cleared synchronously while out of a session. The link
  // reset clears session asynchronously, so this clear covers the reset
  // too.
  always_ff @(posedge link_clk)
    if (!session) begin
      expected     <= 7'd0;
      session_room <= 7'd64;
      ack_out      <= 7'd0;
      xoff_out     <= 1'b0;
      ack_wait     <= 3'd4;
    end else if (flush_ending) begin
      // A flush with the link still up (core reset) loses the unread cells,
      // so expect them again from the oldest unacknowledged one. The ack has
      // been kept up through the flush from the held counts.
      expected     <= ack_out;
      session_room <= 7'd64;
      ack_wait     <= 3'd4;
    end else begin
      // A commit in the cycle that a flush begins is not taken.
      if (frame_accepted && !rx_write_flushing) begin
        expected <= expected + 7'd1;
        if (session_room != 7'd0) session_room <= session_room - 7'd1;
      end
      if (ack_wait != 3'd0) begin
        ack_wait <= ack_wait - 3'd1;
      end else begin
        ack_out <= {~expected_last[6], expected_last[5:0]} + larger;
        if (xoff_above)      xoff_out <= 1'b1;
        else if (xoff_below) xoff_out <= 1'b0;
      end
    end

  assign xoff_sent = xoff_out;

  // SENDER
  // next_sequence is the cell to send next, top is one past the highest
  // sent, acked is the far end's last ack. next_sequence lies in acked..top.
  logic [6:0] next_sequence;
  logic [6:0] top;
  logic [6:0] acked;
  logic       xoff_in;
  logic [8:0] replay_timer;         // LFSR state, see REPLAY_LAST
  logic       replay;
  logic       frame_start;
  logic       frame_busy;
  logic       cell_take;
  logic       head_wanted;
  logic       discard;

  // A received header is checked against the window one cycle later. Headers
  // are at least two pairs apart, and a forward move of top or next_sequence
  // in between does no harm. A replay in between moves next_sequence back to
  // acked, so the ack then passes it whenever it is new. Checked against the
  // old next_sequence, such an ack would leave next_sequence behind acked,
  // and every cell would be discarded from then on.
  logic       ack_seen;
  logic       ack_seen_xoff;
  logic [6:0] ack_seen_value;
  logic [6:0] ack_offset;
  logic       ack_in_window;
  logic       ack_new;
  logic       ack_passes_next;
  logic       ack_valid;
  logic       ack_moves;
  logic       ack_passes;
  logic       replayed;             // replay on the cycle before

  // Each window test is the borrow of one subtraction, so that it maps onto
  // a carry chain directly behind the one of ack_offset.
  logic [7:0] window_margin;        // negative for an ack beyond the cells sent
  logic [7:0] next_margin;          // negative for an ack past the next frame

  assign ack_offset    = header_ack - acked;
  assign window_margin = {1'b0, 7'(top - acked)} - {1'b0, ack_offset};
  assign next_margin   = {1'b0, 7'(next_sequence - acked)} - {1'b0, ack_offset};

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      ack_seen <= 1'b0;
      replayed <= 1'b0;
    end else begin
      ack_seen <= session && header_valid;
      replayed <= replay;
    end

  always_ff @(posedge link_clk) begin
    ack_seen_xoff   <= header_xoff;
    ack_seen_value  <= header_ack;
    ack_in_window   <= !window_margin[7];
    ack_new         <= ack_offset != 7'd0;
    ack_passes_next <= next_margin[7];
  end

  assign ack_valid   = session && ack_seen && ack_in_window;
  assign ack_moves   = ack_valid && ack_new;
  assign ack_passes  = ack_valid && (replayed ? ack_new : ack_passes_next);
  assign ack_ignored = session && ack_seen && !ack_in_window;

  assign replay = session && !xoff_in && acked != top && !ack_moves && replay_timer == REPLAY_LAST;

  always_ff @(posedge link_clk)
    if (!session) begin
      next_sequence <= 7'd0;
      top           <= 7'd0;
      acked         <= 7'd0;
      xoff_in       <= 1'b0;
      replay_timer  <= REPLAY_SEED;
    end else begin
      if (ack_seen) xoff_in <= ack_seen_xoff;

      // a replay first, then catching up with ack, then the frame started
      if (frame_start) begin
        if (next_sequence == top) top <= top + 7'd1;
      end
      if (replay) begin
        next_sequence <= acked;
      end else if (ack_passes) begin
        next_sequence <= ack_seen_value;
      end else if (frame_start) begin
        next_sequence <= next_sequence + 7'd1;
      end
      if (ack_valid) acked <= ack_seen_value;

      if (acked == top || xoff_in || ack_moves || replay) replay_timer <= REPLAY_SEED;
      else                                                replay_timer <= lfsr_step(replay_timer);
    end

  assign xoff_received = xoff_in;

  // CELLS FROM THE TX CDC FIFO
  // Entries other than the first word of the next cell are dropped, which
  // is how a rewind takes effect without a flush of the FIFO.
  assign head_wanted = tx_valid && tx_data[71] && tx_data[70:64] == next_sequence;
  assign discard     = tx_valid && !frame_busy && !(session && head_wanted);
  assign tx_ready    = cell_take || discard;

  // Whether the head may start a frame is registered, to keep the frame
  // start off a long path. It is not taken on the cycle after the head or
  // next_sequence has changed, which costs at most an idle set, and the
  // head must still be there, since a flush can take it without a read.
  logic cell_ready;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) cell_ready <= 1'b0;
    else            cell_ready <= head_wanted && |tx_level[4:3] && !xoff_in && !tx_ready
                                  && !frame_start && !replay && !ack_passes;
  assign tx_hold     = frame_busy || frame_start;

  link_framer_transmit transmit (
    .link_clk      (link_clk),
    .link_reset    (link_reset),
    .enable        (session),
    .cell_ready    (cell_ready && tx_valid),
    .cell_valid    (tx_valid),
    .cell_first    (tx_data[71]),
    .cell_sequence (tx_data[70:64]),
    .cell_data     (tx_data[63:0]),
    .cell_take     (cell_take),
    .frame_start   (frame_start),
    .frame_busy    (frame_busy),
    .time_valid    (time_send_valid),
    .time_body     (time_send_body),
    .xoff          (xoff_out),
    .ack           (ack_out),
    .tx_pair_data  (tx_pair_data),
    .tx_pair_k     (tx_pair_k),
    .tx_pair_take  (tx_pair_take)
  );

  // POINTERS TO THE CORE
  // A sync gives the core the session's ack and top at its start and after
  // a flush of the crossings, a rewind asks the core to read again from ack,
  // and an ack frees entries. The sync waits for the session to settle, so
  // that the core sees framer_up first.
  logic       sync_pending;
  logic       rewind_pending;
  logic [6:0] reported_ack;
  logic       flushed;

  always_comb begin
    pointer_valid = 1'b0;
    pointer_data  = {POINT_ACK, acked, top};
    if (session && sync_pending) begin
      pointer_valid = settled;
      pointer_data  = {POINT_SYNC, acked, top};
    end else if (session && rewind_pending) begin
      pointer_valid = 1'b1;
      pointer_data  = {POINT_REWIND, acked, top};
    end else if (session && reported_ack != acked) begin
      pointer_valid = 1'b1;
    end
  end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      sync_pending   <= 1'b0;
      rewind_pending <= 1'b0;
      reported_ack   <= 7'd0;
      flushed        <= 1'b0;
    end else begin
      flushed <= tx_flushing;
      if (pointer_valid && pointer_ready) begin
        if (pointer_data[15:14] == POINT_SYNC) sync_pending <= 1'b0;
        else                                   rewind_pending <= 1'b0;
        reported_ack <= acked;
      end
      if (replayed) rewind_pending <= 1'b1;
      if (session_start || (flushed && !tx_flushing)) begin
        sync_pending   <= 1'b1;
        rewind_pending <= 1'b0;
        reported_ack   <= 7'd0;
      end
      if (!session && !session_start) begin
        sync_pending   <= 1'b0;
        rewind_pending <= 1'b0;
      end
    end

  // REGISTERS
  link_framer_registers registers (
    .link_clk       (link_clk),
    .link_reset     (link_reset),
    .link_number    (link_number),
    .frame_sent     (frame_start),
    .frame_received (frame_accepted),
    .crc_error      (crc_error),
    .sequence_drop  (sequence_drop),
    .full_drop      (full_drop),
    .replay         (replay),
    .snapshot       (snapshot),
    .snapshot_clear (snapshot_clear),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_status     (reg_status)
  );

  logic unused;
  assign unused = ^{tx_level[2:0], window_margin[6:0], next_margin[6:0]};

endmodule
