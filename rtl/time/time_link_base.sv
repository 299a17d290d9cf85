// Raw time of one link side, loaded from the core's raw time on an 80 ns epoch.
module time_link_base (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        epoch,              // core level, toggles every eight ticks
  input  logic        epoch_value_valid,  // one cycle, with the raw ns of the next toggle
  input  logic [31:0] epoch_value,        // a multiple of 8,192 ns plus 80 ns

  input  logic        link_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        link_reset,         // the whole side's reset, also seen by the crossing
  /* verilator lint_on SYNCASYNCNET */
  output logic [31:0] raw_ns,
  output logic        raw_valid
);

  // The core toggles the epoch 10 ns after an 80 ns boundary. The left link
  // clock samples it 6 ns later, so the synchronized level changes 24 ns
  // after the boundary, and the count loaded on the next edge is the value
  // plus 32 ns. Only bits 31:13 of the value cross, because its low bits
  // are always 80.
  localparam logic [12:0] LOAD_LOW = 13'd80 + 13'd32;

  logic        value_valid, armed, epoch_seen, epoch_last;
  logic [18:0] value, next_value;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(19), .DEPTH_LOG2(2)) values (
    .write_clk      (core_clk),
    .write_reset    (core_reset),
    .write_valid    (epoch_value_valid),
    .write_data     (epoch_value[31:13]),
    .write_commit   (1'b0),
    .write_abort    (1'b0),
    .write_ready    (),
    .write_free     (),
    .write_flushing (),
    .read_clk       (link_clk),
    .read_reset     (link_reset),
    .read_valid     (value_valid),
    .read_data      (value),
    .read_ready     (!armed),
    .read_hold      (1'b0),
    .read_level     (),
    .read_flushing  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_level epoch_sync (.clk(link_clk), .in(epoch), .out(epoch_seen));

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      epoch_last <= 1'b0;
      armed      <= 1'b0;
      raw_valid  <= 1'b0;
    end else begin
      epoch_last <= epoch_seen;
      if (value_valid && !armed)
        armed <= 1'b1;
      else if (armed && epoch_seen != epoch_last) begin
        armed     <= 1'b0;
        raw_valid <= 1'b1;
      end
    end

  always_ff @(posedge link_clk) begin
    if (value_valid && !armed) next_value <= value;
    if (armed && epoch_seen != epoch_last) raw_ns <= {next_value, LOAD_LOW};
    else                                   raw_ns <= raw_ns + 32'd8;
  end

  logic unused;
  assign unused = ^epoch_value[12:0];

endmodule
