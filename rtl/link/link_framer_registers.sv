// Framer event counters of one link and their registers in the link domain.
module link_framer_registers (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [3:0]  link_number,

  // event strobes
  input  logic        frame_sent,
  input  logic        frame_received,
  input  logic        crc_error,
  input  logic        sequence_drop,
  input  logic        full_drop,
  input  logic        replay,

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

  localparam int COUNTERS = 6;
  localparam int CRC_COUNTER = 2;

  // COUNTER RINGS
  // The counts circulate through a ring of registers and pass one adder at
  // the head, one counter a cycle. The snapshots circulate in a second ring
  // in step with the first, so the snapshot of the counter at the head is
  // always in the last snapshot register. Both rings take the asynchronous
  // reset, which clears them without a round of their own.
  logic [31:0] count    [COUNTERS];
  logic [31:0] captured [COUNTERS];
  logic [COUNTERS-1:0] turn;        // one-hot, counter at the head
  logic [31:0] head;
  logic [3:0]  amount;
  logic        capturing;
  logic        clearing;
  logic [2:0]  round;               // cycles left in a capture round

  assign head = count[COUNTERS-1];

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i]    <= 32'd0;
        captured[i] <= 32'd0;
      end
    end else begin
      count[0] <= (head + 32'(amount)) & {32{!(capturing && clearing)}};
      for (int i = 1; i < COUNTERS; i++) count[i] <= count[i-1];

      captured[0] <= capturing ? head : captured[COUNTERS-1];
      for (int i = 1; i < COUNTERS; i++) captured[i] <= captured[i-1];
    end

  // ROUNDS
  // A snapshot starts a capture round, in which each count is copied as it
  // passes the head, without the events still pending, and with clear is
  // restarted at zero. Pending events then go into the next snapshot, which
  // the interface allows for events up to eight cycles before the snapshot.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      turn      <= COUNTERS'(1);
      capturing <= 1'b0;
      clearing  <= 1'b0;
      round     <= 3'd0;
    end else begin
      turn <= {turn[COUNTERS-2:0], turn[COUNTERS-1]};
      if (capturing) begin
        round <= round - 3'd1;
        if (round == 3'd0) capturing <= 1'b0;
      end else if (snapshot) begin
        capturing <= 1'b1;
        clearing  <= snapshot_clear;
        round     <= 3'(COUNTERS - 1);
      end
    end

  // PENDING EVENTS
  // Only CRC errors can come more than once between two visits of their
  // counter, at most one a pair. A count passed over by a clearing capture
  // keeps its pending events for the next visit.
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] pending;
  logic [2:0]          crc_pending;
  logic [COUNTERS-1:0] take;

  // The amount for a counter is taken from its pending events one cycle
  // before it reaches the head, so that the adder starts from registers.
  logic hold_next;                  // the next head is cleared, so its events wait

  assign events    = {replay, full_drop, sequence_drop, crc_error, frame_received, frame_sent};
  assign hold_next = capturing ? clearing && round != 3'd0 : snapshot && snapshot_clear;
  assign take      = hold_next ? '0 : {turn[COUNTERS-2:0], turn[COUNTERS-1]};

  // A pending CRC count is the flag plus the extra events.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      pending     <= '0;
      crc_pending <= 3'd0;
      amount      <= 4'd0;
    end else begin
      pending <= (pending & ~take) | events;
      if (take[CRC_COUNTER])     crc_pending <= 3'd0;
      else if (crc_error && crc_pending != 3'd7 && pending[CRC_COUNTER]) crc_pending <= crc_pending + 3'd1;
      amount <= 4'(|(pending & take)) + (take[CRC_COUNTER] ? {1'b0, crc_pending} : 4'd0);
    end

  // REGISTER DECODE
  // FRAMES_SENT 8, FRAMES_RECEIVED 9, CRC_ERRORS 10, SEQUENCE_DROPS 12,
  // FULL_DROPS 13, REPLAYS 14; the PCS answers CODE_ERRORS 11 and RETRAINS 15
  logic [4:0] offset;
  logic       hit;
  logic [2:0] select;
  logic       waiting;
  logic [COUNTERS-1:0] wanted;

  assign offset = reg_address[4:0];
  assign hit    = reg_valid && offset[4:3] == 2'b01 && offset[2:0] != 3'd3 && offset[2:0] != 3'd7
                  && reg_address[15:5] == {7'b0000010, link_number};
  assign select = offset[2] ? offset[2:0] - 3'd1 : offset[2:0];

  // A read waits until its counter's snapshot comes round, at most
  // COUNTERS - 1 cycles. Writes to these read-only registers complete and
  // change nothing.
  logic answer;

  assign answer = waiting && |(wanted & turn);

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      waiting  <= 1'b0;
      wanted   <= '0;
      reg_done <= 1'b0;
    end else begin
      reg_done <= answer || (hit && reg_write);
      if (hit && !reg_write) begin
        waiting <= 1'b1;
        wanted  <= COUNTERS'(1) << select;
      end else if (answer) begin
        waiting <= 1'b0;
      end
    end

  always_ff @(posedge link_clk)
    reg_read_data <= captured[COUNTERS-1] & {32{answer}};

  assign reg_status = 2'd0;

  logic unused;
  assign unused = ^reg_write_data;

endmodule
