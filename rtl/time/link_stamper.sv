// Time stamper of one link: answers syncs with delay requests and hands each exchange's stamp cycles and times to the core.
module link_stamper (
  input  logic         link_clk,
  input  logic         link_reset,

  input  logic [31:0]  raw_ns,            // side raw time, ns modulo 2^32
  input  logic         raw_valid,

  // PCS
  input  logic         link_up,
  input  logic [2:0]   training_step,
  input  logic         rx_stamp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   rx_stamp_phase,    // only the second pair of a frame matters
  input  logic         tx_stamp,
  input  logic [2:0]   tx_stamp_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0]  lane_tap,
  input  logic [7:0]   lane_bit_slip,
  input  logic [2:0]   deskew_delay,
  input  logic [15:0]  asymmetry,         // ps, signed

  // framer
  output logic         time_send_valid,
  output logic [127:0] time_send_body,    // byte 0 in bits 127:120
  input  logic         time_receive_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] time_receive_body, // bytes 12 to 15 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // entries to the crossing FIFO: seven words for an exchange, one for an event
  output logic         entry_valid,
  output logic [38:0]  entry_word,
  output logic         entry_commit,
  input  logic         entry_ready,
  input  logic         entry_flushing
);

  localparam logic [7:0] SYNC     = 8'h01;
  localparam logic [7:0] REQUEST  = 8'h02;
  localparam logic [7:0] RESPONSE = 8'h03;

  localparam logic [1:0] RESULT   = 2'd0;
  localparam logic [1:0] DOWN     = 2'd1;
  localparam logic [1:0] UP       = 2'd2;
  localparam logic [1:0] TRAINING = 2'd3;

  // STAMP CYCLES
  logic [31:0] receive_raw;
  logic        receive_second, receive_seen;

  always_ff @(posedge link_clk)
    if (rx_stamp) begin
      receive_raw    <= raw_ns;
      receive_second <= rx_stamp_phase[2];
    end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset)    receive_seen <= 1'b0;
    else if (!link_up) receive_seen <= 1'b0;
    else if (rx_stamp) receive_seen <= raw_valid;

  // MESSAGES
  logic [7:0]  message_type, message_request, request_number;
  logic [79:0] message_time;
  logic        awaiting, transmit_valid;
  logic        sync_taken, response_taken, result_pending;

  assign message_type    = time_receive_body[127:120];
  assign message_request = time_receive_body[119:112];
  assign message_time    = time_receive_body[111:32];

  assign time_send_body = {REQUEST, request_number, 112'd0};

  // A sync is not answered while the last exchange still waits for the FIFO.
  assign sync_taken     = time_receive_valid && receive_seen && link_up && message_type == SYNC && !result_pending;
  assign response_taken = time_receive_valid && receive_seen && link_up && message_type == RESPONSE &&
                          awaiting && transmit_valid && message_request == request_number;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      request_number  <= 8'd0;
      time_send_valid <= 1'b0;
      awaiting        <= 1'b0;
      transmit_valid  <= 1'b0;
    end else if (!link_up) begin
      time_send_valid <= 1'b0;
      awaiting        <= 1'b0;
      transmit_valid  <= 1'b0;
    end else begin
      if (tx_stamp && time_send_valid) begin
        time_send_valid <= 1'b0;
        transmit_valid  <= 1'b1;
      end
      if (sync_taken) begin
        request_number  <= request_number + 8'd1;
        time_send_valid <= 1'b1;
        awaiting        <= 1'b1;
        transmit_valid  <= 1'b0;
      end
      if (response_taken) awaiting <= 1'b0;
    end

  // EXCHANGE, as the core needs it
  logic [31:0] sync_raw, transmit_raw, result_tag;
  logic        sync_second, transmit_second;
  logic [13:0] sync_tap;
  logic [7:0]  sync_slip;
  logic [2:0]  sync_deskew;
  logic [15:0] sync_asymmetry;
  logic [47:0] t1;
  logic [79:0] t4;

  always_ff @(posedge link_clk) begin
    if (sync_taken) begin
      sync_raw       <= receive_raw;
      sync_second    <= receive_second;
      sync_tap       <= lane_tap;
      sync_slip      <= lane_bit_slip;
      sync_deskew    <= deskew_delay;
      sync_asymmetry <= asymmetry;
      t1             <= message_time[47:0];
    end
    if (tx_stamp && time_send_valid) begin
      transmit_raw    <= raw_ns;
      transmit_second <= tx_stamp_phase[1];
    end
    // Every response loads t4 and the tag while no result waits, which keeps
    // the request number compare off their wide enable. A response that does
    // not match is overwritten by the one that does.
    if (time_receive_valid && message_type == RESPONSE && !result_pending) begin
      t4         <= message_time;
      result_tag <= receive_raw;
    end
  end

  // EVENTS
  logic        up_last;
  logic [2:0]  step_last;
  logic        down_pending, up_pending, training_pending;
  logic [31:0] down_tag, up_tag, training_tag;
  logic [2:0]  training_value;

  always_ff @(posedge link_clk) begin
    if (up_last && !link_up) down_tag <= raw_ns;
    if (!up_last && link_up) up_tag <= raw_ns;
    if (training_step != step_last) begin
      training_tag   <= raw_ns;
      training_value <= training_step;
    end
  end

  // ENTRY SENDER
  // The word is picked by a one-hot select (result words 0 to 6, then down,
  // up and training), which maps to fewer LUTs than a counted multiplexer.
  localparam int DOWN_WORD     = 7;
  localparam int UP_WORD       = 8;
  localparam int TRAINING_WORD = 9;

  logic [272:0] result;
  logic [9:0]   select;
  logic         sending, last_word;

  assign result = {RESULT, result_tag, sync_raw, sync_second, transmit_raw, transmit_second,
                   sync_tap[6:0], sync_tap[13:7], sync_slip[3:0], sync_slip[7:4], sync_deskew,
                   sync_asymmetry, t1, t4, 4'd0};

  assign sending   = select != 10'd0;
  assign last_word = select[6] || select[DOWN_WORD] || select[UP_WORD] || select[TRAINING_WORD];

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      up_last          <= 1'b0;
      step_last        <= 3'd0;
      result_pending   <= 1'b0;
      down_pending     <= 1'b0;
      up_pending       <= 1'b0;
      training_pending <= 1'b0;
      select           <= 10'd0;
    end else begin
      up_last   <= link_up;
      step_last <= training_step;
      if (response_taken) result_pending <= 1'b1;
      if (up_last && !link_up) down_pending <= 1'b1;
      if (!up_last && link_up) up_pending <= 1'b1;
      if (training_step != step_last) training_pending <= 1'b1;

      // One entry at a time; an event that comes again meanwhile sends its latest value.
      if (!sending) begin
        if (result_pending)        select[0]             <= 1'b1;
        else if (down_pending)     select[DOWN_WORD]     <= 1'b1;
        else if (up_pending)       select[UP_WORD]       <= 1'b1;
        else if (training_pending) select[TRAINING_WORD] <= 1'b1;
      end else if (entry_flushing) begin
        // The flush drops the words of a result already written, so the
        // entry is chosen again, from its first word, once the FIFO is open.
        select <= 10'd0;
      end else if (entry_ready) begin
        select <= {3'b000, select[5:0], 1'b0};
        if (select[6])             result_pending   <= 1'b0;
        if (select[DOWN_WORD])     down_pending     <= 1'b0;
        if (select[UP_WORD])       up_pending       <= 1'b0;
        if (select[TRAINING_WORD]) training_pending <= 1'b0;
      end
    end

  assign entry_valid  = sending;
  assign entry_commit = sending && last_word;

  always_comb begin
    entry_word = ({DOWN, down_tag, 5'd0} & {39{select[DOWN_WORD]}}) |
                 ({UP, up_tag, 5'd0} & {39{select[UP_WORD]}}) |
                 ({TRAINING, training_tag, 2'd0, training_value} & {39{select[TRAINING_WORD]}});
    for (int w = 0; w < 7; w++)
      entry_word = entry_word | (result[272 - 39*w -: 39] & {39{select[w]}});
  end

endmodule
