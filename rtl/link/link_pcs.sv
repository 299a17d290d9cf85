// Link PHY/PCS of one link: two 500 Mb/s 8b/10b lanes each way, training and retrain.
module link_pcs #(
  parameter int EYE_SYMBOLS    = 1024,  // symbols counted at each DELAYF tap
  parameter int ALIGN_SYMBOLS  = 256,   // symbols allowed to find K28.5 at each tap
  parameter int SETTLE_SYMBOLS = 256,   // wait before a sweep
  parameter int SET_COUNT      = 16     // training sets of word alignment and of each handshake step
) (
  input  logic        edge_clk,        // 250 MHz
  input  logic        link_clk,        // 125 MHz, CLKDIVF of edge_clk
  input  logic        link_reset,
  input  logic        ddr_reset,       // IDDRX2F and ODDRX2F reset, released with the CLKDIVF
  input  logic [3:0]  link_number,
  input  logic [1:0]  lane_rx_pad,
  output logic [1:0]  lane_tx_pad,

  // control, from the register block
  input  logic        training_enable,
  input  logic        retrain,         // one-cycle strobe

  // framer pairs, lane 0 in bits 7:0 and in k bit 0
  input  logic [15:0] tx_pair_data,
  input  logic [1:0]  tx_pair_k,
  output logic        tx_pair_take,
  output logic        rx_pair_valid,
  output logic [15:0] rx_pair_data,
  output logic [1:0]  rx_pair_k,
  output logic        rx_pair_error,
  output logic        link_up,

  // alignment, lane l in the l-th field
  output logic [13:0] lane_tap,
  output logic [7:0]  lane_bit_slip,
  output logic [5:0]  lane_gearbox_phase,
  output logic [2:0]  deskew_delay,
  output logic        deskew_lane,     // lane 1 delayed
  output logic [2:0]  training_step,

  // events, one-cycle strobes
  output logic [1:0]  code_error,      // code or disparity error on lane l while up
  output logic        retrain_event,

  // symbol boundary stamps
  output logic        rx_stamp,        // K23.7 pair on rx_pair_data in this cycle
  output logic [2:0]  rx_stamp_phase,
  output logic        tx_stamp,        // K23.7 pair taken in this cycle
  output logic [2:0]  tx_stamp_phase
);

  // FRAME PHASE
  // Five link cycles carry two symbols a lane; every gearbox and pair slot
  // is placed by this count.
  // The gearboxes and the transmit slots take the phase one-hot, bit k in
  // frame phase k, which saves a decode at each use. The count is kept for
  // the stamp phases.
  logic [2:0] frame_phase;
  logic [4:0] phase;

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      frame_phase <= 3'd0;
      phase       <= 5'b00001;
    end else begin
      frame_phase <= (frame_phase == 3'd4) ? 3'd0 : frame_phase + 3'd1;
      phase       <= {phase[3:0], phase[4]};
    end

  // RECEIVE LANES
  logic [1:0]  tap_load, tap_step, slip, code_valid;
  logic [19:0] code;

  for (genvar l = 0; l < 2; l++) begin : lane
    lane_rx #(
      .LANE (l)
    ) receive (
      .edge_clk      (edge_clk),
      .link_clk      (link_clk),
      .link_reset    (link_reset),
      .ddr_reset     (ddr_reset),
      .rx_pad        (lane_rx_pad[l]),
      .phase         (phase),
      .tap_load      (tap_load[l]),
      .tap_step      (tap_step[l]),
      .slip          (slip[l]),
      .code_valid    (code_valid[l]),
      .code          (code[10*l +: 10]),
      .bit_slip      (lane_bit_slip[4*l +: 4]),
      .gearbox_phase (lane_gearbox_phase[3*l +: 3])
    );
  end

  // DECODER
  // The lanes hand over their symbols on alternate cycles, so one decoder
  // serves both.
  logic       symbol_valid, symbol_lane, symbol_k, bad_code, bad_disparity;
  logic [7:0] symbol_data;
  logic [9:0] symbol;

  decoder_8b10b decoder (
    .clk             (link_clk),
    .reset           (link_reset),
    .code_valid      (code_valid != 2'b00),
    .code_lane       (code_valid[1]),
    .code            (code_valid[1] ? code[19:10] : code[9:0]),
    .symbol_valid    (symbol_valid),
    .symbol_lane     (symbol_lane),
    .symbol_data     (symbol_data),
    .symbol_k        (symbol_k),
    .code_error      (bad_code),
    .disparity_error (bad_disparity)
  );

  assign symbol = {bad_code || bad_disparity, symbol_k, symbol_data};

  // The training sees both lanes of a symbol time together, in the cycle
  // after lane 1's symbol, and lane 0's flags wait a cycle for it.
  logic       training_symbol, comma, waiting_comma, waiting_error;
  logic [1:0] lane_comma, training_error;

  assign comma = symbol_valid && symbol_k && symbol_data == 8'hBC && !symbol[9];

  always_ff @(posedge link_clk or posedge link_reset)
    if (link_reset) begin
      training_symbol <= 1'b0;
      training_error  <= 2'b00;
      lane_comma      <= 2'b00;
      waiting_comma   <= 1'b0;
      waiting_error   <= 1'b0;
    end else begin
      training_symbol <= symbol_valid && symbol_lane;
      training_error  <= {2{symbol_valid && symbol_lane}} & {symbol[9], waiting_error};
      lane_comma      <= {2{symbol_valid && symbol_lane}} & {comma, waiting_comma};
      if (symbol_valid && !symbol_lane) begin
        waiting_comma <= comma;
        waiting_error <= symbol[9];
      end
    end

  // DESKEW
  logic        pair_valid;
  logic [15:0] pair_data;
  logic [1:0]  pair_k, pair_lane_error;
  logic        skew_found, skew_lane;
  logic [1:0]  skew_depth;

  deskew lane_deskew (
    .link_clk     (link_clk),
    .link_reset   (link_reset),
    .symbol_valid (symbol_valid),
    .symbol_lane  (symbol_lane),
    .symbol       (symbol),
    .delay        (deskew_delay[1:0]),
    .delayed_lane (deskew_lane),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_k       (pair_k),
    .lane_error   (pair_lane_error),
    .skew_found   (skew_found),
    .skew_lane    (skew_lane),
    .skew_depth   (skew_depth)
  );

  // RECEIVED PAIRS
  logic       monitor_enable;
  logic       set_received, unready_seen, error_limit, start_timeout;
  logic [2:0] set_state;

  link_pcs_receive receive (
    .link_clk         (link_clk),
    .link_reset       (link_reset),
    .frame_phase      (frame_phase),
    .link_up          (link_up),
    .monitor_enable   (monitor_enable),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_k           (pair_k),
    .lane_error       (pair_lane_error),
    .rx_pair_valid    (rx_pair_valid),
    .rx_pair_data     (rx_pair_data),
    .rx_pair_k        (rx_pair_k),
    .rx_pair_error    (rx_pair_error),
    .rx_stamp         (rx_stamp),
    .rx_stamp_phase   (rx_stamp_phase),
    .set_received     (set_received),
    .set_state        (set_state),
    .unready_seen     (unready_seen),
    .error_limit      (error_limit),
    .start_timeout    (start_timeout),
    .code_error       (code_error)
  );

  // TRANSMIT
  logic       set_end;
  logic [7:0] set_end_state, training_state;

  link_pcs_transmit transmit (
    .edge_clk       (edge_clk),
    .link_clk       (link_clk),
    .link_reset     (link_reset),
    .ddr_reset      (ddr_reset),
    .frame_phase    (frame_phase),
    .phase          (phase),
    .link_number    (link_number),
    .link_up        (link_up),
    .training_state (training_state),
    .tx_pair_data   (tx_pair_data),
    .tx_pair_k      (tx_pair_k),
    .tx_pair_take   (tx_pair_take),
    .set_end        (set_end),
    .set_end_state  (set_end_state),
    .tx_stamp       (tx_stamp),
    .tx_stamp_phase (tx_stamp_phase),
    .lane_tx_pad    (lane_tx_pad)
  );

  // TRAINING
  link_pcs_training #(
    .EYE_SYMBOLS    (EYE_SYMBOLS),
    .ALIGN_SYMBOLS  (ALIGN_SYMBOLS),
    .SETTLE_SYMBOLS (SETTLE_SYMBOLS),
    .SET_COUNT      (SET_COUNT)
  ) training (
    .link_clk         (link_clk),
    .link_reset       (link_reset),
    .training_enable  (training_enable),
    .retrain          (retrain),
    .symbol_valid     (training_symbol),
    .lane_comma       (lane_comma),
    .lane_error       (training_error),
    .tap_load         (tap_load),
    .tap_step         (tap_step),
    .lane_tap         (lane_tap),
    .slip             (slip),
    .pair_valid       (pair_valid),
    .skew_found       (skew_found),
    .skew_lane        (skew_lane),
    .skew_depth       (skew_depth),
    .deskew_delay     (deskew_delay),
    .deskew_lane      (deskew_lane),
    .set_received     (set_received),
    .set_state        (set_state),
    .unready_seen     (unready_seen),
    .error_limit      (error_limit),
    .start_timeout    (start_timeout),
    .monitor_enable   (monitor_enable),
    .set_end          (set_end),
    .set_end_state    (set_end_state),
    .training_state   (training_state),
    .link_up          (link_up),
    .training_step    (training_step),
    .retrain_event    (retrain_event)
  );

endmodule
