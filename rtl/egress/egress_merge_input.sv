// Round-robin take of whole cells from the ten RX cell FIFOs, with no idle cycle between cells.
module egress_merge_input (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          enable,

  input  logic [9:0]    rx_valid,
  input  logic [10*64-1:0] rx_data,
  input  logic [10*10-1:0] rx_level,
  output logic [9:0]    rx_ready,
  output logic [9:0]    rx_hold,

  output logic          word_valid,
  output logic [2:0]    word_index,
  output logic [63:0]   word_data,
  output logic          header_next,       // a header is in word_data on the next cycle
  output logic [4:0]    channel_next       // and its channel
);

  // ELIGIBLE FIFOS
  // A FIFO qualifies with a whole cell. The one being read must also hold the
  // next cell, counted over the words of the current one still in it. The
  // levels are tested bit by bit, which synthesis would otherwise build as
  // carry chains.
  logic        active;
  logic [2:0]  index;
  logic [9:0]  current;
  logic [9:0]  eligible;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) eligible <= '0;
    else
      for (int i = 0; i < 10; i++)
        eligible[i] <= rx_valid[i] && ((active && current[i]) ? |rx_level[10*i+4 +: 6]     // 16 or more
                                                              : |rx_level[10*i+3 +: 7]);   // 8 or more

  // ROUND ROBIN
  // FIFOs above the last one taken go first. The lowest set bit and the
  // mask above it both come from one decrement, and the mask is kept in a
  // register rather than worked out again from the last choice.
  logic [9:0]  above;
  logic [9:0]  masked;
  logic [10:0] masked_less;
  logic [9:0]  eligible_less;
  logic        use_masked;
  logic [9:0]  choice;
  logic [9:0]  above_next;

  assign masked        = eligible & above;
  assign masked_less   = {1'b0, masked} - 11'd1;
  assign eligible_less = eligible - 10'd1;
  assign use_masked    = !masked_less[10];
  assign choice        = use_masked ? (masked & ~masked_less[9:0]) : (eligible & ~eligible_less);
  assign above_next    = use_masked ? ~(masked ^ masked_less[9:0]) : ~(eligible ^ eligible_less);

  // SEQUENCE
  // The next FIFO is chosen on word 6 so that its header follows word 7.
  logic       next_valid;
  logic [9:0] next;
  logic       decide;
  logic       abort;
  logic       finish;

  assign decide = enable && (eligible != '0) && (active ? (index == 3'd6) : !next_valid);
  assign abort  = active && index == 3'd0 && (rx_valid & current) == '0;
  assign finish = active && index == 3'd7;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      active     <= 1'b0;
      index      <= '0;
      current    <= '0;
      next_valid <= 1'b0;
      next       <= '0;
      above      <= 10'h3FE;
      rx_ready   <= '0;
      rx_hold    <= '0;
    end else begin
      if (decide) begin
        next_valid <= 1'b1;
        next       <= choice;
        above      <= above_next;
      end

      if (abort) begin
        active   <= 1'b0;
        index    <= '0;
        rx_ready <= '0;
      end else if (active && !finish) begin
        index <= index + 3'd1;
      end else if (next_valid) begin
        active     <= 1'b1;
        index      <= '0;
        current    <= next;
        next_valid <= 1'b0;
        rx_ready   <= next;
      end else begin
        active   <= 1'b0;
        index    <= '0;
        rx_ready <= '0;
      end

      // Hold covers a FIFO from its choice to the last word of its cell.
      rx_hold <= (decide ? choice : (next_valid ? next : '0))
               | ((active && !finish && !abort) ? current : '0);
    end

  // CAPTURE
  // Every port is registered before the mux, since its data comes straight
  // from a block RAM output. A port not taken registers zero, so the mux is
  // a plain OR.
  logic [63:0] port_data [10];
  logic [9:0]  taken;
  logic [2:0]  taken_index;

  always_ff @(posedge core_clk)
    for (int i = 0; i < 10; i++) port_data[i] <= (rx_ready[i] && rx_valid[i]) ? rx_data[64*i +: 64] : 64'd0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      taken       <= '0;
      taken_index <= '0;
      word_valid  <= 1'b0;
      word_index  <= '0;
      header_next <= 1'b0;
    end else begin
      taken       <= rx_ready & rx_valid;
      taken_index <= index;
      word_valid  <= taken != '0;
      word_index  <= taken_index;
      header_next <= (rx_ready & rx_valid) != '0 && index == 3'd0;
    end

  logic [63:0] merged;

  always_comb begin
    merged = '0;
    for (int i = 0; i < 10; i++) merged = merged | port_data[i];
  end

  always_ff @(posedge core_clk) word_data <= merged;

  assign channel_next = merged[63:59];

endmodule
