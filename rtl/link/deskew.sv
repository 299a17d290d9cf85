// Two-lane deskew: delays one lane by whole symbols and pairs the lanes, with a K28.3 skew finder.
module deskew (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        symbol_valid,    // both lanes, two consecutive cycles a frame
  input  logic [19:0] lane_symbol,     // lane l in 10l+9:10l as {error, k, data}
  input  logic [1:0]  delay,
  input  logic        delayed_lane,

  output logic        pair_valid,      // cycles 1 and 3 after the second symbol of a frame
  output logic [15:0] pair_data,       // lane 0 in bits 7:0
  output logic [1:0]  pair_k,
  output logic [1:0]  lane_error,

  output logic        skew_found,      // both lanes hold a K28.3 within four symbols
  output logic        skew_lane,       // lane whose marker came first, to be delayed
  output logic [1:0]  skew_depth
);

  localparam logic [9:0] MARKER = {1'b0, 1'b1, 8'h7C};  // K28.3 without error

  // SYMBOL HISTORY, newest in entry 0, with a marker flag for each entry
  // Four entries are enough because the marker repeats every four symbols,
  // so the shortest delay that lines the lanes up is never more than three.
  logic [9:0] history [2][4];
  logic [3:0] marker  [2];
  logic       valid_delayed;
  logic [1:0] read_delayed;
  logic       read_a, read_b;

  always_ff @(posedge link_clk)
    if (symbol_valid)
      for (int l = 0; l < 2; l++) begin
        for (int i = 3; i > 0; i--) history[l][i] <= history[l][i-1];
        history[l][0] <= lane_symbol[10*l +: 10];
      end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      marker[0] <= 4'd0;
      marker[1] <= 4'd0;
    end else if (symbol_valid)
      for (int l = 0; l < 2; l++)
        marker[l] <= {marker[l][2:0], lane_symbol[10*l +: 10] == MARKER};

  // Symbol A sits in entry 0 on the cycle that symbol B arrives, and B sits
  // there two cycles later. The next frame arrives two cycles after that.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      valid_delayed <= 1'b0;
      read_delayed  <= 2'b00;
    end else begin
      valid_delayed <= symbol_valid;
      read_delayed  <= {read_delayed[0], read_a};
    end

  assign read_a = symbol_valid && valid_delayed;
  assign read_b = read_delayed[1];

  // PAIRING
  logic [9:0] selected [2];

  always_comb
    for (int l = 0; l < 2; l++)
      selected[l] = history[l][(delayed_lane == l[0]) ? delay : 2'd0];

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) pair_valid <= 1'b0;
    else            pair_valid <= read_a || read_b;

  always_ff @(posedge link_clk) begin
    pair_data  <= {selected[1][7:0], selected[0][7:0]};
    pair_k     <= {selected[1][8], selected[0][8]};
    lane_error <= {selected[1][9], selected[0][9]};
  end

  // SKEW FINDER
  // When one lane shows its marker in entry 0, the depth of the other
  // lane's newest marker is the delay that lines the two up.
  logic [1:0] marker_now;
  logic [1:0] depth [2];
  logic [1:0] depth_found;

  always_comb
    for (int l = 0; l < 2; l++) begin
      marker_now[l]  = marker[l][0];
      depth[l]       = 2'd0;
      depth_found[l] = marker[l] != 4'd0;
      for (int i = 3; i >= 0; i--)
        if (marker[l][i]) depth[l] = 2'(i);
    end

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      skew_found <= 1'b0;
      skew_lane  <= 1'b0;
      skew_depth <= 2'd0;
    end else begin
      skew_found <= (read_a || read_b) && ((marker_now[0] && depth_found[1]) || (marker_now[1] && depth_found[0]));
      skew_lane  <= marker_now[0] && depth_found[1];
      skew_depth <= (marker_now[0] && depth_found[1]) ? depth[1] : depth[0];
    end

endmodule
