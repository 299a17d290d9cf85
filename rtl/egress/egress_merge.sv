// Header check, slot classification and buffer write of each merged cell.
module egress_merge (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [31:0]   tick,
  input  logic [15:0]   latency,
  input  logic [15:0]   reorder_window,
  input  logic [3:0]    reorder_depth,
  input  logic [31:0]   channel_enable,
  input  logic [3*32-1:0] channel_words,

  // cells from the FIFOs, eight words on eight cycles
  input  logic          word_valid,
  input  logic [2:0]    word_index,
  input  logic [63:0]   word_data,
  input  logic          header_next,
  input  logic [4:0]    channel_next,

  // channel state kept by playout
  input  logic [3*32-1:0]  channel_state,
  input  logic [31:0]      in_play,
  output logic [4:0]    view_address,
  output logic [4:0]    view_address_next,    // view_address of the next cycle
  input  logic [15:0]   view_sequence_read,   // read at view_address, a cycle later
  input  logic [10:0]   view_position_read,
  input  logic [8:0]    view_pages_read,
  input  logic [8:0]    view_staged_read,
  input  logic [3:0]    view_advances_read,
  input  logic [8:0]    view_limit_read,      // P for positions past the next wrap

  // requests to playout and the NCOs
  output logic          arm_valid,
  output logic [4:0]    arm_channel,
  output logic          start_valid,
  output logic [4:0]    start_channel,
  output logic [15:0]   set_sequence,         // read point of the arm or the start
  output logic [10:0]   set_position,
  output logic [16:0]   start_due,            // low bits of the due tick of the first cell
  output logic [31:0]   arm_select,           // one-hot copy of the arm
  output logic [31:0]   start_select,         // and of the start
  output logic [31:0]   window_rearm_select,  // a window that ends in a re-arm
  output logic          stored_valid,
  output logic          dropped_valid,
  output logic [4:0]    run_channel,

  // page table port A, slot table port A and the buffer
  output logic          table_valid,
  output logic [12:0]   table_index,
  input  logic [7:0]    table_page,
  output logic          slot_write,
  output logic [10:0]   slot_address,
  input  logic          slot_valid,
  output logic          write_capture,        // the cell's words are all in write_cell
  output logic          write_valid,          // the cell is stored, the cycle after its capture
  output logic [10:0]   write_slot,
  output logic [8*72-1:0] write_cell,

  // CHANNEL_STATE reads
  input  logic          status_request,
  input  logic [4:0]    status_channel,
  output logic          status_valid,
  output logic [2:0]    status_state,
  output logic [15:0]   status_sequence,

  // events
  output logic          cell_merged,
  output logic          header_error,
  output logic          disabled_drop,
  output logic          drop_valid,
  output logic [1:0]    drop_kind,          // 0 late, 1 early, 2 duplicate
  output logic [4:0]    drop_channel
);

  localparam logic [2:0] DISABLED = 3'd0;
  localparam logic [2:0] ARMED    = 3'd1;
  localparam logic [2:0] WINDOW   = 3'd2;
  localparam logic [2:0] PLAYING  = 3'd3;
  localparam logic [2:0] CLEARING = 3'd4;

  // A header enters at stage 0 and is decided at stage 8, when the last
  // payload word has arrived. The decision reads the channel's state again at
  // stage 7, so that read point moves made while the cell was classified are
  // seen: a cell the read point has passed, or whose first word is in play,
  // is late, and so is a cell of a window that ended behind it. A wrap that
  // changes the ring's size leaves a cell where it was classified, because a
  // position past the wrap was tested against the size that the wrap takes.
  // The decision is registered, and at stage 9 the cell's valid bit is set
  // and the whole cell, all eight rows at once, goes to the buffer.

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

  // STAGES
  // at[k] is high while the header of a cell is at stage k.
  logic [8:0]  at;
  logic [4:0]  channel_at [2:8];      // channel of the header at stage k

  assign at[0] = word_valid && word_index == 3'd0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) at[8:1] <= '0;
    else            at[8:1] <= at[7:0];

  // CHANNEL VIEW
  // One gathered view of a channel serves the header at stage 0, the second
  // read at stage 7 and the host's CHANNEL_STATE reads, which take the
  // cycles the cells leave free. The channel is chosen a cycle ahead, so the
  // gather starts from a register.
  logic [4:0]  view_channel;
  logic [31:0] view_select;
  logic        status_turn;
  logic [2:0]  view_state;
  logic [15:0] view_sequence;
  logic [10:0] view_position;
  logic [8:0]  view_pages;
  logic [8:0]  view_staged;
  logic [3:0]  view_advances;
  logic        view_in_play;
  logic [2:0]  view_words;
  logic        view_enable;
  logic        view_kept;
  logic        view_for_status;

  assign view_channel = header_next ? channel_next : at[6] ? channel_at[6] : status_channel;
  assign view_address_next = view_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      view_select  <= '0;
      view_address <= '0;
      status_turn  <= 1'b0;
    end else begin
      view_select  <= 32'd1 << view_channel;
      view_address <= view_channel;
      status_turn  <= status_request && !header_next && !at[6];
    end

  // READ POINT KEPT
  // A channel that has been through Clearing keeps its read point for the
  // band test at its next arming. After a reset or a disable there is no
  // read point to keep, so the first cell arms at its own sequence less R.
  logic [31:0] kept;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) kept <= '0;
    else
      for (int c = 0; c < 32; c++)
        if (channel_state[3*c +: 3] == DISABLED)      kept[c] <= 1'b0;
        else if (channel_state[3*c +: 3] == CLEARING) kept[c] <= 1'b1;

  always_ff @(posedge core_clk) begin
    logic [2:0]  state_gather;
    logic        play_gather;
    logic [2:0]  words_gather;
    logic        enable_gather;
    logic        kept_gather;
    state_gather    = '0;
    play_gather     = 1'b0;
    words_gather    = '0;
    enable_gather   = 1'b0;
    kept_gather     = 1'b0;
    for (int c = 0; c < 32; c++) begin
      state_gather    = state_gather    | ({3{view_select[c]}}  & channel_state[3*c +: 3]);
      play_gather     = play_gather     | (view_select[c] & in_play[c]);
      words_gather    = words_gather    | ({3{view_select[c]}}  & channel_words[3*c +: 3]);
      enable_gather   = enable_gather   | (view_select[c] & channel_enable[c]);
      kept_gather     = kept_gather     | (view_select[c] & kept[c]);
    end
    view_state    <= state_gather;
    view_in_play  <= play_gather;
    view_words    <= words_gather;
    view_enable   <= enable_gather;
    view_kept     <= kept_gather;
  end

  // playout registers its part of the view
  assign view_sequence = view_sequence_read;
  assign view_position = view_position_read;
  assign view_pages    = view_pages_read;
  assign view_staged   = view_staged_read;
  assign view_advances = view_advances_read;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      view_for_status <= 1'b0;
      status_valid    <= 1'b0;
      status_state    <= '0;
      status_sequence <= '0;
    end else begin
      view_for_status <= status_turn;
      status_valid    <= view_for_status;
      status_state    <= view_state;
      status_sequence <= view_sequence;
    end

  // STAGE 0: header and its check
  logic [63:8] header;
  logic [7:0]  header_crc_high;
  logic [7:0]  header_crc_low;
  logic [7:0]  header_check;
  logic        check_ok;

  // The CRC is linear, so it is registered as the parts of the upper and
  // lower halves of the header and joined in the compare, for timing.
  always_ff @(posedge core_clk)
    if (at[0]) begin
      header          <= word_data[63:8];
      header_crc_high <= crc8({word_data[63:36], 28'd0});
      header_crc_low  <= crc8({28'd0, word_data[35:8]});
      header_check    <= word_data[7:0];
    end

  assign check_ok = (header_crc_high ^ header_crc_low) == header_check;

  logic [4:0]  cell_channel;
  logic [15:0] cell_sequence;
  logic [2:0]  cell_words;
  logic [31:0] cell_stamp;

  assign cell_channel  = header[63:59];
  assign cell_sequence = header[58:43];
  assign cell_words    = header[42:40];
  assign cell_stamp    = header[39:8];

  logic [31:0] select_at_two;        // channel_at[2], one-hot

  always_ff @(posedge core_clk) begin
    channel_at[2] <= cell_channel;
    select_at_two <= 32'd1 << cell_channel;
    for (int k = 3; k <= 8; k++) channel_at[k] <= channel_at[k-1];
  end

  // A start needs its first cell due at least this many ticks after the
  // sweep's check.
  localparam logic [31:0] START_MARGIN = 32'd16;

  // STAGE 1: read point
  logic [2:0]  first_state;
  logic        first_kept;
  logic [15:0] first_sequence;        // the kept one when armed
  logic [15:0] arm_low;               // cell sequence less R
  logic [10:0] first_position;
  logic [8:0]  first_pages;
  logic [8:0]  first_limit;
  logic [3:0]  first_advances;
  logic        header_bad;
  logic        was_disabled;
  logic [10:0] offset;
  logic [31:0] due;
  logic        already_due;           // tick of this stage at or past due
  logic [31:0] due_margin;            // due less the start margin, from stage 3
  logic [31:0] tick_now;
  logic [31:0] tick_margin;           // tick_now plus the start margin

  always_ff @(posedge core_clk) begin
    tick_now    <= tick;
    tick_margin <= tick + START_MARGIN;
    if (at[1]) begin
      first_state    <= view_state;
      first_kept     <= view_kept;
      first_advances <= view_advances;
      header_bad     <= !check_ok || cell_words != view_words || cell_words == 3'd0;
      was_disabled   <= !view_enable || view_state == DISABLED;
      due            <= cell_stamp + 32'(latency);
      already_due    <= $signed(tick - cell_stamp - 32'(latency)) >= 0;
      first_sequence <= view_sequence;
      arm_low        <= cell_sequence - 16'(reorder_depth);
      if (view_state == ARMED) begin
        // this cell arms the channel into a fresh ring
        first_position <= '0;
        first_pages    <= view_staged;
        first_limit    <= view_staged;
      end else begin
        first_position <= view_position;
        first_pages    <= view_pages;
        first_limit    <= view_limit_read;
      end
    end
  end

  // STAGE 2: offset, late, early, ring position, and arming
  // The offset is taken here rather than beside the read of the channel
  // view, whose block RAM output leaves no time for the subtraction. An
  // arming cell is placed at the reorder depth, or nearer where the kept
  // read point is later than its sequence less R. Its offset is under 16,
  // so its early test and position need no adder and are chosen last.
  logic [15:0] offset_now;
  logic        arming;
  logic        behind_kept;          // 1 to 2,048 behind the kept read point
  logic        keep_point;
  logic [3:0]  arm_offset;
  logic        is_late;
  logic        is_early;
  logic        is_clearing;
  logic        offset_small;         // under 16, so the read point may reach it within the stages
  logic [11:0] position_raw;
  logic [11:0] ring_size;

  assign offset_now  = cell_sequence - first_sequence;
  assign ring_size   = {first_pages, 3'b000};
  assign arming      = first_state == ARMED;
  assign behind_kept = first_kept && offset_now[15:11] == 5'h1F;
  assign keep_point  = first_kept && offset_now[15:4] == 12'd0 && offset_now[3:0] < reorder_depth;
  assign arm_offset  = keep_point ? offset_now[3:0] : reorder_depth;

  // Past the next wrap a cell is early from the staged size on, once the
  // read point has wrapped since the size was staged.
  logic [12:0] wrap_end;

  assign wrap_end = {1'b0, first_pages, 3'b000} + {1'b0, first_limit, 3'b000} - {2'b00, first_position};

  always_ff @(posedge core_clk)
    if (at[2]) begin
      offset       <= arming ? 11'(arm_offset) : offset_now[10:0];
      is_late      <= arming ? behind_kept || already_due
                             : offset_now[15] || (first_state == WINDOW && already_due);
      is_early     <= arming ? first_pages == 9'd1 && arm_offset[3]
                             : !offset_now[15] && (16'(ring_size) <= offset_now || 16'(wrap_end) <= offset_now);
      is_clearing  <= first_state == CLEARING;
      offset_small <= offset_now[15:4] == 12'd0;
      due_margin   <= due - START_MARGIN;
      position_raw <= arming ? 12'(arm_offset) : {1'b0, first_position} + {1'b0, offset_now[10:0]};
    end

  logic [15:0] arm_sequence;
  logic [31:0] arm_end;
  logic        arm_next;

  // The kept read point's test comes last, after the subtraction, and the
  // channel is decoded a stage early, to keep the arm's fan-out short.
  logic arm_candidate;

  assign arm_candidate = at[2] && arming && !header_bad && !was_disabled && !already_due;
  assign arm_next      = arm_candidate && !behind_kept;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      arm_valid    <= 1'b0;
      arm_channel  <= '0;
      arm_sequence <= '0;
      arm_select   <= '0;
    end else begin
      arm_valid    <= arm_next;
      arm_channel  <= channel_at[2];
      arm_sequence <= keep_point ? first_sequence : arm_low;
      arm_select   <= select_at_two & {32{arm_next}};
    end

  // the window's end, from the tick of the arm
  always_ff @(posedge core_clk) arm_end <= tick + 32'(reorder_window);

  // STAGE 3: one conditional wrap
  logic [10:0] position;

  always_ff @(posedge core_clk)
    if (at[3]) position <= (position_raw >= ring_size) ? 11'(position_raw - ring_size) : position_raw[10:0];

  // STAGE 4 TO 6: the page, then the slot's valid bit
  logic [10:0] slot;

  assign table_valid = at[4];
  assign table_index = {channel_at[4], position[10:3]};
  assign slot        = {table_page, position[2:0]};

  always_ff @(posedge core_clk)
    if (at[6]) write_slot <= slot;

  // WINDOW RECORD
  // The lowest cell stored in the window, kept as the start it would make
  // (its sequence, its offset as the ring position, its due tick), with the
  // window's end. Written by an arming and by a stored cell, never both in
  // one cycle, and read for each header at stage 0 and by the window sweep.
  // The record is in block RAM, so its address is chosen a cycle ahead and
  // registered. The read passes a write on the same edge through, as the
  // distributed RAM did. The write is registered beside the read and the
  // addresses are compared after the edge, because the address arrives late
  // from the FIFO mux.
  (* ram_style = "block", no_rw_check *)
  logic [91:0] window_record [32];   // {end, found, offset, due, sequence}
  logic [4:0]  sweep_channel;
  logic        sweep_skip;
  logic [4:0]  record_address;
  logic [4:0]  record_address_held;
  logic [91:0] record_stored;
  logic [91:0] record_read;
  logic        record_write;
  logic [4:0]  record_channel;
  logic [91:0] record_data;
  logic        record_write_held;
  logic [4:0]  record_channel_held;
  logic [91:0] record_data_held;

  assign record_address = header_next ? channel_next : (sweep_skip || core_reset) ? sweep_channel : sweep_channel + 5'd1;

  always_ff @(posedge core_clk) begin
    if (record_write) window_record[record_channel] <= record_data;
    record_stored       <= window_record[record_address];
    record_address_held <= record_address;
    record_write_held   <= record_write;
    record_channel_held <= record_channel;
    record_data_held    <= record_data;
  end

  assign record_read = (record_write_held && record_channel_held == record_address_held) ? record_data_held : record_stored;

  // The cell takes its channel's record at stage 0 and every write of it up
  // to the decision. Reading it this early leaves the port to the sweep in
  // the cycle of a start whose arm could meet it.
  logic [4:0]  note_channel;         // of the header at stage 0, or of the cell in stages 1 to 7
  logic        note_write;
  logic [91:48] note_record;
  logic        window_found;
  logic [10:0] window_offset;
  logic [31:0] window_end;

  // The channel is registered a cycle ahead from the FIFO mux, as the record
  // address is, so that the write compare starts from a register.
  always_ff @(posedge core_clk) note_channel <= header_next ? channel_next : at[0] ? word_data[63:59] : cell_channel;

  assign note_write   = record_write && record_channel == note_channel;
  assign note_record  = note_write ? record_data[91:48] : record_read[91:48];

  always_ff @(posedge core_clk)
    if (at[0] || note_write) begin
      window_end    <= note_record[91:60];
      window_found  <= note_record[59];
      window_offset <= note_record[58:48];
    end

  // WINDOW CLOSE
  // The sweep closes a window with a request, and the start or re-arm is
  // issued in the next cycle. A cell decided from the request on is not in
  // the start. If it was classified in the window it is placed against the
  // start instead: late below the start's offset and stored at its own
  // position above it, because that position does not change. At a re-arm
  // it is late. The cell in stages 0 to 7 notes a close of its channel, and
  // the decision adds a request in its own cycle. An issue in that cycle
  // need not be checked. Its request was noted a cycle before with the same
  // offset, because a write that could change the offset would come from a
  // cell of the same channel two cycles ahead.
  logic        request_valid;
  logic [4:0]  request_channel;
  logic        request_rearm;
  logic [10:0] request_offset;
  logic        issue_valid;
  logic        issue_rearm;
  logic [15:0] start_sequence;
  logic [10:0] start_position;
  logic        note_request;
  logic        note_issue;
  logic        close_seen;
  logic        close_rearm;
  logic [10:0] close_offset;

  assign note_request = request_valid && request_channel == note_channel;
  assign note_issue   = issue_valid && start_channel == note_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      close_seen   <= 1'b0;
      close_rearm  <= 1'b0;
      close_offset <= '0;
    end else if (at[0] || note_request || note_issue) begin
      close_seen   <= note_request || note_issue;
      close_rearm  <= note_request ? request_rearm : issue_rearm;
      close_offset <= note_request ? request_offset : start_position;
    end

  // STAGE 8: decision
  logic [3:0]  moved;
  logic        passed;
  logic        at_read_point;
  logic        close_request;
  logic        closed;
  logic        cut_noted;
  logic        cut_now;
  logic        window_closed;
  logic        window_cut;
  logic [2:0]  expected_state;
  logic        state_changed;
  logic        decide;
  logic        store;
  logic        late_now;
  logic        duplicate;
  logic        cell_disabled;
  logic        eligible;             // stored or counted as a drop

  assign close_request = request_valid && request_channel == channel_at[8];
  assign closed        = close_seen || close_request;

  assign decide        = at[8];
  assign moved         = view_advances - first_advances;
  assign passed        = first_state == PLAYING && offset_small && offset[3:0] < moved;
  assign at_read_point = first_state == PLAYING && offset_small && offset[3:0] == moved && view_in_play;
  assign window_closed = first_state == WINDOW && closed;
  assign cut_noted     = close_seen && (close_rearm || offset < close_offset);
  assign cut_now       = close_request && (request_rearm || offset < request_offset);
  assign window_cut    = first_state == WINDOW && (cut_noted || cut_now);
  assign expected_state = (first_state == ARMED) ? WINDOW : first_state;
  assign state_changed = window_closed ? window_cut || (view_state != WINDOW && view_state != PLAYING) : view_state != expected_state;
  assign cell_disabled = !header_bad && was_disabled;
  assign late_now      = is_late || passed || state_changed || (at_read_point && !slot_valid);
  assign duplicate     = !late_now && !is_early && slot_valid;
  assign eligible      = decide && !header_bad && !cell_disabled && !is_clearing;
  assign store         = eligible && !late_now && !is_early && !slot_valid;

  // The whole cell waits in its own register, one word per row.
  logic [7:0]  encoded_check;
  logic [71:0] cell_word [8];

  egress_secded_encoder encoder (.data(word_data), .check(encoded_check));

  always_ff @(posedge core_clk)
    if (word_valid) cell_word[word_index] <= {encoded_check, word_data};

  always_comb
    for (int k = 0; k < 8; k++) write_cell[72*k +: 72] = cell_word[k];

  logic        lowest_write;
  logic [4:0]  lowest_channel;
  logic [91:0] lowest_data;
  logic        lowest_soon_check;     // due within the margin of the check in the write's cycle
  logic        lowest_soon_request;   // and of the check a cycle before

  assign write_capture = at[8];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      write_valid  <= 1'b0;
      lowest_write <= 1'b0;
    end else begin
      write_valid  <= store;
      lowest_write <= store && view_state == WINDOW && !closed && (!window_found || offset[10:0] < window_offset);
    end

  always_ff @(posedge core_clk) begin
    lowest_channel <= channel_at[8];
    lowest_data    <= {window_end, 1'b1, offset[10:0], due, cell_sequence};
    lowest_soon_check   <= $signed(due_margin - tick) < 0;
    lowest_soon_request <= $signed(due_margin - tick_now) < 0;
  end

  assign slot_write   = write_valid;
  assign slot_address = write_valid ? write_slot : slot;

  // An arm and a new lowest cell never fall in one cycle.
  always_comb begin
    record_write   = lowest_write;
    record_channel = lowest_channel;
    record_data    = lowest_data;
    if (arm_valid) begin
      record_write   = 1'b1;
      record_channel = arm_channel;
      record_data    = {arm_end, 60'd0};
    end
  end

  // EVENTS
  // Cells of a clearing channel are dropped without a count.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      cell_merged   <= 1'b0;
      header_error  <= 1'b0;
      disabled_drop <= 1'b0;
      drop_valid    <= 1'b0;
      drop_kind     <= '0;
      drop_channel  <= '0;
      stored_valid  <= 1'b0;
      dropped_valid <= 1'b0;
      run_channel   <= '0;
    end else begin
      cell_merged   <= decide;
      header_error  <= decide && header_bad;
      disabled_drop <= decide && cell_disabled;
      drop_valid    <= eligible && (late_now || is_early || duplicate);
      drop_kind     <= late_now ? 2'd0 : is_early ? 2'd1 : 2'd2;
      drop_channel  <= channel_at[8];
      stored_valid  <= store;       // at stage 9 with the write
      dropped_valid <= eligible && (late_now || is_early);
      run_channel   <= channel_at[8];
    end

  // WINDOW SWEEP
  // Each channel's record is read in turn, checked in the next cycle, and a
  // request made in the cycle after that. A new lowest cell written in any of
  // those cycles replaces the sweep's copy, so the start holds every cell
  // decided before the request. An arm in those cycles needs no such care,
  // because the channel is then still armed in the cycle whose state the
  // check takes. A window closes once its end has passed and a cell is
  // stored. The start needs that cell due at least START_MARGIN ticks after
  // the check, or the channel re-arms. The margin also keeps the first grant
  // after every decision made against the window, so the read point has not
  // moved at those decisions.
  //
  // The sweep reads in every cycle but that of a header at stage 0, whose
  // read takes the port. An arm falls in the cycle of an issue only if its
  // header was at stage 0 in the cycle of the read, so the two never meet on
  // the read point bus.
  logic        sweep_read;
  logic [4:0]  sweep_read_channel;
  logic [91:0] sweep_record;
  logic [2:0]  sweep_state;
  logic        forward_read;
  logic        forward_check;
  logic        forward_request;
  logic        check_ended;
  logic        check_soon;

  assign sweep_skip = at[0];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      sweep_channel      <= '0;
      sweep_read         <= 1'b0;
      sweep_read_channel <= '0;
    end else begin
      sweep_read         <= !sweep_skip;
      sweep_read_channel <= sweep_channel;
      if (!sweep_skip) sweep_channel <= sweep_channel + 5'd1;
    end

  // read
  assign forward_read = lowest_write && lowest_channel == sweep_channel;

  always_ff @(posedge core_clk)
    if (!sweep_skip) sweep_record <= forward_read ? lowest_data : record_read;

  // The state is taken a cycle before the check. A channel that has left its
  // window by the issue ignores a start.
  always_ff @(posedge core_clk) begin
    logic [2:0] gathered;
    gathered = '0;
    for (int c = 0; c < 32; c++)
      if (sweep_channel == 5'(c)) gathered = channel_state[3*c +: 3];
    sweep_state <= gathered;
  end

  // check
  // A new lowest cell keeps the window's end, so only found, the start and
  // the margin test come from the write.
  assign forward_check = lowest_write && lowest_channel == sweep_read_channel;
  assign check_ended   = $signed(tick_now - sweep_record[91:60]) >= 0;
  assign check_soon    = $signed(sweep_record[47:16] - tick_margin) < 0;

  logic [15:0] request_sequence;
  logic [16:0] request_due;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) request_valid <= 1'b0;
    else            request_valid <= sweep_read && sweep_state == WINDOW && (sweep_record[59] || forward_check)
                                  && check_ended;

  always_ff @(posedge core_clk) begin
    request_channel  <= sweep_read_channel;
    request_rearm    <= forward_check ? lowest_soon_check : check_soon;
    request_offset   <= forward_check ? lowest_data[58:48] : sweep_record[58:48];
    request_sequence <= forward_check ? lowest_data[15:0] : sweep_record[15:0];
    request_due      <= forward_check ? lowest_data[32:16] : sweep_record[32:16];
  end

  // request
  logic        final_rearm;
  logic [31:0] request_bit;

  assign forward_request = lowest_write && lowest_channel == request_channel;
  assign final_rearm     = forward_request ? lowest_soon_request : request_rearm;
  assign request_bit     = 32'd1 << request_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      start_valid         <= 1'b0;
      issue_valid         <= 1'b0;
      start_select        <= '0;
      window_rearm_select <= '0;
    end else begin
      start_valid         <= request_valid && !final_rearm;
      issue_valid         <= request_valid;
      start_select        <= (request_valid && !final_rearm) ? request_bit : 32'd0;
      window_rearm_select <= (request_valid && final_rearm) ? request_bit : 32'd0;
    end

  always_ff @(posedge core_clk) begin
    start_channel  <= request_channel;
    issue_rearm    <= final_rearm;
    start_sequence <= forward_request ? lowest_data[15:0] : request_sequence;
    start_position <= forward_request ? lowest_data[58:48] : request_offset;
    start_due      <= forward_request ? lowest_data[32:16] : request_due;
  end

  assign set_sequence = arm_valid ? arm_sequence : start_sequence;
  assign set_position = arm_valid ? 11'd0 : start_position;

endmodule
