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
  localparam logic [2:0] LAST_COUNTER = 3'(COUNTERS - 1);

  // COUNTER BANK
  // Counts at entries 0 to 5 and snapshot values at 8 to 13 of one LUT RAM,
  // served in turn by one adder. Each event waits in a small pending count
  // until its counter's turn comes round.
  (* ram_style = "distributed" *)
  logic [31:0] bank [16];
  logic [3:0]  bank_read_address;
  logic [31:0] bank_read_data;
  logic        bank_write;
  logic [3:0]  bank_write_address;
  logic [31:0] value;               // entry read on the cycle before its write
  logic [2:0]  amount;

  always_ff @(posedge link_clk)
    if (bank_write) bank[bank_write_address] <= value + 32'(amount);

  assign bank_read_data = bank[bank_read_address];

  // REGISTER DECODE
  // FRAMES_SENT 8, FRAMES_RECEIVED 9, CRC_ERRORS 10, SEQUENCE_DROPS 12,
  // FULL_DROPS 13, REPLAYS 14; the PCS answers CODE_ERRORS 11 and RETRAINS 15
  logic [4:0] offset;
  logic       hit;
  logic       reading;
  logic [2:0] select;

  assign offset  = reg_address[4:0];
  assign hit     = reg_valid && offset[4:3] == 2'b01 && offset[2:0] != 3'd3 && offset[2:0] != 3'd7
                   && reg_address[15:5] == {7'b0000010, link_number};
  assign reading = hit && !reg_write;
  assign select  = offset[2] ? offset[2:0] - 3'd1 : offset[2:0];

  // SEQUENCER
  // After reset every entry is zeroed. A snapshot copies each count to its
  // snapshot entry in one round, and with clear a second round restarts
  // each count at its pending events. A register read takes the read port
  // for its cycle and the round waits. The copy starts one cycle late, so
  // that the write of the last visit lands before its entry is read.
  typedef enum logic [1:0] {ZEROING, COUNTING, COPYING, CLEARING} mode_t;

  mode_t      mode;
  logic [3:0] step;
  logic       clear_waiting;
  logic       settle;
  logic       visit;
  logic       visit_last;
  logic       consume;

  assign visit      = !reading && !settle;
  assign visit_last = mode == ZEROING ? step == 4'd15 : step[2:0] == LAST_COUNTER;
  assign consume    = visit && (mode == COUNTING || mode == CLEARING);

  assign bank_read_address = reading ? {1'b1, select} : {1'b0, step[2:0]};

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      mode          <= ZEROING;
      step          <= 4'd0;
      clear_waiting <= 1'b0;
      settle        <= 1'b0;
    end else if (snapshot && mode != ZEROING) begin
      mode          <= COPYING;
      step          <= 4'd0;
      clear_waiting <= snapshot_clear;
      settle        <= 1'b1;
    end else if (visit) begin
      step <= visit_last ? 4'd0 : step + 4'd1;
      if (visit_last) begin
        if (mode == COPYING && clear_waiting) mode <= CLEARING;
        else                                  mode <= COUNTING;
      end
    end else begin
      settle <= 1'b0;
    end

  // PENDING EVENTS
  logic [COUNTERS-1:0] events;
  logic [2:0]          pending [COUNTERS];

  assign events = {replay, full_drop, sequence_drop, crc_error, frame_received, frame_sent};

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset)
      for (int i = 0; i < COUNTERS; i++) pending[i] <= 3'd0;
    else
      for (int i = 0; i < COUNTERS; i++)
        if (consume && step[2:0] == 3'(i)) pending[i] <= 3'(events[i]);
        else if (pending[i] != 3'd7)       pending[i] <= pending[i] + 3'(events[i]);

  // WRITE STAGE
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) bank_write <= 1'b0;
    else            bank_write <= visit;

  always_ff @(posedge link_clk) begin
    bank_write_address <= {mode == COPYING || (mode == ZEROING && step[3]), step[2:0]};
    amount             <= consume ? pending[step[2:0]] : 3'd0;
    if (mode == ZEROING || mode == CLEARING) value <= 32'd0;
    else                                     value <= bank_read_data;
  end

  // RESPONSE
  // Writes to these read-only registers complete and change nothing. Reads
  // while the bank is being zeroed return zero.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) reg_done <= 1'b0;
    else            reg_done <= hit;

  always_ff @(posedge link_clk)
    if (!reading || mode == ZEROING) reg_read_data <= 32'd0;
    else                             reg_read_data <= bank_read_data;

  assign reg_status = 2'd0;

  logic unused;
  assign unused = ^reg_write_data;

endmodule
