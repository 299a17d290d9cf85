// Two link PCS units connected pad to pad through delays with deterministic jitter.
`timescale 1ns / 1ps

// LINE
// Transport delay with a seven-step jitter pattern on the edges, and a
// burst of bit errors or an inversion on request.
module tb_line (
  input  logic tx,
  output logic rx
);
  real  delay = 5.0;
  logic burst = 1'b0;
  logic invert = 1'b0;
  logic delayed = 1'b0;
  logic noise = 1'b0;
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

  always #0.77 noise = !noise;

  assign rx = delayed ^ (burst && noise) ^ invert;
endmodule

// FRAMER STAND-IN
// Every pair is a function of its index, so the far end can predict the
// stream once it has read the index from a frame.
module tb_pairs;
  function automatic logic [17:0] pair_of(input longint n);
    longint p, q;
    logic [31:0] start;
    logic [15:0] scrambled;
    p = n % 257;
    scrambled = 16'((n * 40503) ^ (n >> 5));
    if (p < 245) begin
      q = p % 35;
      start = 32'(n - q);
      if (q == 0)      pair_of = {2'b11, 16'hFBFB};
      else if (q == 1) pair_of = {2'b00, start[15:0]};
      else if (q == 2) pair_of = {2'b00, start[31:16]};
      else             pair_of = {2'b00, scrambled};
    end else if (p == 245) pair_of = {2'b11, 16'hF7F7};
    else if (p < 255)      pair_of = {2'b00, scrambled};
    else if (p == 255)     pair_of = {2'b11, 16'hBCBC};
    else                   pair_of = {2'b00, ~n[7:0], n[7:0]};
  endfunction
endmodule

module tb_framer (
  input  logic        clk,
  input  logic        take,
  output logic [15:0] data,
  output logic [1:0]  k
);
  tb_pairs pairs ();
  longint sent = 0;

  assign {k, data} = pairs.pair_of(sent);

  always @(posedge clk)
    if (take) sent <= sent + 1;
endmodule

module tb_checker (
  input  logic        clk,
  input  logic        link_up,
  input  logic        valid,
  input  logic [15:0] data,
  input  logic [1:0]  k,
  input  logic        error
);
  tb_pairs pairs ();
  int     stage = 0;
  logic [15:0] low;
  longint expected;
  longint checked = 0;
  int     mismatches = 0;
  int     errors = 0;
  int     syncs = 0;

  always @(posedge clk)
    if (!link_up) stage <= 0;
    else if (valid) begin
      if (error) errors <= errors + 1;
      case (stage)
        0: if (k == 2'b11 && data == 16'hFBFB) stage <= 1;
        1: begin low <= data; stage <= 2; end
        2: begin expected <= longint'({data, low}) + 3; stage <= 3; syncs <= syncs + 1; end
        default: begin
          if ({k, data} != pairs.pair_of(expected)) begin
            if (mismatches < 5) $display("%t mismatch: got %h/%b, expected %h", $realtime, data, k, pairs.pair_of(expected));
            mismatches <= mismatches + 1;
          end
          checked  <= checked + 1;
          expected <= expected + 1;
        end
      endcase
    end
endmodule

// HOST ACCESS IN THE LINK DOMAIN
module tb_register_port (
  input  logic        clk,
  input  logic        reset,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [1:0]  reg_status
);
  initial begin
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = 16'd0;
    reg_write_data = 32'd0;
  end

  // Drive a read so that it is sampled on the first edge after reset ends.
  task automatic first_after_reset(input logic [15:0] address,
                                   output logic [31:0] read_value, output logic [1:0] status, output bit answered);
    answered = 0;
    read_value = 32'd0;
    status = 2'd3;
    @(negedge reset);
    #0.1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    for (int i = 0; i < 16 && !answered; i++) begin
      @(posedge clk);
      #0.1;
      reg_valid = 1'b0;
      if (reg_done) begin
        answered = 1;
        read_value = reg_read_data;
        status = reg_status;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] read_value, output logic [1:0] status, output bit answered);
    answered = 0;
    read_value = 32'd0;
    status = 2'd3;
    @(posedge clk);
    #0.1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = value;
    for (int i = 0; i < 16 && !answered; i++) begin
      @(posedge clk);
      #0.1;
      reg_valid = 1'b0;
      if (reg_done) begin
        answered = 1;
        read_value = reg_read_data;
        status = reg_status;
      end
    end
  endtask
endmodule

module tb_link_pcs;

  // Short sweeps by default; FULL runs the specification's counts.
`ifdef FULL
  localparam int EYE_SYMBOLS    = 1024;
  localparam int ALIGN_SYMBOLS  = 256;
  localparam int SETTLE_SYMBOLS = 256;
  localparam real TRAIN_LIMIT   = 6000000.0;  // ns
  localparam int SET_COUNT      = 16;
`elsif SHORT
  localparam int EYE_SYMBOLS    = 64;
  localparam int ALIGN_SYMBOLS  = 64;
  localparam int SETTLE_SYMBOLS = 32;
  localparam real TRAIN_LIMIT   = 2500000.0;
  localparam int SET_COUNT      = 4;
`else
  localparam int EYE_SYMBOLS    = 96;
  localparam int ALIGN_SYMBOLS  = 192;
  localparam int SETTLE_SYMBOLS = 128;
  localparam real TRAIN_LIMIT   = 2500000.0;
  localparam int SET_COUNT      = 16;
`endif

  int passed = 0;
  int failed = 0;
  int deskew_pairs = 0, deskew_windows = 0, deskew_wrong = 0;

  // Planted faults, each of which one of the checks must catch:
  // 1 a 5 ns inversion of one lane during traffic, 2 a line delay changed
  // before a retrain, 3 a line delay changed after training.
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

  // CLOCKS AND RESETS, side A and side B
  // Both sides run from one frequency, as the chassis reference gives, at
  // unrelated phases.
  localparam real PHASE_A = 0.5;
  localparam real PHASE_B = 1.87;

  logic source_a = 1'b0, source_b = 1'b0;
  logic ddr_reset = 1'b1, hold_reset_a = 1'b0;
  logic edge_clk_a, edge_clk_b, link_clk_a, link_clk_b;
  logic link_reset_a, link_reset_b;

  initial begin #(PHASE_A); forever #2 source_a = !source_a; end
  initial begin #(PHASE_B); forever #2 source_b = !source_b; end
  initial #100 ddr_reset = 1'b0;

  ECLKSYNCB edge_sync_a (.ECLKI(source_a), .STOP(1'b0), .ECLKO(edge_clk_a));
  ECLKSYNCB edge_sync_b (.ECLKI(source_b), .STOP(1'b0), .ECLKO(edge_clk_b));
  CLKDIVF #(.DIV("2.0")) divide_a (.CLKI(edge_clk_a), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(link_clk_a));
  CLKDIVF #(.DIV("2.0")) divide_b (.CLKI(edge_clk_b), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(link_clk_b));
  reset_sync release_a (.clk(link_clk_a), .reset_in(ddr_reset || hold_reset_a), .reset_out(link_reset_a));
  reset_sync release_b (.clk(link_clk_b), .reset_in(ddr_reset), .reset_out(link_reset_b));

  // LINES, A to B and B to A
  logic [1:0] pad_a_tx, pad_a_rx, pad_b_tx, pad_b_rx;

  tb_line a_to_b_0 (.tx(pad_a_tx[0]), .rx(pad_b_rx[0]));
  tb_line a_to_b_1 (.tx(pad_a_tx[1]), .rx(pad_b_rx[1]));
  tb_line b_to_a_0 (.tx(pad_b_tx[0]), .rx(pad_a_rx[0]));
  tb_line b_to_a_1 (.tx(pad_b_tx[1]), .rx(pad_a_rx[1]));

  initial begin
    a_to_b_0.delay = 3.3;
    a_to_b_1.delay = 24.6;
    b_to_a_0.delay = 9.9;
    b_to_a_1.delay = 7.45;
  end

  // UNITS
  `define SIDE(s, number) \
  logic        training_enable_``s, retrain_``s, take_``s, rx_valid_``s, rx_error_``s, up_``s; \
  logic [15:0] tx_data_``s, rx_data_``s; \
  logic [1:0]  tx_k_``s, rx_k_``s, code_error_``s; \
  logic [13:0] tap_``s; \
  logic [7:0]  slip_``s; \
  logic [5:0]  gear_``s; \
  logic [2:0]  deskew_delay_``s, step_``s, rx_phase_``s, tx_phase_``s; \
  logic        deskew_lane_``s, retrain_event_``s, rx_stamp_``s, tx_stamp_``s; \
  logic        reg_valid_``s, reg_write_``s, reg_done_``s, snapshot_``s = 1'b0; \
  logic [15:0] reg_address_``s, asymmetry_``s; \
  logic [31:0] reg_write_data_``s, reg_read_data_``s; \
  logic [1:0]  reg_status_``s; \
  link_pcs #( \
    .EYE_SYMBOLS (EYE_SYMBOLS), .ALIGN_SYMBOLS (ALIGN_SYMBOLS), .SETTLE_SYMBOLS (SETTLE_SYMBOLS), \
    .SET_COUNT (SET_COUNT) \
  ) pcs_``s ( \
    .edge_clk (edge_clk_``s), .link_clk (link_clk_``s), .link_reset (link_reset_``s), .ddr_reset (ddr_reset), \
    .link_number (4'd``number), .lane_rx_pad (pad_``s``_rx), .lane_tx_pad (pad_``s``_tx), \
    .training_enable (training_enable_``s), .retrain (retrain_``s), \
    .tx_pair_data (tx_data_``s), .tx_pair_k (tx_k_``s), .tx_pair_take (take_``s), \
    .rx_pair_valid (rx_valid_``s), .rx_pair_data (rx_data_``s), .rx_pair_k (rx_k_``s), .rx_pair_error (rx_error_``s), \
    .link_up (up_``s), .lane_tap (tap_``s), .lane_bit_slip (slip_``s), .lane_gearbox_phase (gear_``s), \
    .deskew_delay (deskew_delay_``s), .deskew_lane (deskew_lane_``s), .training_step (step_``s), \
    .code_error (code_error_``s), .retrain_event (retrain_event_``s), \
    .rx_stamp (rx_stamp_``s), .rx_stamp_phase (rx_phase_``s), .tx_stamp (tx_stamp_``s), .tx_stamp_phase (tx_phase_``s) \
  ); \
  link_pcs_registers registers_``s ( \
    .link_clk (link_clk_``s), .link_reset (link_reset_``s), .link_number (4'd``number), \
    .reg_valid (reg_valid_``s), .reg_write (reg_write_``s), .reg_address (reg_address_``s), \
    .reg_write_data (reg_write_data_``s), .reg_done (reg_done_``s), .reg_read_data (reg_read_data_``s), \
    .reg_status (reg_status_``s), .snapshot (snapshot_``s), .snapshot_clear (1'b0), \
    .training_step (step_``s), .link_up (up_``s), .lane_tap (tap_``s), .lane_bit_slip (slip_``s), \
    .lane_gearbox_phase (gear_``s), .deskew_delay (deskew_delay_``s), .deskew_lane (deskew_lane_``s), \
    .code_error (code_error_``s), .retrain_event (retrain_event_``s), .xoff_received (1'b0), .xoff_sent (1'b0), \
    .training_enable (training_enable_``s), .retrain (retrain_``s), .asymmetry (asymmetry_``s) \
  ); \
  tb_register_port port_``s ( \
    .clk (link_clk_``s), .reset (link_reset_``s), .reg_valid (reg_valid_``s), .reg_write (reg_write_``s), .reg_address (reg_address_``s), \
    .reg_write_data (reg_write_data_``s), .reg_done (reg_done_``s), .reg_read_data (reg_read_data_``s), \
    .reg_status (reg_status_``s) \
  ); \
  tb_framer framer_``s (.clk (link_clk_``s), .take (take_``s), .data (tx_data_``s), .k (tx_k_``s)); \
  tb_checker checker_``s ( \
    .clk (link_clk_``s), .link_up (up_``s), .valid (rx_valid_``s), .data (rx_data_``s), .k (rx_k_``s), .error (rx_error_``s) \
  );

  `SIDE(a, 3)
  `SIDE(b, 7)

  // EYE
  // Time from a nominal data edge to the next sampling edge at the
  // receiver, for a lane's line delay and tap; the eye centre is 1 ns.
  function automatic real sample_offset(input real tx_phase, input real rx_phase, input real delay, input int tap);
    real x = rx_phase - tx_phase - delay - tap * 0.025;
    return x - 2.0 * $floor(x / 2.0);
  endfunction

  // STAMPS
  // Latency from a K23.7 pair taken at one end to the same pair handed to
  // the framer at the other, kept for each pair of frame phases.
  real    last_tx_time_a = -1.0e9, last_tx_time_b = -1.0e9;
  int     last_tx_phase_a, last_tx_phase_b;
  real    latency_ab [64], latency_ba [64];
  bit     seen_ab [64], seen_ba [64];
  int     stamp_count_ab = 0, stamp_count_ba = 0, stamp_spread = 0;
  bit     measuring = 0;
  int     key_ab, key_ba;
  real    latency_now_ab, latency_now_ba;

  function automatic int keys(input bit ab);
    keys = 0;
    for (int i = 0; i < 64; i++)
      if (ab ? seen_ab[i] : seen_ba[i]) keys++;
  endfunction

  // Pad to pad latency that the specification's stamp corrections give for
  // a pair of frame phases, with the receiving end's alignment and the mean
  // delay of the two lines.
  function automatic real expected_latency(input bit ab, input int key);
    int          take_phase, receive_phase;
    logic [13:0] taps;
    logic [7:0]  slips;
    logic [2:0]  deskew;
    real         line;
    take_phase    = key / 8;
    receive_phase = key % 8;
    taps          = ab ? tap_b : tap_a;
    slips         = ab ? slip_b : slip_a;
    deskew        = ab ? deskew_delay_b : deskew_delay_a;
    line          = ab ? (a_to_b_0.delay + a_to_b_1.delay) / 2.0 : (b_to_a_0.delay + b_to_a_1.delay) / 2.0;
    expected_latency = ((take_phase & 2) != 0 ? 70.0 : 66.0) + line +
                       ((receive_phase & 4) != 0 ? 141.0 : 137.0) + real'(int'(slips[3:0]) + int'(slips[7:4])) +
                       10.0 * real'(int'(deskew)) + 0.0125 * real'(int'(taps[6:0]) + int'(taps[13:7]));
  endfunction

  initial
    for (int i = 0; i < 64; i++) begin
      seen_ab[i] = 0;
      seen_ba[i] = 0;
    end

  always @(posedge link_clk_a)
    if (tx_stamp_a) begin
      last_tx_time_a  = $realtime;
      last_tx_phase_a = int'(tx_phase_a);
    end
  always @(posedge link_clk_b)
    if (tx_stamp_b) begin
      last_tx_time_b  = $realtime;
      last_tx_phase_b = int'(tx_phase_b);
    end
  always @(posedge link_clk_b)
    if (rx_stamp_b && measuring && $realtime - last_tx_time_a < 2000.0) begin
      key_ab = last_tx_phase_a * 8 + int'(rx_phase_b);
      latency_now_ab = $realtime - last_tx_time_a;
      if (seen_ab[key_ab] && (latency_ab[key_ab] - latency_now_ab > 0.0005 || latency_now_ab - latency_ab[key_ab] > 0.0005)) begin
        stamp_spread++;
        $display("%t A to B latency %0.3f ns where it was %0.3f ns, phases %0d %0d", $realtime,
                 latency_now_ab, latency_ab[key_ab], key_ab / 8, key_ab % 8);
      end
      latency_ab[key_ab] = latency_now_ab;
      seen_ab[key_ab] = 1;
      stamp_count_ab++;
    end
  always @(posedge link_clk_a)
    if (rx_stamp_a && measuring && $realtime - last_tx_time_b < 2000.0) begin
      key_ba = last_tx_phase_b * 8 + int'(rx_phase_a);
      latency_now_ba = $realtime - last_tx_time_b;
      if (seen_ba[key_ba] && (latency_ba[key_ba] - latency_now_ba > 0.0005 || latency_now_ba - latency_ba[key_ba] > 0.0005)) begin
        stamp_spread++;
        $display("%t B to A latency %0.3f ns where it was %0.3f ns, phases %0d %0d", $realtime,
                 latency_now_ba, latency_ba[key_ba], key_ba / 8, key_ba % 8);
      end
      latency_ba[key_ba] = latency_now_ba;
      seen_ba[key_ba] = 1;
      stamp_count_ba++;
    end

  // EVENTS
  int retrains_a = 0, retrains_b = 0, downs_a = 0, downs_b = 0;
  logic up_last_a = 1'b0, up_last_b = 1'b0;

  always @(posedge link_clk_a) begin
    if (retrain_event_a) retrains_a++;
    if (up_last_a && !up_a) downs_a++;
    up_last_a <= up_a;
  end
  always @(posedge link_clk_b) begin
    if (retrain_event_b) retrains_b++;
    if (up_last_b && !up_b) downs_b++;
    up_last_b <= up_b;
  end

`ifdef TRACE
  // Training steps as they change, with +define+TRACE.
  logic [2:0] step_last_a = 3'd7, step_last_b = 3'd7;
  always @(posedge link_clk_a) begin
    if (step_a != step_last_a) $display("%t A step %0d taps %0d %0d slips %0d %0d", $realtime, step_a, tap_a[6:0], tap_a[13:7], slip_a[3:0], slip_a[7:4]);
    step_last_a <= step_a;
  end
  always @(posedge link_clk_b) begin
    if (step_b != step_last_b) $display("%t B step %0d taps %0d %0d slips %0d %0d", $realtime, step_b, tap_b[6:0], tap_b[13:7], slip_b[3:0], slip_b[7:4]);
    step_last_b <= step_b;
  end
`endif

  // PROCEDURES
  task automatic wait_up(input string what);
    real start = $realtime;
    while (!(up_a && up_b) && $realtime - start < TRAIN_LIMIT) #1000;
    check(up_a && up_b, what);
    $display("%t training took %0.1f us", $realtime, ($realtime - start) / 1000.0);
  endtask

  task automatic wait_down(input string what);
    real start = $realtime;
    while ((up_a || up_b) && $realtime - start < 50000.0) #100;
    check(!up_a && !up_b, what);
  endtask

  // LANE_ALIGN_0, LANE_ALIGN_1 and DESKEW of one end, in that order from the top.
  task automatic read_alignment(input bit side_b, output logic [95:0] value);
    logic [31:0] align_0, align_1, deskew;
    logic [1:0]  status;
    bit          answered;
    logic [15:0] base;
    base = side_b ? 16'h0400 + 16'd32 * 7 : 16'h0400 + 16'd32 * 3;
    if (side_b) begin
      port_b.access(0, base + 2, 0, align_0, status, answered);
      port_b.access(0, base + 3, 0, align_1, status, answered);
      port_b.access(0, base + 4, 0, deskew, status, answered);
    end else begin
      port_a.access(0, base + 2, 0, align_0, status, answered);
      port_a.access(0, base + 3, 0, align_1, status, answered);
      port_a.access(0, base + 4, 0, deskew, status, answered);
    end
    value = {align_0, align_1, deskew};
    $display("%t side %s: lane 0 tap %0d slip %0d phase %0d, lane 1 tap %0d slip %0d phase %0d, deskew %0d on lane %0d",
             $realtime, side_b ? "B" : "A", align_0[6:0], align_0[11:8], align_0[14:12],
             align_1[6:0], align_1[11:8], align_1[14:12], deskew[2:0], deskew[3]);
  endtask

  // Readbacks of one end agree. With the short sweep a tap may move by one
  // between trainings, because 64 symbols a tap do not always meet the rare
  // errors at the edge of the eye.
  function automatic bit same_alignment(input logic [95:0] first, input logic [95:0] again);
    int tolerance;
    tolerance = 0;
`ifdef SHORT
    tolerance = 1;
`endif
    same_alignment = first[31:0] == again[31:0];
    for (int i = 1; i < 3; i++) begin
      if ((first[32*i +: 32] & ~32'h7F) != (again[32*i +: 32] & ~32'h7F)) same_alignment = 0;
      if (int'(first[32*i +: 7]) - int'(again[32*i +: 7]) > tolerance ||
          int'(again[32*i +: 7]) - int'(first[32*i +: 7]) > tolerance) same_alignment = 0;
    end
  endfunction

  task automatic check_eye(input string when);
    real offset [4];
    bit  centred = 1;
    check(pcs_a.lane[0].receive.input_delay.tap == tap_a[6:0] && pcs_a.lane[1].receive.input_delay.tap == tap_a[13:7] &&
          pcs_b.lane[0].receive.input_delay.tap == tap_b[6:0] && pcs_b.lane[1].receive.input_delay.tap == tap_b[13:7],
          {"reported taps are the DELAYF settings, ", when});
    offset[0] = sample_offset(PHASE_B, PHASE_A, b_to_a_0.delay, int'(tap_a[6:0]));
    offset[1] = sample_offset(PHASE_B, PHASE_A, b_to_a_1.delay, int'(tap_a[13:7]));
    offset[2] = sample_offset(PHASE_A, PHASE_B, a_to_b_0.delay, int'(tap_b[6:0]));
    offset[3] = sample_offset(PHASE_A, PHASE_B, a_to_b_1.delay, int'(tap_b[13:7]));
    for (int i = 0; i < 4; i++) begin
      $display("%t %s lane %0d: sampling %0.3f ns after the data edge", $realtime,
               i < 2 ? "A" : "B", i % 2, offset[i]);
      if (offset[i] < 0.5 || offset[i] > 1.5) centred = 0;
    end
    check(centred, {"taps within 0.5 ns of the eye centre, ", when});
  endtask

  task automatic run_traffic(input real duration, input string when);
    longint checked_a = checker_a.checked, checked_b = checker_b.checked;
    int mismatches = checker_a.mismatches + checker_b.mismatches;
    int errors = checker_a.errors + checker_b.errors;
    measuring = 1;
    #(duration);
    measuring = 0;
    $display("%t pairs checked: %0d at A, %0d at B", $realtime, checker_a.checked - checked_a, checker_b.checked - checked_b);
    check(checker_a.checked - checked_a > longint'(duration / 25.0) && checker_b.checked - checked_b > longint'(duration / 25.0) &&
          checker_a.mismatches + checker_b.mismatches == mismatches &&
          checker_a.errors + checker_b.errors == errors,
          {"pairs pass both ways unchanged, ", when});
  endtask


  initial begin
    logic [95:0] first_a, first_b, again_a, again_b;
    logic [31:0] data;
    logic [1:0]  status;
    bit          answered;
    int          keys_ab, keys_ba, off_keys;

    // UNKNOWNS, which only a four-state simulator can show
    #300;
    check(!$isunknown({up_a, take_a, rx_valid_a, step_a, code_error_a, retrain_event_a, rx_stamp_a, tx_stamp_a,
                       tap_a, slip_a, gear_a, deskew_delay_a, deskew_lane_a, pad_a_tx, reg_done_a,
                       up_b, take_b, rx_valid_b, step_b, code_error_b, retrain_event_b, rx_stamp_b, tx_stamp_b,
                       tap_b, slip_b, gear_b, deskew_delay_b, deskew_lane_b, pad_b_tx, reg_done_b}),
          "no unknown control output after reset");

    // TRAINING
    wait_up("training completes and both links come up");
    read_alignment(0, first_a);
    read_alignment(1, first_b);
    check(first_a[70:64] == tap_a[6:0] && first_b[38:32] == tap_b[13:7] &&
          first_b[2:0] == deskew_delay_b, "register readback matches the PCS status");
    if (fault == 3) b_to_a_1.delay += 1.0;
    check_eye("first training");

    // TRAFFIC
    if (fault == 1)
      fork
        begin
          #50000;
          a_to_b_0.invert = 1'b1;
          #5;
          a_to_b_0.invert = 1'b0;
        end
      join_none
    run_traffic(150000.0, "first training");
    check(stamp_count_ab > 10 && stamp_count_ba > 10 && stamp_spread == 0,
          "K23.7 stamps at both ends, one latency for each pair of frame phases");
    keys_ab = keys(1);
    keys_ba = keys(0);
    // The stamps fall on clock edges, so a latency within half a bit of the
    // corrected figure has the right whole cycles and bits.
    off_keys = 0;
    for (int key = 0; key < 64; key++) begin
      if (seen_ab[key]) begin
        $display("A to B: take phase %0d, receive phase %0d, %0.3f ns, corrections give %0.3f ns",
                 key / 8, key % 8, latency_ab[key], expected_latency(1, key));
        if (latency_ab[key] - expected_latency(1, key) > 1.0 || expected_latency(1, key) - latency_ab[key] > 1.0) off_keys++;
      end
      if (seen_ba[key]) begin
        $display("B to A: take phase %0d, receive phase %0d, %0.3f ns, corrections give %0.3f ns",
                 key / 8, key % 8, latency_ba[key], expected_latency(0, key));
        if (latency_ba[key] - expected_latency(0, key) > 1.0 || expected_latency(0, key) - latency_ba[key] > 1.0) off_keys++;
      end
    end
    check(off_keys == 0 && keys_ab + keys_ba > 0, "stamp latencies match the transmit and receive path corrections");

    // BIT ERROR BURST on lane 1 from A to B
    a_to_b_1.burst = 1'b1;
    #3000;
    a_to_b_1.burst = 1'b0;
    wait_down("a burst of bit errors takes the link down at both ends");
    if (fault == 2) a_to_b_0.delay += 0.4;
    check(retrains_a == 1 && retrains_b == 1, "one retrain counted at each end");
    wait_up("the link trains again after the burst");
    read_alignment(0, again_a);
    read_alignment(1, again_b);
    check(same_alignment(first_a, again_a) && same_alignment(first_b, again_b),
          "alignment readback unchanged across the retrain");
    check_eye("after the burst");
    run_traffic(150000.0, "after the burst");
    check(stamp_spread == 0 && keys(1) == keys_ab && keys(0) == keys_ba,
          "stamp latencies unchanged across the retrain");

    // HOST RETRAIN at B
    port_b.access(1, 16'h0400 + 16'd32 * 7, 32'h3, data, status, answered);
    check(answered && status == 2'd0, "LINK_CONTROL write with retrain");
    wait_down("a host retrain takes the link down at both ends");
    wait_up("the link trains again after the host retrain");
    read_alignment(0, again_a);
    read_alignment(1, again_b);
    check(same_alignment(first_a, again_a) && same_alignment(first_b, again_b),
          "alignment readback unchanged across the host retrain");
    run_traffic(60000.0, "after the host retrain");

    // COUNTERS
    snapshot_a = 1'b1; snapshot_b = 1'b1;
    #8;
    snapshot_a = 1'b0; snapshot_b = 1'b0;
    #20;
    port_b.access(0, 16'h0400 + 16'd32 * 7 + 15, 0, data, status, answered);
    check(answered && data == 32'd2, "RETRAINS counts the burst and the host retrain");
    port_b.access(0, 16'h0400 + 16'd32 * 7 + 11, 0, data, status, answered);
    $display("%t CODE_ERRORS at B: %0d", $realtime, data);
    check(answered && data >= 32'd8, "CODE_ERRORS counts the burst");

    // TRAINING DISABLED at A
    port_a.access(1, 16'h0400 + 16'd32 * 3, 32'h0, data, status, answered);
    wait_down("training disabled at one end takes the link down at both ends");
    #50000;
    check(!up_a && !up_b && step_a == 3'd0, "the link stays down while training is disabled");
    port_a.access(1, 16'h0400 + 16'd32 * 3, 32'h1, data, status, answered);
    wait_up("the link trains again when training is enabled");
    run_traffic(30000.0, "after training is enabled again");

    // LINK RESET at A in mid-traffic
    #10000;
    hold_reset_a = 1'b1;
    #1000;
    port_a.access(0, 16'h0400 + 16'd32 * 3, 0, data, status, answered);
    check(!answered, "no register access completes while the link domain is in reset");
    check(!up_a && !rx_valid_a && !take_a, "link down and pair ports idle in reset");
    hold_reset_a = 1'b0;
    port_a.first_after_reset(16'h0400 + 16'd32 * 3, data, status, answered);
    check(answered && status == 2'd0 && data == 32'd1, "register read in the first cycle after the reset returns LINK_CONTROL");
    wait_up("the link trains again after a link reset at one end");
    read_alignment(0, again_a);
    read_alignment(1, again_b);
    check_eye("after the link reset");
    run_traffic(30000.0, "after the link reset");
    port_a.access(0, 16'h0400 + 16'd32 * 3 + 1, 0, data, status, answered);
    check(answered && data[4] && data[2:0] == 3'd6, "LINK_STATUS shows the link up");
    port_a.access(0, 16'h0400 + 16'd32 * 3 + 6, 0, data, status, answered);
    check(answered && status == 2'd2, "no register at offset 6");
    port_a.access(0, 16'h0400 + 16'd32 * 3 + 9, 0, data, status, answered);
    check(!answered, "framer offsets left to the framer");
    port_a.access(0, 16'h0400 + 16'd32 * 7 + 1, 0, data, status, answered);
    check(!answered, "another link's registers left alone");
    port_a.access(1, 16'h0400 + 16'd32 * 3 + 5, 32'h0000_FF38, data, status, answered);
    port_a.access(0, 16'h0400 + 16'd32 * 3 + 5, 0, data, status, answered);
    check(answered && data == 32'hFFFF_FF38 && asymmetry_a == 16'hFF38, "ASYMMETRY written and read back signed");

    check(deskew_windows > 0 && deskew_wrong == 0,
          $sformatf("every skew measurement of side A lasts 12 pairs (%0d windows, %0d other)", deskew_windows, deskew_wrong));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link PCS test failed");
    $finish;
  end

  // DESKEW WINDOW
  // State 10 of the training is the skew measurement, which must see exactly
  // 12 pairs, three periods of the marker.
  logic deskew_measuring = 1'b0;

  always @(posedge link_clk_a) begin
    deskew_measuring <= pcs_a.training.state == 4'd10;
    if (pcs_a.training.state == 4'd10) begin
      if (!deskew_measuring) deskew_pairs = 0;
      if (pcs_a.training.pair_valid) deskew_pairs = deskew_pairs + 1;
    end else if (deskew_measuring) begin
      deskew_windows++;
      if (deskew_pairs != 12) begin
        deskew_wrong++;
        $display("%t skew measurement of %0d pairs", $realtime, deskew_pairs);
      end
    end
  end

  initial begin
`ifdef FULL
    #30000000;
`else
    #8000000;
`endif
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link PCS test timed out");
  end

endmodule
