// Dual-clock FIFO with Gray pointers and a two-sided flush on either domain's reset.
module cdc_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 4,
  parameter bit COMMIT     = 1'b0,
  parameter bit RELEASE_ON_TAKE = 1'b0,  // writer sees a word as read once taken, not once fetched
  // Only synthesis reads the storage style.
  /* verilator lint_off UNUSEDPARAM */
  parameter string RAM_STYLE = "auto"    // "block" puts the storage in EBR
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_commit,
  input  logic                  write_abort,
  output logic                  write_ready,
  output logic [DEPTH_LOG2:0]   write_free,
  output logic                  write_flushing,

  input  logic                  read_clk,
  input  logic                  read_reset,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  read_ready,
  input  logic                  read_hold,
  output logic [DEPTH_LOG2:0]   read_level,
  output logic                  read_flushing
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;
  localparam logic [PW-1:0] GRAY_DEPTH = PW'(3 * DEPTH / 2);   // to_gray(x + DEPTH) ^ to_gray(x)

  // Flush states in Gray order, so that the other side's two-flop copy is
  // always a state that this side really held. Bit 0 set means FLUSH or
  // WAIT, bit 1 set means WAIT or DONE.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] FLUSH = 2'b01;
  localparam logic [1:0] WAIT  = 2'b11;
  localparam logic [1:0] DONE  = 2'b10;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] storage [DEPTH];

  // Pointers and flush states take their first value at configuration and
  // are never cleared by a domain reset, which could reach the other side
  // before it reaches this one. Each side keeps its pointers in both binary
  // and Gray code, so it never converts its own pointer.
  logic [PW-1:0] fetch_pointer  = '0;
  logic [PW-1:0] read_gray      = '0;
  logic [PW-1:0] release_gray   = '0;   // Gray count of words taken
  logic [1:0]    read_state     = RUN;

  // WRITE SIDE
  logic [PW-1:0] write_pointer  = '0;
  logic [PW-1:0] write_gray     = '0;
  logic [PW-1:0] commit_pointer = '0;
  logic [PW-1:0] commit_gray    = '0;
  logic [1:0]    write_state    = RUN;
  logic          write_room     = 1'b0;
  logic          write_blocked  = 1'b0;
  logic [PW-1:0] write_space    = '0;
  logic [1:0]    read_state_at_write;
  logic [PW-1:0] read_gray_at_write;
  logic          write_reset_seen;
  logic          write_take;
  logic          write_clear;
  logic          committing;
  logic          aborting;
  logic [1:0]    write_state_next;
  logic [PW-1:0] write_advance;
  logic [PW-1:0] write_advance_gray;
  logic [PW-1:0] read_limit;
  logic [PW-1:0] read_limit_gray;

  sync_level #(.WIDTH(1), .INIT(1'b1)) write_reset_sync (.clk(write_clk), .in(write_reset), .out(write_reset_seen));
  sync_level #(.WIDTH(2)) read_state_sync (.clk(write_clk), .in(read_state), .out(read_state_at_write));
  sync_level #(.WIDTH(PW)) read_pointer_sync (
    .clk(write_clk), .in(RELEASE_ON_TAKE ? release_gray : read_gray), .out(read_gray_at_write)
  );

  // Room and free count are registered from next values and forced to zero
  // outside RUN, so write_ready needs no gate and write_free lags only the
  // read pointer.
  assign write_ready    = write_room;
  assign write_free     = write_space;
  assign write_flushing = write_blocked;
  assign write_take     = write_valid && write_room;

  // Flush state
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      RUN:     if (write_reset_seen || read_state_at_write[0]) write_state_next = FLUSH;
      FLUSH:   if (read_state_at_write[0]) write_state_next = WAIT;
      WAIT:    if (!write_reset_seen && read_state_at_write[1]) write_state_next = DONE;
      default: if (!write_reset_seen && read_state_at_write != WAIT) write_state_next = RUN;
    endcase
  end

  // The pointers are kept through FLUSH, because the reader may still be
  // finishing a cell from them, cleared on leaving it and held clear until
  // both sides have left WAIT.
  assign write_clear = write_state_next[1];

  // Pointer and commit. A commit outside RUN would publish words that the
  // flush must drop. Every sum is formed from registers, so that write_take,
  // which arrives late, only enables and selects.
  assign committing         = !COMMIT || (write_commit && write_state == RUN);
  assign aborting           = COMMIT && write_abort && !write_commit;
  assign write_advance      = write_pointer + PW'(1);
  assign write_advance_gray = to_gray(write_advance);

  // Adding the depth to the read pointer only inverts its top bit, and its
  // top two bits in Gray code.
  assign read_limit      = from_gray(read_gray_at_write) ^ PW'(DEPTH);
  assign read_limit_gray = read_gray_at_write ^ GRAY_DEPTH;

  always_ff @(posedge write_clk)
    if (write_take) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clk) begin
    write_state <= write_state_next;

    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (aborting) begin
      write_pointer <= commit_pointer;
      write_gray    <= commit_gray;
    end else if (write_take) begin
      write_pointer <= write_advance;
      write_gray    <= write_advance_gray;
    end

    // Without COMMIT the commit point moves with every take.
    if (write_clear) begin
      commit_pointer <= '0;
      commit_gray    <= '0;
    end else if (committing && (COMMIT || write_take)) begin
      commit_pointer <= write_take ? write_advance : write_pointer;
      commit_gray    <= write_take ? write_advance_gray : write_gray;
    end

    // Room after a take is judged from the free count of the cycle before,
    // which keeps the carry chain off write_take, and room after an abort
    // from the pointer before it. Either may understate for one cycle. The
    // free count stays exact, so that a writer can add it to its own count
    // of words not yet committed.
    write_blocked <= (write_state_next != RUN);
    if (write_state_next != RUN) begin
      write_room  <= 1'b0;
      write_space <= '0;
    end else begin
      write_room  <= write_take ? write_space > PW'(1) : write_gray != read_limit_gray;
      write_space <= read_limit + ~(aborting ? commit_pointer : write_pointer) + PW'(aborting || !write_take);
    end
  end

  // READ SIDE
  logic [1:0]    write_state_at_read;
  logic [PW-1:0] commit_gray_at_read;
  logic          read_reset_seen;
  logic          output_valid = 1'b0;
  logic          read_blocked = 1'b0;
  logic [PW-1:0] read_count   = '0;
  logic          available;
  logic          fetch;
  logic          read_take;
  logic          read_clear;
  logic [1:0]    read_state_next;
  logic [PW-1:0] fetch_advance;

  sync_level #(.WIDTH(1), .INIT(1'b1)) read_reset_sync (.clk(read_clk), .in(read_reset), .out(read_reset_seen));
  sync_level #(.WIDTH(2)) write_state_sync (.clk(read_clk), .in(write_state), .out(write_state_at_read));
  sync_level #(.WIDTH(PW)) commit_pointer_sync (.clk(read_clk), .in(commit_gray), .out(commit_gray_at_read));

  // The output register is emptied on leaving RUN, so read_valid needs no gate.
  assign available     = (read_gray != commit_gray_at_read) && !read_blocked;
  assign read_valid    = output_valid;
  assign read_take     = output_valid && read_ready;
  assign fetch         = available && (!output_valid || read_take);
  assign read_level    = read_count;
  assign read_flushing = read_blocked;

  // Flush state. A reader in the middle of a cell finishes it before the
  // port blocks, unless its own domain is the one in reset.
  always_comb begin
    read_state_next = read_state;
    case (read_state)
      RUN:     if (read_reset_seen || (write_state_at_read[0] && !read_hold)) read_state_next = FLUSH;
      FLUSH:   if (write_state_at_read[0]) read_state_next = WAIT;
      WAIT:    if (!read_reset_seen && write_state_at_read[1]) read_state_next = DONE;
      default: if (!read_reset_seen && write_state_at_read != WAIT) read_state_next = RUN;
    endcase
  end

  assign read_clear         = read_state_next[1];
  assign fetch_advance      = fetch_pointer + PW'(1);

  always_ff @(posedge read_clk)
    if (fetch) read_data <= storage[fetch_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    read_state <= read_state_next;

    if (read_clear) begin
      fetch_pointer <= '0;
      read_gray     <= '0;
    end else if (fetch) begin
      fetch_pointer <= fetch_advance;
      read_gray     <= to_gray(fetch_advance);
    end

    // A word is released to the writer when it is taken, not when it is
    // fetched, so that a flush which drops the output register never lets
    // the writer count that word as read. The fetch pointer less the held
    // word is then the fetch pointer from before the take.
    if (read_clear) release_gray <= '0;
    else if (read_take) release_gray <= read_gray;

    // The word in the output register counts unless it is taken now, and a
    // word fetched now replaces it, so the carry is the held word alone.
    read_blocked <= (read_state_next != RUN);
    if (read_state_next != RUN) begin
      output_valid <= 1'b0;
      read_count   <= '0;
    end else begin
      output_valid <= fetch || (output_valid && !read_take);
      read_count   <= from_gray(commit_gray_at_read) - fetch_pointer + PW'(output_valid && !read_take);
    end
  end

endmodule
