// Parser of received cell frames, time messages and idle sets, writing accepted cells to the RX cell FIFO.
module link_framer_receive (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        enable,

  // PCS
  input  logic        rx_pair_valid,
  input  logic [15:0] rx_pair_data,    // lane 0 in bits 7:0
  input  logic [1:0]  rx_pair_k,
  input  logic        rx_pair_error,

  // acceptance, decided on the link header pair
  input  logic [6:0]  expected_sequence,
  input  logic        room,

  // RX cell FIFO write side
  output logic        fifo_write_valid,
  output logic [63:0] fifo_write_data,
  output logic        fifo_write_commit,
  output logic        fifo_write_abort,
  input  logic        fifo_write_ready,

  // events, one-cycle strobes
  output logic        header_valid,    // link header of a frame or idle set that checked
  output logic        header_xoff,
  output logic [6:0]  header_ack,
  output logic        frame_accepted,
  output logic        crc_error,
  output logic        sequence_drop,
  output logic        full_drop,

  // time message with a good CRC, one cycle
  output logic         time_valid,
  output logic [127:0] time_body       // byte 0 in bits 127:120
);

  localparam logic [7:0] COM = 8'hBC;  // K28.5
  localparam logic [7:0] SCF = 8'hFB;  // K27.7
  localparam logic [7:0] STM = 8'hF7;  // K23.7
  localparam logic [5:0] LAST_PAIR = 6'd34;
  localparam logic [5:0] LAST_TIME_PAIR = 6'd9;

  // INPUT REGISTER
  // The pair is classified on its way into the register, which keeps the
  // symbol compares off the paths that start from it.
  logic        pair_valid;
  logic [15:0] pair_data;
  logic [7:0]  lane0, lane1;
  logic        is_scf, is_stm, is_com, is_data;
  logic        both_k;

  assign lane0  = pair_data[7:0];
  assign lane1  = pair_data[15:8];
  assign both_k = !rx_pair_error && rx_pair_k == 2'b11;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) pair_valid <= 1'b0;
    else            pair_valid <= rx_pair_valid && enable;

  always_ff @(posedge link_clk)
    if (rx_pair_valid) begin
      pair_data <= rx_pair_data;
      is_scf    <= both_k && rx_pair_data == {SCF, SCF};
      is_stm    <= both_k && rx_pair_data == {STM, STM};
      is_com    <= both_k && rx_pair_data == {COM, COM};
      is_data   <= !rx_pair_error && rx_pair_k == 2'b00;
    end

  // PARSER
  typedef enum logic [1:0] {HUNT, IDLE_SET, FRAME, TIME} state_t;

  state_t      state;
  logic [5:0]  index;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        crc_second;          // lane 1 byte still to go into the CRC
  logic        accepting;
  logic        sequence_ok;
  logic [143:0] pairs;               // received pairs, the latest in bits 15:0
  logic         frame_cut;
  logic         start;
  logic         body_pair;
  logic         crc_good;

  assign frame_cut = pair_valid && (state == FRAME || state == TIME) && !is_data;
  assign start     = pair_valid && enable && (is_scf || is_stm);
  assign body_pair = pair_valid && enable && is_data && (state == FRAME || state == TIME);
  assign crc_good  = {lane0, lane1} == crc;

  always_ff @(posedge link_clk or posedge link_reset) begin
    if (link_reset) begin
      state             <= HUNT;
      crc_second        <= 1'b0;
      accepting         <= 1'b0;
      fifo_write_valid  <= 1'b0;
      fifo_write_commit <= 1'b0;
      fifo_write_abort  <= 1'b0;
      header_valid      <= 1'b0;
      frame_accepted    <= 1'b0;
      crc_error         <= 1'b0;
      sequence_drop     <= 1'b0;
      full_drop         <= 1'b0;
      time_valid        <= 1'b0;
    end else begin
      fifo_write_valid  <= 1'b0;
      fifo_write_commit <= 1'b0;
      fifo_write_abort  <= 1'b0;
      header_valid      <= 1'b0;
      frame_accepted    <= 1'b0;
      crc_error         <= 1'b0;
      sequence_drop     <= 1'b0;
      full_drop         <= 1'b0;
      time_valid        <= 1'b0;

      // Pairs are at least two cycles apart, so the CRC takes lane 0 on the
      // pair's cycle and lane 1 on the next.
      crc_second <= body_pair;

      // a flush in mid-frame loses the words written so far
      if (accepting && !fifo_write_ready) accepting <= 1'b0;

      if (!enable) begin
        state            <= HUNT;
        accepting        <= 1'b0;
        fifo_write_abort <= accepting;
      end else if (pair_valid) begin
        if (frame_cut) begin
          crc_error        <= 1'b1;
          accepting        <= 1'b0;
          fifo_write_abort <= accepting;
        end

        if (is_scf) begin
          state <= FRAME;
        end else if (is_stm) begin
          state <= TIME;
        end else if (is_com) begin
          state <= IDLE_SET;
        end else if (state == IDLE_SET) begin
          state        <= HUNT;
          header_valid <= is_data && lane1 == ~lane0;
        end else if (state == TIME && is_data) begin
          if (index == LAST_TIME_PAIR) begin
            state      <= HUNT;
            time_valid <= crc_good;
            crc_error  <= !crc_good;
          end
        end else if (state == FRAME && is_data) begin
          if (index == 6'd1)
            accepting <= !lane0[7] && lane0[6:0] == expected_sequence && room && fifo_write_ready;

          if (index >= 6'd2 && index < LAST_PAIR && index[1:0] == 2'd1)
            fifo_write_valid <= accepting && fifo_write_ready;

          if (index == LAST_PAIR) begin
            state     <= HUNT;
            accepting <= 1'b0;
            if (crc_good) begin
              header_valid      <= 1'b1;
              frame_accepted    <= accepting && fifo_write_ready;
              fifo_write_commit <= accepting && fifo_write_ready;
              fifo_write_abort  <= accepting && !fifo_write_ready;
              sequence_drop     <= !sequence_ok;
              full_drop         <= sequence_ok && !(accepting && fifo_write_ready);
            end else begin
              crc_error        <= 1'b1;
              fifo_write_abort <= accepting;
            end
          end
        end else begin
          state <= HUNT;
        end
      end
    end
  end

  // FRAME FIELDS
  // The link header of an idle set and of a frame share one register, which
  // holds from the header pair to header_valid because any other pair in
  // between ends the frame.
  always_ff @(posedge link_clk) begin
    if (start)          index <= 6'd1;
    else if (body_pair) index <= index + 6'd1;

    if (start)                          crc <= 16'hFFFF;
    else if (body_pair || crc_second)   crc <= crc_next;

    if (pair_valid && state == IDLE_SET)
      {header_xoff, header_ack} <= lane0;
    else if (body_pair && state == FRAME && index == 6'd1) begin
      {header_xoff, header_ack} <= lane1;
      sequence_ok <= !lane0[7] && lane0[6:0] == expected_sequence;
    end
  end

  // WORD ASSEMBLY
  // The shift keeps one pair more than a time message body, so that the
  // body is still in place behind its CRC pair for the cycle of time_valid.
  always_ff @(posedge link_clk) begin
    if (pair_valid) pairs <= {pairs[127:0], lane0, lane1};
    if (pair_valid && index[1:0] == 2'd1) fifo_write_data <= {pairs[47:0], lane0, lane1};
  end

  assign time_body = pairs[143:16];

  link_framer_crc #(.WIDTH(8)) frame_crc (
    .crc      (crc),
    .stream   (crc_second ? lane1 : lane0),
    .crc_next (crc_next)
  );

endmodule
