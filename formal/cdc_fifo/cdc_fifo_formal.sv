// Formal harness of a cdc_fifo of four 2-bit entries with free clocks, resets and ports.
module cdc_fifo_formal #(
  parameter bit COMMIT = 1'b1,
  parameter bit RELEASE_ON_TAKE = 1'b0
) (
  input logic       step_clk,
  input logic       write_tick,
  input logic       write_reset,
  input logic       write_valid,
  input logic [1:0] write_data,
  input logic       write_commit,
  input logic       write_abort,
  input logic       read_tick,
  input logic       read_reset,
  input logic       read_ready,
  input logic       read_hold
);

  // CLOCKS
  // Each domain clock is the solver's step gated by a free tick, so any order
  // of edges, simultaneous ones included, is one sequence of steps. The flow
  // turns these gates into clock enables of the domain flops.
  logic write_gate;
  logic read_gate;

  always_latch if (!step_clk) write_gate = write_tick;
  always_latch if (!step_clk) read_gate = read_tick;

  wire write_clk = step_clk & write_gate;
  wire read_clk  = step_clk & read_gate;

  logic       write_ready;
  logic [2:0] write_free;
  logic       write_flushing;
  logic       read_valid;
  logic [1:0] read_data;
  logic [2:0] read_level;
  logic       read_flushing;

  cdc_fifo #(.WIDTH(2), .DEPTH_LOG2(2), .COMMIT(COMMIT), .RELEASE_ON_TAKE(RELEASE_ON_TAKE)) dut (
    .write_clk, .write_reset, .write_valid, .write_data, .write_commit, .write_abort,
    .write_ready, .write_free, .write_flushing,
    .read_clk, .read_reset, .read_valid, .read_data, .read_ready, .read_hold,
    .read_level, .read_flushing
  );

  cdc_fifo_checker #(.COMMIT(COMMIT), .RELEASE_ON_TAKE(RELEASE_ON_TAKE)) shadow (
    .step_clk, .write_tick, .write_reset, .write_valid, .write_data, .write_commit, .write_abort,
    .write_ready, .write_free, .write_flushing,
    .read_tick, .read_reset, .read_valid, .read_data, .read_ready, .read_hold, .read_level, .read_flushing,
    .write_state(dut.write_state), .read_state(dut.read_state), .read_gray_at_write(dut.read_gray_at_write)
  );

endmodule
