// Builder of cell frames, time messages and idle sets on the transmit pair interface.
module link_framer_transmit (
  input  logic         link_clk,
  input  logic         link_reset,

  // cell at the head of the TX CDC FIFO
  input  logic         enable,
  input  logic         cell_ready,      // a whole cell that may be sent now
  input  logic         cell_valid,
  input  logic         cell_first,
  input  logic [6:0]   cell_sequence,
  input  logic [63:0]  cell_data,
  output logic         cell_take,
  output logic         frame_start,
  output logic         frame_busy,

  // time message
  input  logic         time_valid,
  input  logic [127:0] time_body,       // byte 0 in bits 127:120

  // link header
  input  logic         xoff,
  input  logic [6:0]   ack,

  // PCS
  output logic [15:0]  tx_pair_data,    // lane 0 in bits 7:0
  output logic [1:0]   tx_pair_k,
  input  logic         tx_pair_take
);

  localparam logic [7:0] COM = 8'hBC;  // K28.5
  localparam logic [7:0] SCF = 8'hFB;  // K27.7
  localparam logic [7:0] STM = 8'hF7;  // K23.7
  localparam logic [3:0] FRAMES_PER_IDLE = 4'd8;

  // The phase names the pair that the next take makes room for.
  typedef enum logic [2:0] {DECIDE, IDLE_SECOND, HEADER, DATA, BODY, CHECK} phase_t;

  phase_t      phase;
  logic        advance;
  logic [1:0]  pair_in_word;
  logic [2:0]  word_number;
  logic [3:0]  frames_since_idle;
  logic [6:0]  frame_sequence;
  logic        broken;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        crc_pending;

  // TIME MESSAGE BODY
  // The body is copied at the start, since the requester may change it once
  // the K23.7 pair has gone. A request is served once, and valid must fall
  // before the next one is taken.
  logic [127:0] body;
  logic         time_done;
  logic         time_request;
  logic         time_start;

  assign time_request = time_valid && !time_done;

  always_ff @(posedge link_clk)
    if (time_start) body <= time_body;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset)       time_done <= 1'b0;
    else if (!time_valid) time_done <= 1'b0;
    else if (time_start)  time_done <= 1'b1;

  // DATA PAIR SELECT
  logic [15:0] word_pair;
  logic [15:0] data_pair;
  logic [63:0] body_word;
  logic [15:0] body_pair;
  logic [15:0] body_pair_swapped;
  logic        word_ok;

  assign word_pair = 16'(cell_data >> {~pair_in_word, 4'd0});
  assign data_pair = {word_pair[7:0], word_pair[15:8]};
  assign word_ok   = cell_valid && (cell_sequence == frame_sequence) && (cell_first == (word_number == 3'd0));

  assign body_word         = word_number[0] ? body[63:0] : body[127:64];
  assign body_pair         = 16'(body_word >> {~pair_in_word, 4'd0});
  assign body_pair_swapped = {body_pair[7:0], body_pair[15:8]};

  // PAIR SEQUENCER
  logic decide;
  logic frame_allowed;

  assign decide        = enable && advance && phase == DECIDE;
  assign frame_allowed = !time_request && cell_ready && frames_since_idle != FRAMES_PER_IDLE;
  assign time_start    = decide && time_request;
  assign frame_start   = decide && frame_allowed;
  assign cell_take     = enable && advance && phase == DATA && pair_in_word == 2'd3 && word_ok;
  assign frame_busy    = phase == HEADER || phase == DATA;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) advance <= 1'b0;
    else            advance <= tx_pair_take;

  // SEQUENCER STATE
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      phase             <= IDLE_SECOND;
      frames_since_idle <= 4'd0;
      crc_pending       <= 1'b0;
    end else begin
      crc_pending <= enable && advance && (phase == HEADER || phase == DATA || phase == BODY);

      // Out of a session the builder starts over with an idle set, so that no
      // half-sent frame resumes when the link comes back.
      if (!enable) begin
        phase             <= IDLE_SECOND;
        frames_since_idle <= 4'd0;
      end else if (advance) begin
        case (phase)
          IDLE_SECOND: phase <= DECIDE;
          HEADER:      phase <= DATA;
          DATA:        if (pair_in_word == 2'd3 && word_number == 3'd7) phase <= CHECK;
          BODY:        if (pair_in_word == 2'd3 && word_number[0]) phase <= CHECK;
          CHECK:       phase <= DECIDE;
          default:
            if (time_start) begin
              phase <= BODY;
            end else if (frame_start) begin
              phase             <= HEADER;
              frames_since_idle <= frames_since_idle + 4'd1;
            end else begin
              phase             <= IDLE_SECOND;
              frames_since_idle <= 4'd0;
            end
        endcase
      end
    end

  // PAIR OUTPUT
  // The pair counters restart at every decision, since both a frame and a
  // time message begin there.
  always_ff @(posedge link_clk) begin
    if (decide) begin
      pair_in_word <= 2'd0;
      word_number  <= 3'd0;
    end else if (enable && advance && (phase == DATA || phase == BODY)) begin
      pair_in_word <= pair_in_word + 2'd1;
      if (pair_in_word == 2'd3) word_number <= word_number + 3'd1;
    end

    if (decide)                                              broken <= 1'b0;
    else if (enable && advance && phase == DATA && !word_ok) broken <= 1'b1;

    if (frame_start) frame_sequence <= cell_sequence;

    if (decide)           crc <= 16'hFFFF;
    else if (crc_pending) crc <= crc_next;

    // Only the first pair of a set, frame or message is a control pair.
    if (!enable)      tx_pair_k <= 2'b11;
    else if (advance) tx_pair_k <= {2{phase == DECIDE}};

    if (!enable) begin
      tx_pair_data <= {COM, COM};
    end else if (advance) begin
      case (phase)
        IDLE_SECOND: tx_pair_data <= {~{xoff, ack}, xoff, ack};
        HEADER:      tx_pair_data <= {xoff, ack, 1'b0, frame_sequence};
        DATA:        tx_pair_data <= data_pair;
        BODY:        tx_pair_data <= body_pair_swapped;
        CHECK:       tx_pair_data <= broken ? ~{crc[7:0], crc[15:8]} : {crc[7:0], crc[15:8]};
        default:     tx_pair_data <= time_request ? {STM, STM} : frame_allowed ? {SCF, SCF} : {COM, COM};
      endcase
    end
  end

  // The CRC takes each pair from the output register on the cycle after it is
  // loaded, which the PCS's gap between takes leaves time for.
  link_framer_crc #(.WIDTH(16)) frame_crc (
    .crc      (crc),
    .stream   ({tx_pair_data[7:0], tx_pair_data[15:8]}),
    .crc_next (crc_next)
  );

endmodule
