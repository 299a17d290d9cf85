// Two link PCS units through lines of known delay, a master at one end and the card's whole time path at the other.
`timescale 1ns / 1ps

// LINE
// Transport delay with a seven-step jitter pattern on the edges
module tb_time_line (
  input  logic tx,
  output logic rx
);
  real  delay = 5.0;
  logic delayed = 1'b0;
  int   edges = 0;
  real  jitter [7] = '{0.0, 0.12, -0.09, 0.15, -0.15, 0.05, -0.04};

`ifdef VERILATOR
  always @(tx) begin : transport
    automatic logic value = tx === 1'b1;
    automatic real  span  = delay + jitter[edges % 7];
    edges = edges + 1;
    fork
      begin #(span) delayed = value; end
    join_none
  end
`else
  always @(tx) begin
    delayed <= #(delay + jitter[edges % 7]) (tx === 1'b1);
    edges = edges + 1;
  end
`endif

  assign rx = delayed;
endmodule

// FRAMER STAND-IN
// Idle sets between time messages. A message is a K23.7 pair, eight pairs
// of body and a pair in place of the CRC. The body is read as each pair is
// taken, or held from the K23.7 pair on when LATCH is set.
module tb_time_framer #(
  parameter bit LATCH = 1'b0
) (
  input  logic         clk,
  input  logic         take,
  output logic [15:0]  data,
  output logic [1:0]   k,
  input  logic         send_valid,
  input  logic [127:0] send_body,
  output logic         send_started,
  input  logic         rx_valid,
  input  logic [15:0]  rx_data,
  input  logic [1:0]   rx_k,
  output logic         receive_valid,
  output logic [127:0] receive_body
);
  int          position = -1;          // -1 idle, 0 K23.7, 1 to 8 body, 9 CRC
  logic [127:0] held;
  logic [127:0] body;
  longint      idle_count = 0;

  assign body = LATCH ? held : send_body;

  always_comb begin
    send_started = take && position == 0;
    if (position < 0) begin
      if (idle_count % 2 == 0) begin data = 16'hBCBC; k = 2'b11; end
      else begin data = {~idle_count[7:0], idle_count[7:0]}; k = 2'b00; end
    end else if (position == 0) begin
      data = 16'hF7F7; k = 2'b11;
    end else if (position <= 8) begin
      data = {body[127 - 16*(position-1) - 8 -: 8], body[127 - 16*(position-1) -: 8]};
      k = 2'b00;
    end else begin
      data = 16'h0000; k = 2'b00;
    end
  end

  always @(posedge clk)
    if (take) begin
      if (position < 0) begin
        idle_count <= idle_count + 1;
        if (send_valid && idle_count % 2 == 1) position <= 0;
      end else if (position == 9) position <= -1;
      else begin
        if (position == 0) held <= send_body;
        position <= position + 1;
      end
    end

  // receiver
  int rx_position = -1;
  always @(posedge clk) begin
    receive_valid <= 1'b0;
    if (rx_valid) begin
      if (rx_k == 2'b11 && rx_data == 16'hF7F7) rx_position <= 0;
      else if (rx_position >= 0 && rx_position < 8) begin
        receive_body[127 - 16*rx_position -: 8]     <= rx_data[7:0];
        receive_body[127 - 16*rx_position - 8 -: 8] <= rx_data[15:8];
        if (rx_position == 7) receive_valid <= 1'b1;
        rx_position <= rx_position + 1;
      end else rx_position <= -1;
    end
  end
endmodule

module tb_time_pcs;

  localparam int EYE_SYMBOLS    = 96;
  localparam int ALIGN_SYMBOLS  = 192;
  localparam int SETTLE_SYMBOLS = 128;
  localparam real TRAIN_LIMIT   = 2500000.0;
  localparam longint MASTER_BASE = 64'd1700000000000000000;
  localparam real RAW_ORIGIN     = 320.0;   // simulated time of raw 0 ns

  int passed = 0;
  int failed = 0;

  // Planted faults, each of which one of the checks must catch:
  // 1 the stamper's receive phase held at the first pair of a frame,
  // 2 the master's t4 taken 0.3 ns late.
  int fault = 0;
  initial void'($value$plusargs("fault=%d", fault));

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("%t PASS %s", $realtime, what);
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // CLOCKS AND RESETS
  // The core and side B share edges every 40 ns with raw 0 on an 80 ns
  // boundary, as PLL LL's outputs do; side A runs at an unrelated phase.
  localparam real PHASE_A = 0.5;
  localparam real PHASE_B = 2.0;

  logic source_a = 1'b0, source_b = 1'b0, core_clk = 1'b1;
  logic ddr_reset = 1'b1, core_reset = 1'b1, hold_reset_b = 1'b0, retrain_b = 1'b0;
  logic edge_clk_a, edge_clk_b, link_clk_a, link_clk_b;
  logic link_reset_a, link_reset_b, side_reset_b;

  initial begin #(PHASE_A); forever #2 source_a = !source_a; end
  initial begin #(PHASE_B); forever #2 source_b = !source_b; end
  initial forever #5 core_clk = !core_clk;
  initial #101 ddr_reset = 1'b0;
  initial #325 core_reset = 1'b0;

  ECLKSYNCB edge_sync_a (.ECLKI(source_a), .STOP(1'b0), .ECLKO(edge_clk_a));
  ECLKSYNCB edge_sync_b (.ECLKI(source_b), .STOP(1'b0), .ECLKO(edge_clk_b));
  CLKDIVF #(.DIV("2.0")) divide_a (.CLKI(edge_clk_a), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(link_clk_a));
  CLKDIVF #(.DIV("2.0")) divide_b (.CLKI(edge_clk_b), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(link_clk_b));
  reset_sync release_a (.clk(link_clk_a), .reset_in(ddr_reset), .reset_out(link_reset_a));
  reset_sync release_b (.clk(link_clk_b), .reset_in(ddr_reset || hold_reset_b), .reset_out(link_reset_b));
  reset_sync release_side (.clk(link_clk_b), .reset_in(ddr_reset), .reset_out(side_reset_b));

  // LINES
  logic [1:0] pad_a_tx, pad_a_rx, pad_b_tx, pad_b_rx;

  tb_time_line a_to_b_0 (.tx(pad_a_tx[0]), .rx(pad_b_rx[0]));
  tb_time_line a_to_b_1 (.tx(pad_a_tx[1]), .rx(pad_b_rx[1]));
  tb_time_line b_to_a_0 (.tx(pad_b_tx[0]), .rx(pad_a_rx[0]));
  tb_time_line b_to_a_1 (.tx(pad_b_tx[1]), .rx(pad_a_rx[1]));

  function automatic real to_card();
    return (a_to_b_0.delay + a_to_b_1.delay) / 2.0;
  endfunction
  function automatic real to_master();
    return (b_to_a_0.delay + b_to_a_1.delay) / 2.0;
  endfunction

  // PCS A, the master's end
  logic        take_a, rx_valid_a, rx_error_a, up_a, rx_stamp_a, tx_stamp_a, retrain_event_a, deskew_lane_a;
  logic [15:0] tx_data_a, rx_data_a;
  logic [1:0]  tx_k_a, rx_k_a, code_error_a;
  logic [13:0] tap_a;
  logic [7:0]  slip_a;
  logic [5:0]  gear_a;
  logic [2:0]  deskew_delay_a, step_a, rx_phase_a, tx_phase_a;

  link_pcs #(.EYE_SYMBOLS(EYE_SYMBOLS), .ALIGN_SYMBOLS(ALIGN_SYMBOLS), .SETTLE_SYMBOLS(SETTLE_SYMBOLS)) pcs_a (
    .edge_clk (edge_clk_a), .link_clk (link_clk_a), .link_reset (link_reset_a), .ddr_reset (ddr_reset),
    .link_number (4'd0), .lane_rx_pad (pad_a_rx), .lane_tx_pad (pad_a_tx),
    .training_enable (1'b1), .retrain (1'b0),
    .tx_pair_data (tx_data_a), .tx_pair_k (tx_k_a), .tx_pair_take (take_a),
    .rx_pair_valid (rx_valid_a), .rx_pair_data (rx_data_a), .rx_pair_k (rx_k_a), .rx_pair_error (rx_error_a),
    .link_up (up_a), .lane_tap (tap_a), .lane_bit_slip (slip_a), .lane_gearbox_phase (gear_a),
    .deskew_delay (deskew_delay_a), .deskew_lane (deskew_lane_a), .training_step (step_a),
    .code_error (code_error_a), .retrain_event (retrain_event_a),
    .rx_stamp (rx_stamp_a), .rx_stamp_phase (rx_phase_a), .tx_stamp (tx_stamp_a), .tx_stamp_phase (tx_phase_a)
  );

  // PCS B, its time link and raw time base, and the core's time unit
  logic        take_b, rx_valid_b, rx_error_b, up_b, rx_stamp_b, tx_stamp_b, retrain_event_b, deskew_lane_b;
  logic [15:0] tx_data_b, rx_data_b;
  logic [1:0]  tx_k_b, rx_k_b, code_error_b;
  logic [13:0] tap_b;
  logic [7:0]  slip_b;
  logic [5:0]  gear_b;
  logic [2:0]  deskew_delay_b, step_b, rx_phase_b, tx_phase_b;

  link_pcs #(.EYE_SYMBOLS(EYE_SYMBOLS), .ALIGN_SYMBOLS(ALIGN_SYMBOLS), .SETTLE_SYMBOLS(SETTLE_SYMBOLS)) pcs_b (
    .edge_clk (edge_clk_b), .link_clk (link_clk_b), .link_reset (link_reset_b), .ddr_reset (ddr_reset),
    .link_number (4'd7), .lane_rx_pad (pad_b_rx), .lane_tx_pad (pad_b_tx),
    .training_enable (1'b1), .retrain (retrain_b),
    .tx_pair_data (tx_data_b), .tx_pair_k (tx_k_b), .tx_pair_take (take_b),
    .rx_pair_valid (rx_valid_b), .rx_pair_data (rx_data_b), .rx_pair_k (rx_k_b), .rx_pair_error (rx_error_b),
    .link_up (up_b), .lane_tap (tap_b), .lane_bit_slip (slip_b), .lane_gearbox_phase (gear_b),
    .deskew_delay (deskew_delay_b), .deskew_lane (deskew_lane_b), .training_step (step_b),
    .code_error (code_error_b), .retrain_event (retrain_event_b),
    .rx_stamp (rx_stamp_b), .rx_stamp_phase (rx_phase_b), .tx_stamp (tx_stamp_b), .tx_stamp_phase (tx_phase_b)
  );

  logic         epoch, epoch_value_valid, raw_valid_b;
  logic [31:0]  epoch_value, raw_b;
  logic         send_valid_b, send_started_b, receive_valid_b;
  logic [127:0] send_body_b, receive_body_b;
  logic [15:0]  asymmetry_b = 16'd0;
  logic         entry_valid, entry_take, entry_hold;
  logic [38:0]  entry_word;
  logic [31:0]  tick;
  logic         reg_done;
  logic [31:0]  reg_read_data;
  logic [1:0]   reg_status;

  time_link_base base_b (
    .core_clk (core_clk), .core_reset (core_reset), .epoch (epoch), .epoch_value_valid (epoch_value_valid),
    .epoch_value (epoch_value), .link_clk (link_clk_b), .link_reset (side_reset_b), .raw_ns (raw_b),
    .raw_valid (raw_valid_b)
  );

  time_link link_b (
    .link_clk (link_clk_b), .link_reset (link_reset_b), .raw_ns (raw_b), .raw_valid (raw_valid_b),
    .link_up (up_b), .training_step (step_b),
    .rx_stamp (rx_stamp_b), .rx_stamp_phase (fault == 1 ? 3'd1 : rx_phase_b),
    .tx_stamp (tx_stamp_b), .tx_stamp_phase (tx_phase_b),
    .lane_tap (tap_b), .lane_bit_slip (slip_b), .deskew_delay (deskew_delay_b), .asymmetry (asymmetry_b),
    .time_send_valid (send_valid_b), .time_send_body (send_body_b),
    .time_receive_valid (receive_valid_b), .time_receive_body (receive_body_b),
    .core_clk (core_clk), .core_reset (core_reset),
    .entry_valid (entry_valid), .entry_word (entry_word), .entry_take (entry_take), .entry_hold (entry_hold)
  );

  logic [9:0] entry_takes, entry_holds;

  time_unit unit (
    .core_clk (core_clk), .core_reset (core_reset),
    .entry_valid ({9'd0, entry_valid}), .entry_word ({351'd0, entry_word}),
    .entry_take (entry_takes), .entry_hold (entry_holds),
    .side_phase (64'd0), .rearm (1'b0), .rearm_channel (5'd0),
    .reg_valid (1'b0), .reg_write (1'b0), .reg_address (16'd0), .reg_write_data (32'd0),
    .reg_done (reg_done), .reg_read_data (reg_read_data), .reg_status (reg_status),
    .snapshot (1'b0), .snapshot_clear (1'b0), .tick (tick),
    .epoch (epoch), .epoch_value_valid (epoch_value_valid), .epoch_value (epoch_value)
  );

  assign entry_take = entry_takes[0];
  assign entry_hold = entry_holds[0];

  tb_time_framer #(.LATCH(1'b1)) framer_b (
    .clk (link_clk_b), .take (take_b), .data (tx_data_b), .k (tx_k_b),
    .send_valid (send_valid_b), .send_body (send_body_b), .send_started (send_started_b),
    .rx_valid (rx_valid_b), .rx_data (rx_data_b), .rx_k (rx_k_b),
    .receive_valid (receive_valid_b), .receive_body (receive_body_b)
  );

  // EDGE TIMES
  real rise_a = 0.0, rise_b = 0.0;
  always @(negedge link_clk_a) rise_a = $realtime - 4.0;
  always @(negedge link_clk_b) rise_b = $realtime - 4.0;

  // MASTER at side A
  // A sync's t1 is its own K23.7 at the pins, written into the body before
  // the time pairs are taken; t4 is the request's arrival at A's pins.
  logic         send_valid_a = 1'b0, send_started_a, receive_valid_a;
  logic [127:0] send_body_a = '0, receive_body_a;
  real          card_sent = -1.0;      // pins time of the last K23.7 sent by B
  real          arrival_at_card = -1.0;

  tb_time_framer #(.LATCH(1'b0)) framer_a (
    .clk (link_clk_a), .take (take_a), .data (tx_data_a), .k (tx_k_a),
    .send_valid (send_valid_a), .send_body (send_body_a), .send_started (send_started_a),
    .rx_valid (rx_valid_a), .rx_data (rx_data_a), .rx_k (rx_k_a),
    .receive_valid (receive_valid_a), .receive_body (receive_body_a)
  );

  function automatic logic [79:0] master_time(input real at);
    longint units;
    units = longint'(at * 65536.0);
    return {MASTER_BASE, 16'd0} + 80'(units);
  endfunction

  bit sync_request = 0;

  always @(posedge link_clk_a) begin
    if (tx_stamp_a) begin
      arrival_at_card = rise_a + (tx_phase_a == 3'd2 ? 70.0 : 66.0) + to_card();
      if (send_body_a[127:120] == 8'h01)
        send_body_a[111:32] <= master_time(rise_a + (tx_phase_a == 3'd2 ? 70.0 : 66.0));
      send_valid_a <= 1'b0;
    end
    if (receive_valid_a && receive_body_a[127:120] == 8'h02) begin
      send_body_a  <= {8'h03, receive_body_a[119:112],
                       master_time(card_sent + to_master() + (fault == 2 ? 0.3 : 0.0)), 32'd0};
      send_valid_a <= 1'b1;
    end else if (sync_request) begin
      sync_request = 0;
      send_body_a  <= {8'h01, 8'd0, 80'd0, 32'd0};
      send_valid_a <= 1'b1;
    end
  end

  // Syncs every 8 us while the link is up
  initial forever begin
    #8000;
    if (up_a && up_b) sync_request = 1;
  end

  // ARRIVALS AND DEPARTURES AT B, by the raw ns of the stamp cycle
  real arrival [int];
  real departure [int];
  int  pending_key = -1;

  always @(posedge link_clk_b) begin
    if (rx_stamp_b) arrival[int'(raw_b)] = arrival_at_card;
    if (tx_stamp_b && send_valid_b) begin
      card_sent = rise_b + (tx_phase_b == 3'd2 ? 70.0 : 66.0);
      pending_key = int'(raw_b);
    end
  end

  // Pins of B lane 0, sampled in the middle of each bit, for the departure
  logic [9:0] probe = '0;
  real        bit_start [10];
  always @(edge_clk_b) begin
    #1.0;
    for (int i = 9; i > 0; i--) bit_start[i] = bit_start[i-1];
    bit_start[0] = $realtime - 1.0;
    probe = {probe[8:0], pad_b_tx[0]};
    if ((probe == 10'b1110101000 || probe == 10'b0001010111) && pending_key >= 0 &&
        bit_start[9] > card_sent - 6.0 && bit_start[9] < card_sent + 6.0) begin
      departure[pending_key] = bit_start[9];
      pending_key = -1;
    end
  end

  // CHECKS
  // The raw time base against the core at common edges; each committed
  // exchange's stamps against the pins and its offset against raw less
  // master time; card time against master time once locked.
  real worst_receive = 0.0, worst_transmit = 0.0, worst_offset = 0.0, worst_card = 0.0;
  int  stamps_checked = 0, unmatched = 0, base_errors = 0, base_checks = 0, card_checks = 0;
  int  deskewed = 0, results_seen = 0;
  bit  locked = 0;

  function automatic real half_asymmetry();
    return real'((32'(signed'(asymmetry_b)) * 131) >>> 2) / 65536.0;
  endfunction

  function automatic real worse(input real worst, input real error);
    return (error < 0 ? -error : error) > worst ? (error < 0 ? -error : error) : worst;
  endfunction

  always @(posedge link_clk_b)
    if (raw_valid_b && $realtime > 2000.0) begin
      if (raw_b != 32'(longint'(rise_b - RAW_ORIGIN))) base_errors++;
      base_checks++;
    end

  // The core forms only the sum of the two stamps. Each stamp is made here
  // from the fields that the core committed, with the corrections of the
  // specification, to hold them against the pins.
  function automatic real receive_stamp();
    real latency;
    latency = (unit.servo.receive_second ? 141.0 : 137.0) + real'(unit.servo.slip_0) + real'(unit.servo.slip_1) +
              10.0 * real'(unit.servo.deskew) + 820.0 / 65536.0 * (real'(unit.servo.tap_0) + real'(unit.servo.tap_1));
    return real'(unit.servo.receive_raw) - latency;
  endfunction

  function automatic real transmit_stamp();
    return real'(unit.servo.transmit_raw) + (unit.servo.transmit_second ? 70.0 : 66.0);
  endfunction

  always @(posedge core_clk) begin
    if (int'(unit.servo.commit_step) == 7) begin     // C_MASTER: the fields are in
      int receive_key, transmit_key;
      results_seen++;
      receive_key  = int'(unit.servo.receive_raw);
      transmit_key = int'(unit.servo.transmit_raw);
      if (arrival.exists(receive_key) && departure.exists(transmit_key)) begin
        worst_receive  = worse(worst_receive, RAW_ORIGIN + receive_stamp() - arrival[receive_key]);
        worst_transmit = worse(worst_transmit, RAW_ORIGIN + transmit_stamp() - departure[transmit_key]);
        stamps_checked++;
      end else unmatched++;
    end
    if (int'(unit.servo.commit_step) == 13) begin    // C_SAMPLE: the whole offset is in
      logic [79:0] expected;
      expected     = 80'd0 - master_time(RAW_ORIGIN);
      worst_offset = worse(worst_offset, real'($signed(unit.servo.committed - expected)) / 65536.0);
    end
    // Sampled on this edge, card_time holds the card time of the edge four
    // ticks back
    if (unit.servo.state == 2'd1 && locked) begin
      worst_card = worse(worst_card, real'($signed(unit.card_clock.card_time - master_time($realtime - 40.0))) / 65536.0);
      card_checks++;
    end
  end

  // PROCEDURE
  task automatic wait_up(input string what);
    real start = $realtime;
    while (!(up_a && up_b) && $realtime - start < TRAIN_LIMIT) #1000;
    check(up_a && up_b, what);
  endtask

  task automatic exchanges(input string when, input real span);
    worst_receive = 0.0;
    worst_transmit = 0.0;
    worst_offset = 0.0;
    stamps_checked = 0;
    #(span);
    if (deskew_delay_b != 3'd0) deskewed++;
    $display("%t %0d exchanges not traced, %0d results committed", $realtime, unmatched, results_seen);
    $display("%t taps %0d %0d slips %0d %0d deskew %0d on lane %0d: %0d exchanges, stamps at the pins within %0.3f and %0.3f ns, offsets within %0.3f ns, card time within %0.3f ns of the master",
             $realtime, tap_b[6:0], tap_b[13:7], slip_b[3:0], slip_b[7:4], deskew_delay_b, deskew_lane_b,
             stamps_checked, worst_receive, worst_transmit, worst_offset, worst_card);
    check(stamps_checked >= 10 && worst_receive < 0.1, {"receive stamps at the pins to 0.1 ns, ", when});
    check(stamps_checked >= 10 && worst_transmit < 0.001, {"transmit stamps at the pins, ", when});
    check(stamps_checked >= 10 && worst_offset < 0.1, {"exchange offsets to 0.1 ns, ", when});
  endtask

  task automatic retrain_with(input real ab0, input real ab1, input real ba0, input real ba1, input bit reset_card,
                              input string when);
    a_to_b_0.delay = ab0;
    a_to_b_1.delay = ab1;
    b_to_a_0.delay = ba0;
    b_to_a_1.delay = ba1;
    asymmetry_b = 16'(longint'(((ab0 + ab1) / 2.0 - (ba0 + ba1) / 2.0) * 1000.0));
    if (reset_card) begin
      hold_reset_b = 1'b1;
      #(8.0 * (3 + $urandom_range(4)));
      hold_reset_b = 1'b0;
    end else begin
      @(negedge link_clk_b);
      retrain_b = 1'b1;
      @(negedge link_clk_b);
      retrain_b = 1'b0;
    end
    #20000;
    wait_up({"training again ", when});
    exchanges(when, 150000.0);
  endtask

  initial begin
    a_to_b_0.delay = 3.3;
    a_to_b_1.delay = 3.9;
    b_to_a_0.delay = 9.9;
    b_to_a_1.delay = 9.45;
    asymmetry_b = 16'(longint'(((3.3 + 3.9) / 2.0 - (9.9 + 9.45) / 2.0) * 1000.0));
    wait_up("first training");
    exchanges("first training", 150000.0);

    // the servo locks on its next update and follows link 0 from then on
    while (unit.servo.state != 2'd1) #10000;
    #2000;
    locked = 1;
    exchanges("after the lock", 100000.0);
    retrain_with(3.3, 5.3, 3.3, 1.3, 1'b0, "lanes a bit apart");
    retrain_with(4.3, 0.3, 6.3, 2.3, 1'b1, "after a card link reset");
    retrain_with(23.6, 24.6, 30.1, 31.3, 1'b1, "longer lines");
    // Wider skews until the deskew delays a lane, which depends on where the
    // frame phase fell after the reset
    for (int skew = 5; skew < 20 && deskewed == 0; skew += 2)
      retrain_with(3.3, 3.3 + real'(skew), 3.3, 3.3 + real'(skew), 1'b1, $sformatf("lanes %0d ns apart", skew));
    check(deskewed >= 1, "a training with a lane delayed by the deskew");
    check(base_checks > 1000 && base_errors == 0, "side B's raw time equals the core's raw time at common edges");
    check(card_checks > 100000 && worst_card < 0.1, "card time within 0.1 ns of the master through the retrains");
    check(unmatched == 0, "every committed exchange traced to its messages");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
