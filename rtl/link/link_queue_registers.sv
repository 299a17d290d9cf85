// Queue status and re-spray counters of one link in the core domain.
module link_queue_registers (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [3:0]  link_number,

  input  logic [6:0]  ring_cells,
  input  logic [6:0]  fifo_cells,
  input  logic        respray_cell,      // strobe
  input  logic [6:0]  respray_dropped,   // cells dropped at once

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

  // COUNTERS
  // The two counts take turns at one adder. They pass through a pair of
  // registers, and the one at the head takes its pending events as it goes
  // round. Events of one counter are at least eight cycles apart, so one
  // pending value each is enough. A snapshot copies the sum of the count at
  // the head in its own cycle and of the other in the next, and that second
  // sum leaves out an event of the snapshot's cycle, which stays pending.
  logic [31:0] head;                // count whose turn it is
  logic [31:0] tail;
  logic [31:0] sum;
  logic        turn;                // RESPRAY_DROPS at the head, else RESPRAYED
  logic        cell_pending;
  logic [6:0]  dropped_pending;
  logic        cell_new;            // event on the cycle before
  logic        dropped_new;
  logic        snapshot_second;
  logic        clear_second;
  logic        hold;
  logic [6:0]  amount;
  logic        capture;
  logic        restart;
  logic [31:0] held;
  logic [31:0] dropped_held;

  assign hold    = snapshot_second && (turn ? dropped_new : cell_new);
  assign amount  = hold ? 7'd0 : turn ? dropped_pending : 7'(cell_pending);
  assign sum     = head + 32'(amount);
  assign capture = snapshot || snapshot_second;
  assign restart = (snapshot && snapshot_clear) || (snapshot_second && clear_second);

  // The restart is written as a mask, so that synthesis keeps it in logic.
  // As a flip-flop clear it would be one net with every other link's, and
  // such a net across the die stalls the placer's legaliser.
  always_ff @(posedge core_clk) head <= tail;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      tail         <= 32'd0;
      held         <= 32'd0;
      dropped_held <= 32'd0;
    end else begin
      tail <= sum & {32{!restart}};
      if (capture && !turn) held <= sum;
      if (capture && turn)  dropped_held <= sum;
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      turn            <= 1'b0;
      cell_pending    <= 1'b0;
      dropped_pending <= 7'd0;
      cell_new        <= 1'b0;
      dropped_new     <= 1'b0;
      snapshot_second <= 1'b0;
      clear_second    <= 1'b0;
    end else begin
      turn            <= !turn;
      cell_new        <= respray_cell;
      dropped_new     <= respray_dropped != 7'd0;
      snapshot_second <= snapshot;
      clear_second    <= snapshot_clear;

      if (respray_cell)        cell_pending <= 1'b1;
      else if (!turn && !hold) cell_pending <= 1'b0;

      if (respray_dropped != 7'd0) dropped_pending <= respray_dropped;
      else if (turn && !hold)      dropped_pending <= 7'd0;
    end

  // REGISTER DECODE
  // QUEUE_STATUS 16, RESPRAYED 17, RESPRAY_DROPS 18
  logic hit_status, hit_count, hit_dropped;

  assign hit_status  = reg_valid && reg_address == {7'b0000010, link_number, 5'd16};
  assign hit_count   = reg_valid && reg_address == {7'b0000010, link_number, 5'd17};
  assign hit_dropped = reg_valid && reg_address == {7'b0000010, link_number, 5'd18};

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) reg_done <= 1'b0;
    else            reg_done <= hit_status || hit_count || hit_dropped;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)                                                          reg_read_data <= 32'd0;
    else if (reg_write || !(hit_status || hit_count || hit_dropped))         reg_read_data <= 32'd0;
    else if (hit_status)                                                     reg_read_data <= {17'd0, fifo_cells, 1'b0, ring_cells};
    else if (hit_count)                                                      reg_read_data <= held;
    else                                                                     reg_read_data <= dropped_held;

  assign reg_status = 2'd0;

  logic unused;
  assign unused = ^reg_write_data;

endmodule
