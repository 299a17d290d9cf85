// Event log of the last 512 events, each with its card time, and the queue in front of it.
module time_event_log (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [63:0] card_ns,

  input  logic        event_valid,
  input  logic [31:0] event_code,
  input  logic        rearm,              // one cycle
  input  logic [4:0]  rearm_channel,

  output logic [9:0]  count,
  output logic [63:0] oldest_ns,
  output logic [31:0] oldest_code,
  input  logic        remove              // one cycle, takes the oldest away
);

  localparam logic [7:0] EVENT_REARM = 8'd6;

  // QUEUE
  // Servo and link events come at most one a cycle and the log takes one a
  // cycle, so each is held for one cycle only. Re-arms wait in a mask and are
  // logged when no event is held, the lowest channel first. The choice is
  // found in two registered steps, a group of eight and then the channel, so
  // a re-arm is logged at most every third cycle.
  logic [31:0] event_held;
  logic        held_valid;
  logic [31:0] rearm_pending;
  logic [3:0]  group_any;
  logic [2:0]  group_lowest [4];
  logic [4:0]  rearm_choice;
  logic        rearm_ready, rearm_write;
  logic [1:0]  rearm_recent;

  assign rearm_write = !held_valid && rearm_ready && rearm_recent == 2'b00;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd7;
    for (int i = 6; i >= 0; i--)
      if (bits[i]) lowest_of_eight = 3'(i);
  endfunction

  always_ff @(posedge core_clk)
    for (int g = 0; g < 4; g++) group_lowest[g] <= lowest_of_eight(rearm_pending[8*g +: 8]);

  logic [4:0] next_choice;

  always_comb
    if (group_any[0])      next_choice = {2'd0, group_lowest[0]};
    else if (group_any[1]) next_choice = {2'd1, group_lowest[1]};
    else if (group_any[2]) next_choice = {2'd2, group_lowest[2]};
    else                   next_choice = {2'd3, group_lowest[3]};

  // LOG
  // A write and a read of one entry meet only when the log is empty or
  // full, and the oldest entry is read again on the next cycle, so the block
  // RAM's answer to such a read is left undefined instead of being made
  // exact in logic.
  (* no_rw_check *)
  logic [95:0] memory [512];
  logic [8:0]  write_pointer, read_pointer;
  logic        write, drop, take, full, empty;
  logic [31:0] write_code;

  assign write      = held_valid || rearm_write;
  assign write_code = held_valid ? event_held : {EVENT_REARM, 3'd0, rearm_choice, 16'd0};
  assign take       = remove && !empty;
  assign drop       = write && full && !take;

  always_ff @(posedge core_clk)
    event_held <= event_code;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      held_valid    <= 1'b0;
      rearm_pending <= 32'd0;
      group_any     <= 4'd0;
      rearm_choice  <= 5'd0;
      rearm_ready   <= 1'b0;
      rearm_recent  <= 2'b00;
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      count         <= 10'd0;
      full          <= 1'b0;
      empty         <= 1'b1;
    end else begin
      held_valid    <= event_valid;
      rearm_pending <= (rearm_pending & ~(rearm_write ? 32'd1 << rearm_choice : 32'd0)) |
                       (rearm ? 32'd1 << rearm_channel : 32'd0);
      for (int g = 0; g < 4; g++) group_any[g] <= rearm_pending[8*g +: 8] != 8'd0;
      rearm_ready   <= group_any != 4'd0;
      rearm_choice  <= next_choice;
      rearm_recent  <= {rearm_recent[0], rearm_write};

      if (write) write_pointer <= write_pointer + 9'd1;
      // A write to a full log drops the oldest entry
      read_pointer <= read_pointer + 9'(take || drop);
      if (write && !take && !drop) begin
        count <= count + 10'd1;
        full  <= count == 10'd511;
        empty <= 1'b0;
      end else if (take && !write) begin
        count <= count - 10'd1;
        full  <= 1'b0;
        empty <= count == 10'd1;
      end
    end

  // The oldest entry is read again every cycle, so it is never stale for
  // longer than two cycles after a change. The second register takes the
  // slow output of the block RAM.
  logic [95:0] oldest;

  always_ff @(posedge core_clk) begin
    if (write) memory[write_pointer] <= {card_ns, write_code};
    oldest                   <= memory[read_pointer];
    {oldest_ns, oldest_code} <= oldest;
  end

endmodule
