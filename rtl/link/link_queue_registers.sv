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
  // The counters and read data take a synchronous clear, which the
  // flip-flops do for free, instead of the asynchronous reset. The domain
  // reset is longer than a cycle, so it still clears them. A snapshot with
  // clear restarts a counter at the increment of its cycle.
  logic        restart;
  logic [31:0] count, held;
  logic [31:0] dropped, dropped_held;

  assign restart = core_reset || (snapshot && snapshot_clear);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held         <= 32'd0;
      dropped_held <= 32'd0;
    end else if (snapshot) begin
      held         <= count;
      dropped_held <= dropped;
    end

    if (restart) begin
      count   <= 32'(respray_cell && !core_reset);
      dropped <= core_reset ? 32'd0 : 32'(respray_dropped);
    end else begin
      count   <= count + 32'(respray_cell);
      dropped <= dropped + 32'(respray_dropped);
    end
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

  always_ff @(posedge core_clk)
    if (core_reset || reg_write || !(hit_status || hit_count || hit_dropped)) reg_read_data <= 32'd0;
    else if (hit_status)                                                     reg_read_data <= {17'd0, fifo_cells, 1'b0, ring_cells};
    else if (hit_count)                                                      reg_read_data <= held;
    else                                                                     reg_read_data <= dropped_held;

  assign reg_status = 2'd0;

  logic unused;
  assign unused = ^reg_write_data;

endmodule
