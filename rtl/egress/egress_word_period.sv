// Word period of each channel, worked out from the host increment by one serial divider.
module egress_word_period (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        load_valid,           // a host write of INCREMENT_HIGH
  input  logic [4:0]  load_channel,
  input  logic [47:0] load_value,

  input  logic [4:0]  read_channel,
  output logic [23:0] period                // at read_channel, a cycle later
);

  // The period is u = floor(2^56 / B), saturated to 2^24 - 1. A load sets
  // the channel's pending bit and keeps its B in block RAM, so a load that
  // arrives while the divider is busy waits for it, and a later load of the
  // same channel replaces it. The table holds u 31 cycles after a load that
  // finds the divider idle, and each divide served first adds 29.

  // LOADS
  (* ram_style = "block", no_rw_check *)
  logic [47:0] base [32];
  logic [31:0] pending;
  logic [31:0] taken;                       // one-hot channel taken from pending this cycle
  logic [47:0] base_read;
  logic [4:0]  channel;

  always_ff @(posedge core_clk) begin
    if (load_valid) base[load_channel] <= load_value;
    base_read <= base[channel];
  end

  // A load in the cycle of the read sets the bit again, so it is divided after.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) pending <= '0;
    else            pending <= (pending & ~taken) | (load_valid ? 32'd1 << load_channel : 32'd0);

  // TABLE
  (* ram_style = "block", no_rw_check *)
  logic [23:0] table_memory [32];
  logic        table_write;
  logic [4:0]  table_channel;
  logic [23:0] table_data;

  always_ff @(posedge core_clk) begin
    if (table_write) table_memory[table_channel] <= table_data;
    period <= table_memory[read_channel];
  end

  // DIVIDER
  // Restoring division with the remainder starting at 2^31. The first of 25
  // steps asks whether B is at most 2^32, where u saturates, and the other
  // 24 give u. The reset walks every entry to 2^24 - 1 first.
  localparam logic [2:0] WALK   = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] FETCH  = 3'd2;
  localparam logic [2:0] START  = 3'd3;
  localparam logic [2:0] DIVIDE = 3'd4;
  localparam logic [2:0] STORE  = 3'd5;

  logic [2:0]  state;
  logic [4:0]  step;
  logic [47:0] divisor;
  logic [47:0] remainder;
  logic [24:0] quotient;
  logic [48:0] difference;
  logic [4:0]  lowest;                      // of the pending channels, a cycle ago
  logic        any;

  // The pick is registered. A bit that it shows is still pending, because
  // only the pick clears one, and the pick is not made again for 29 cycles.
  always_ff @(posedge core_clk) begin
    lowest <= '0;
    for (int c = 31; c >= 0; c--)
      if (pending[c]) lowest <= 5'(c);
    any <= pending != '0;
  end

  assign taken      = (state == IDLE && any) ? 32'd1 << lowest : 32'd0;
  assign difference = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      state   <= WALK;
      channel <= '0;
      step    <= '0;
    end else
      case (state)
        WALK:
          begin
            channel <= channel + 5'd1;
            if (channel == 5'd31) state <= IDLE;
          end
        IDLE:
          if (any) begin
            channel <= lowest;
            state   <= FETCH;
          end
        FETCH:
          state <= START;
        START:
          begin
            step  <= '0;
            state <= DIVIDE;
          end
        DIVIDE:
          begin
            step <= step + 5'd1;
            if (step == 5'd24) state <= STORE;
          end
        default:
          state <= IDLE;
      endcase

  always_ff @(posedge core_clk) begin
    if (state == START) begin
      divisor   <= base_read;
      remainder <= 48'h8000_0000;
    end else if (state == DIVIDE) begin
      remainder <= difference[48] ? {remainder[46:0], 1'b0} : difference[47:0];
      quotient  <= {quotient[23:0], !difference[48]};
    end
  end

  assign table_write   = state == WALK || state == STORE;
  assign table_channel = channel;
  assign table_data    = (state == WALK || quotient[24]) ? 24'hFF_FFFF : quotient[23:0];

endmodule
