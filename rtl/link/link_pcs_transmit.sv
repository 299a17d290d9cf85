// Transmit pair source: training sets while the link is down, the framer's pairs while it is up.
module link_pcs_transmit (
  input  logic        edge_clk,
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic        ddr_reset,
  input  logic [2:0]  frame_phase,
  input  logic [4:0]  phase,           // one-hot, bit k in frame phase k
  input  logic [3:0]  link_number,
  input  logic        link_up,
  input  logic [7:0]  training_state,

  input  logic [15:0] tx_pair_data,    // lane 0 in bits 7:0
  input  logic [1:0]  tx_pair_k,
  output logic        tx_pair_take,

  output logic        set_end,         // last pair of a training set is being taken
  output logic [7:0]  set_end_state,   // state byte that the set carried
  output logic        tx_stamp,        // K23.7 pair taken in this cycle
  output logic [2:0]  tx_stamp_phase,

  output logic [1:0]  lane_tx_pad
);

  localparam logic [7:0] COM = 8'hBC;  // K28.5
  localparam logic [7:0] ALN = 8'h7C;  // K28.3
  localparam logic [7:0] STM = 8'hF7;  // K23.7

  // PAIR SLOTS, frame phases 0 and 2
  logic       slot;
  logic [1:0] set_pair;
  logic [7:0] set_state;

  assign slot = phase[0] || phase[2];

  // A set keeps the state byte that it started with.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      set_pair  <= 2'd0;
      set_state <= 8'h00;
    end else if (link_up) begin
      set_pair  <= 2'd0;
    end else if (slot) begin
      set_pair <= set_pair + 2'd1;
      if (set_pair == 2'd0) set_state <= training_state;
    end

  // TRAINING SET
  logic [15:0] training_data;
  logic [1:0]  training_k;
  logic [7:0]  link_byte;

  assign link_byte = {4'd0, link_number};

  always_comb
    case (set_pair)
      2'd0:    begin training_data = {COM, COM};                training_k = 2'b11; end
      2'd1:    begin training_data = {ALN, ALN};                training_k = 2'b11; end
      2'd2:    begin training_data = {~set_state, set_state};   training_k = 2'b00; end
      default: begin training_data = {~link_byte, link_byte};   training_k = 2'b00; end
    endcase

  // SYMBOLS TO THE ENCODER
  // One encoder codes lane 0 and then lane 1 of each pair, in the four
  // cycles that follow the first slot of a frame. Lane 1 of a pair waits a
  // cycle in its own register, so that no lane multiplexer sits in front
  // of the code table.
  logic [15:0] pair_data;
  logic [1:0]  pair_k;
  logic [7:0]  symbol_data, waiting_data;
  logic        symbol_k, waiting_k, lane_select;

  assign tx_pair_take = slot && link_up;
  assign pair_data    = link_up ? tx_pair_data : training_data;
  assign pair_k       = link_up ? tx_pair_k    : training_k;
  assign lane_select  = phase[2] || phase[4];

  // The reset keeps synthesis from moving this register behind the code
  // table, where its multiplexers would join the table's path.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      symbol_data <= 8'd0;
      symbol_k    <= 1'b0;
    end else begin
      symbol_data <= slot ? pair_data[7:0] : waiting_data;
      symbol_k    <= slot ? pair_k[0]      : waiting_k;
    end

  always_ff @(posedge link_clk)
    if (slot) begin
      waiting_data <= pair_data[15:8];
      waiting_k    <= pair_k[1];
    end

  logic       code_valid;
  logic [9:0] code;

  encoder_8b10b encoder (
    .clk          (link_clk),
    .reset        (link_reset),
    .symbol_valid (!phase[0]),
    .symbol_lane  (lane_select),
    .symbol_data  (symbol_data),
    .symbol_k     (symbol_k),
    .code_valid   (code_valid),
    .code         (code)
  );

  // The end of a set is registered in the cycle before its slot. Between
  // slots the pair count holds, and the link comes up only in a slot cycle.
  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) set_end <= 1'b0;
    else            set_end <= (phase[4] || phase[1]) && !link_up && set_pair == 2'd3;

  assign set_end_state = set_state;

  assign tx_stamp       = tx_pair_take && tx_pair_k == 2'b11 && tx_pair_data == {STM, STM};
  assign tx_stamp_phase = frame_phase;

  // LANES
  // Codes leave the encoder in frame phases 3, 4, 0 and 1 as lane 0 A,
  // lane 1 A, lane 0 B and lane 1 B, each in time for its gearbox.
  logic [3:0] load;

  assign load = {4{code_valid}} & {phase[1], phase[0], phase[4], phase[3]};

  lane_tx lane_0 (
    .edge_clk    (edge_clk),
    .link_clk    (link_clk),
    .link_reset  (link_reset),
    .ddr_reset   (ddr_reset),
    .phase       (phase),
    .code        (code),
    .load_a      (load[0]),
    .load_b      (load[2]),
    .tx_pad      (lane_tx_pad[0])
  );

  lane_tx lane_1 (
    .edge_clk    (edge_clk),
    .link_clk    (link_clk),
    .link_reset  (link_reset),
    .ddr_reset   (ddr_reset),
    .phase       (phase),
    .code        (code),
    .load_a      (load[1]),
    .load_b      (load[3]),
    .tx_pad      (lane_tx_pad[1])
  );

endmodule
