// Core side of one link: TX ring, its reader and re-spray, and the link's clock crossings.

// The domain resets also enter the crossings' synchronizers, as the flush requires.
/* verilator lint_off SYNCASYNCNET */
module link_queue (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [3:0]  link_number,

  // cells from the spray, core domain
  input  logic        cell_valid,
  input  logic        cell_first,
  input  logic [63:0] cell_data,
  output logic        cell_ready,

  // re-spray to the spray, core domain
  output logic        respray_pending,
  input  logic        respray_ready,
  output logic        respray_valid,
  output logic        respray_first,
  output logic [63:0] respray_data,
  output logic        queue_up,         // taking cells of a live session
  input  logic        respray_blocked,  // no other enabled link is up

  // RX cell FIFO to the merge, core domain
  output logic        merge_valid,
  output logic [63:0] merge_data,
  input  logic        merge_ready,
  input  logic        merge_hold,
  output logic [9:0]  merge_level,

  // TX CDC FIFO to the framer, link domain
  output logic        tx_valid,
  output logic [71:0] tx_data,      // {first, sequence[6:0], data[63:0]}
  input  logic        tx_ready,
  input  logic        tx_hold,
  output logic [4:0]  tx_level,
  output logic        tx_flushing,

  // ack and replay handshake from the framer, link domain
  input  logic        pointer_valid,
  input  logic [15:0] pointer_data,
  output logic        pointer_ready,
  input  logic        framer_up,

  // RX cell FIFO from the framer, link domain
  input  logic        rx_write_valid,
  input  logic [63:0] rx_write_data,
  input  logic        rx_write_commit,
  input  logic        rx_write_abort,
  output logic        rx_write_ready,
  output logic [9:0]  rx_write_free,
  output logic        rx_write_flushing,

  // registers, core domain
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

  localparam logic [1:0] POINT_REWIND = 2'd1;
  localparam logic [1:0] POINT_SYNC   = 2'd2;

  logic link_up;                    // framer_up through the synchronizer

  // POINTERS
  // Sequence numbers are 7 bits and a ring slot is a sequence's low 6 bits.
  // ack_point..write_point are the cells held and read_point is the next
  // cell into the TX CDC FIFO. While down, ack_point is the next cell to
  // re-spray, since a re-sprayed cell is no longer held.
  logic       up;                   // session in step with the framer
  logic [6:0] ack_point;
  logic [6:0] read_point;
  logic [6:0] write_point;
  logic [6:0] ring_cells;
  logic [6:0] unsent_cells;

  assign ring_cells   = write_point - ack_point;
  assign unsent_cells = write_point - read_point;

  // RING WRITE
  logic [2:0] write_word;
  logic       receiving;
  logic [2:0] word_in;
  logic       write_last;
  logic       in_progress;

  assign word_in     = cell_first ? 3'd0 : write_word;
  assign write_last  = cell_valid && word_in == 3'd7;
  assign in_progress = receiving || cell_valid;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      write_word <= 3'd0;
      receiving  <= 1'b0;
    end else if (cell_valid) begin
      write_word <= word_in + 3'd1;
      receiving  <= word_in != 3'd7;
    end

  // A cell may start one or two cycles after ready is seen, so ready
  // counts the cell being received and the spray never has two in flight.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) cell_ready <= 1'b0;
    else            cell_ready <= up && link_up
                                  && !ring_cells[6] && !(in_progress && &ring_cells[5:0])
                                  && unsent_cells[6:3] == 4'd0 && !(in_progress && &unsent_cells[2:0]);

  // RING
  logic        ring_read;
  logic [8:0]  ring_read_address;
  logic [63:0] ring_read_data;

  link_queue_ring ring (
    .core_clk      (core_clk),
    .write_enable  (cell_valid),
    .write_address ({write_point[5:0], word_in}),
    .write_data    (cell_data),
    .read_enable   (ring_read),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  // POINTER MESSAGES
  // A message is held in a register before it is acted on. While down,
  // messages are dropped until a sync of the next session arrives, and the
  // sync waits until the ring has been re-sprayed.
  logic        pointer_read_valid;
  logic [15:0] pointer_read_data;
  logic        pointer_read_ready;
  logic        held;
  logic [15:0] held_data;
  logic [1:0]  message_kind;
  logic [6:0]  message_ack;
  logic [6:0]  message_point;
  logic        message;
  logic        message_in_ring;
  logic        ack_passes_read;
  logic        sync_waiting;
  logic        take_sync;

  logic        respray_active;
  logic [2:0]  respray_word;
  logic        respray_left;
  logic        dropping;
  logic        drop;

  assign message_kind  = held_data[15:14];
  assign message_ack   = held_data[13:7];
  assign message_point = held_data[6:0];

  assign respray_left = respray_active || ring_cells != 7'd0;
  assign sync_waiting = held && !up && link_up && message_kind == POINT_SYNC;
  assign take_sync    = sync_waiting && !respray_left && !in_progress;
  assign message      = held && up && link_up && message_kind != POINT_SYNC && message_in_ring;

  assign pointer_read_ready = !held;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)                     held <= 1'b0;
    else if (!held)                     held <= pointer_read_valid;
    else if (!sync_waiting || take_sync) held <= 1'b0;

  // The checks against the pointers are made as the message is taken. Only
  // messages change ack_point, and read_point and write_point can only have
  // grown in the cycle between. A stale check can then at worst move
  // read_point back to ack, and the framer drops the cells read again. Both
  // checks count back from the write point, so they share one subtraction.
  logic [6:0] behind_write;          // cells from the arriving ack to the write point

  assign behind_write = write_point - pointer_read_data[13:7];

  always_ff @(posedge core_clk)
    if (!held) begin
      held_data       <= pointer_read_data;
      message_in_ring <= behind_write <= ring_cells;
      ack_passes_read <= behind_write < unsent_cells;
    end

  // A link that comes up again before its ring could be re-sprayed, because
  // no other link was up, drops the rest of the ring and counts it. The drop
  // waits out a re-spray grant that may already be on its way, and a cell
  // still being written, so that one drop takes the whole ring.
  assign drop = dropping && !respray_active && !respray_ready && !in_progress;
  assign queue_up = up;

  // READER
  logic       reader_active;
  logic [6:0] reader_cell;
  logic [2:0] reader_word;
  logic       reader_start;
  logic       issued;
  logic       issued_first;
  logic [6:0] issued_cell;
  logic       tx_write_ready;
  logic [4:0] tx_write_free;

  assign reader_start = up && link_up && !reader_active && !issued
                        && read_point != write_point && tx_write_ready && |tx_write_free[4:3];

  // POINTER UPDATES
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      up          <= 1'b0;
      ack_point   <= 7'd0;
      read_point  <= 7'd0;
      write_point <= 7'd0;
      dropping    <= 1'b0;
    end else begin
      if (write_last) write_point <= write_point + 7'd1;

      if (up && !link_up) begin
        up <= 1'b0;
      end else if (take_sync) begin
        up          <= 1'b1;
        ack_point   <= message_ack;
        read_point  <= message_ack;
        write_point <= message_point;
      end else if (message) begin
        // A replay restarts the reader at ack, which travels with it. A
        // sequence of its own could be passed by ack and alias the write point.
        ack_point <= message_ack;
        if (message_kind == POINT_REWIND || ack_passes_read) read_point <= message_ack;
        else if (reader_start)                               read_point <= read_point + 7'd1;
      end else if (reader_start) begin
        read_point <= read_point + 7'd1;
      end

      // re-spray while down
      if (!up && respray_active && respray_word == 3'd7) ack_point <= ack_point + 7'd1;
      dropping <= !drop && sync_waiting && respray_left && respray_blocked;
      if (drop) ack_point <= write_point;
    end

  // READ PORT
  // The reader owns the ring's read port while up, the re-spray while down.
  assign ring_read         = up ? reader_active : 1'b1;
  assign ring_read_address = up ? {reader_cell[5:0], reader_word}
                                : {ack_point[5:0], respray_active ? respray_word : 3'd0};

  // READER TO THE TX CDC FIFO
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      reader_active <= 1'b0;
      reader_cell   <= 7'd0;
      reader_word   <= 3'd0;
      issued        <= 1'b0;
      issued_first  <= 1'b0;
      issued_cell   <= 7'd0;
    end else begin
      issued       <= up && reader_active;
      issued_first <= reader_word == 3'd0;
      issued_cell  <= reader_cell;
      if (!up) begin
        reader_active <= 1'b0;
      end else if (reader_start) begin
        reader_active <= 1'b1;
        reader_cell   <= read_point;
        reader_word   <= 3'd0;
      end else if (reader_active) begin
        reader_word <= reader_word + 3'd1;
        if (reader_word == 3'd7) reader_active <= 1'b0;
      end
    end

  logic        tx_write_valid;
  logic [71:0] tx_write_data;

  assign tx_write_valid = issued && up;
  assign tx_write_data  = {issued_first, issued_cell, ring_read_data};

  // RE-SPRAY
  // A grant in cycle c starts the cell in c+1, so the read address rests on
  // the header of the next cell and pending already looks past the cell
  // being sent.
  logic       respray_start;
  logic       respray_cell;
  logic [6:0] respray_dropped;

  assign respray_pending = !up && !dropping && (respray_active ? ring_cells != 7'd1 : ring_cells != 7'd0);
  assign respray_start   = respray_ready && !up && !respray_active && ring_cells != 7'd0;
  assign respray_cell    = respray_start;
  assign respray_data    = ring_read_data;
  // While down, the ring's count is the count of cells not yet re-sprayed.
  assign respray_dropped = drop ? ring_cells : 7'd0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      respray_active <= 1'b0;
      respray_word   <= 3'd0;
      respray_valid  <= 1'b0;
      respray_first  <= 1'b0;
    end else begin
      respray_valid <= respray_start || respray_active;
      respray_first <= respray_start;
      if (respray_start) begin
        respray_active <= 1'b1;
        respray_word   <= 3'd1;
      end else if (respray_active) begin
        respray_word <= respray_word + 3'd1;
        if (respray_word == 3'd7) respray_active <= 1'b0;
      end
    end

  // CROSSINGS
  logic [3:0] unused_flushing;
  logic [1:0] unused_pointer_free;
  logic [1:0] unused_pointer_level;

  cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(4), .RAM_STYLE("block")) tx_fifo (
    .write_clk      (core_clk),
    .write_reset    (core_reset),
    .write_valid    (tx_write_valid),
    .write_data     (tx_write_data),
    .write_commit   (1'b0),
    .write_abort    (1'b0),
    .write_ready    (tx_write_ready),
    .write_free     (tx_write_free),
    .write_flushing (unused_flushing[0]),
    .read_clk       (link_clk),
    .read_reset     (link_reset),
    .read_valid     (tx_valid),
    .read_data      (tx_data),
    .read_ready     (tx_ready),
    .read_hold      (tx_hold),
    .read_level     (tx_level),
    .read_flushing  (tx_flushing)
  );


  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(1)) pointer_fifo (
    .write_clk      (link_clk),
    .write_reset    (link_reset),
    .write_valid    (pointer_valid),
    .write_data     (pointer_data),
    .write_commit   (1'b0),
    .write_abort    (1'b0),
    .write_ready    (pointer_ready),
    .write_free     (unused_pointer_free),
    .write_flushing (unused_flushing[1]),
    .read_clk       (core_clk),
    .read_reset     (core_reset),
    .read_valid     (pointer_read_valid),
    .read_data      (pointer_read_data),
    .read_ready     (pointer_read_ready),
    .read_hold      (1'b0),
    .read_level     (unused_pointer_level),
    .read_flushing  (unused_flushing[2])
  );

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9), .COMMIT(1'b1), .RELEASE_ON_TAKE(1'b1)) rx_fifo (
    .write_clk      (link_clk),
    .write_reset    (link_reset),
    .write_valid    (rx_write_valid),
    .write_data     (rx_write_data),
    .write_commit   (rx_write_commit),
    .write_abort    (rx_write_abort),
    .write_ready    (rx_write_ready),
    .write_free     (rx_write_free),
    .write_flushing (rx_write_flushing),
    .read_clk       (core_clk),
    .read_reset     (core_reset),
    .read_valid     (merge_valid),
    .read_data      (merge_data),
    .read_ready     (merge_ready),
    .read_hold      (merge_hold),
    .read_level     (merge_level),
    .read_flushing  (unused_flushing[3])
  );

  sync_level framer_up_sync (
    .clk (core_clk),
    .in  (framer_up),
    .out (link_up)
  );

  // REGISTERS
  logic [6:0] fifo_cells;

  assign fifo_cells = merge_level[9:3] + 7'(|merge_level[2:0]);

  link_queue_registers registers (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .link_number    (link_number),
    .ring_cells     (ring_cells),
    .fifo_cells     (fifo_cells),
    .respray_cell   (respray_cell),
    .respray_dropped (respray_dropped),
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
  assign unused = ^{unused_flushing, unused_pointer_free, unused_pointer_level, tx_write_free[2:0]};

endmodule
