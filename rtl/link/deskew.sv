// Two-lane deskew: delays one lane by whole symbols and pairs the lanes, with a K28.3 skew finder.
module deskew (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        symbol_valid,    // lane 0, lane 1, lane 0, lane 1 on consecutive cycles of a frame
  input  logic        symbol_lane,
  input  logic [9:0]  symbol,          // {error, k, data}
  input  logic [1:0]  delay,
  input  logic        delayed_lane,

  output logic        pair_valid,      // the cycle after each lane 1 symbol
  output logic [15:0] pair_data,       // lane 0 in bits 7:0
  output logic [1:0]  pair_k,
  output logic [1:0]  lane_error,

  output logic        skew_found,      // both lanes hold a K28.3 within four symbols
  output logic        skew_lane,       // lane whose marker came first, to be delayed
  output logic [1:0]  skew_depth
);

  localparam logic [9:0] MARKER = {1'b0, 1'b1, 8'h7C};  // K28.3 without error

  // SYMBOL HISTORY, newest in entry 0
  // Only the delayed lane needs a history. A pair is read when its lane 1
  // symbol arrives, which is then lane 1's symbol at depth 0. A change of
  // the delayed lane takes four of its symbols to fill the history again,
  // which happens only during training.
  logic [9:0] history [4];
  logic [9:0] newest_0;                // lane 0's newest symbol
  logic [3:0] marker  [2];             // K28.3 flags of each lane's last four symbols
  logic [1:0] arriving;
  logic       incoming_marker;

  assign arriving        = {2{symbol_valid}} & {symbol_lane, !symbol_lane};
  assign incoming_marker = symbol == MARKER;

  always_ff @(posedge link_clk) begin
    if (arriving[0]) newest_0 <= symbol;
    if (arriving[delayed_lane]) begin
      for (int i = 3; i > 0; i--) history[i] <= history[i-1];
      history[0] <= symbol;
    end
  end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      marker[0] <= 4'd0;
      marker[1] <= 4'd0;
    end else
      for (int l = 0; l < 2; l++)
        if (arriving[l]) marker[l] <= {marker[l][2:0], incoming_marker};

  // PAIRING
  logic [9:0] delayed, selected_0, selected_1;

  assign delayed    = !delayed_lane ? history[delay] : (delay == 2'd0) ? symbol : history[delay - 2'd1];
  assign selected_0 = delayed_lane ? newest_0 : delayed;
  assign selected_1 = delayed_lane ? delayed : symbol;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) pair_valid <= 1'b0;
    else            pair_valid <= arriving[1];

  always_ff @(posedge link_clk) begin
    pair_data  <= {selected_1[7:0], selected_0[7:0]};
    pair_k     <= {selected_1[8], selected_0[8]};
    lane_error <= {selected_1[9], selected_0[9]};
  end

  // SKEW FINDER
  // When one lane shows its marker in entry 0, the depth of the other
  // lane's newest marker is the delay that lines the two up.
  logic [3:0] view [2];
  logic [1:0] marker_now, depth_found;
  logic [1:0] depth [2];

  assign view[0] = marker[0];
  assign view[1] = {marker[1][2:0], incoming_marker};

  always_comb
    for (int l = 0; l < 2; l++) begin
      marker_now[l]  = view[l][0];
      depth[l]       = 2'd0;
      depth_found[l] = view[l] != 4'd0;
      for (int i = 3; i >= 0; i--)
        if (view[l][i]) depth[l] = 2'(i);
    end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      skew_found <= 1'b0;
      skew_lane  <= 1'b0;
      skew_depth <= 2'd0;
    end else begin
      skew_found <= arriving[1] && ((marker_now[0] && depth_found[1]) || (marker_now[1] && depth_found[0]));
      skew_lane  <= marker_now[0] && depth_found[1];
      skew_depth <= (marker_now[0] && depth_found[1]) ? depth[1] : depth[0];
    end

endmodule
