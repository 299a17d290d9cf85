// SAR line card: ingress segmentation, ten fabric links, egress playout and the host port.
module sar_top #(
  parameter int PCS_EYE_SYMBOLS    = 1024,  // link training lengths, shortened only in simulation
  parameter int PCS_ALIGN_SYMBOLS  = 256,
  parameter int PCS_SETTLE_SYMBOLS = 256,
  parameter int PCS_SET_COUNT      = 16
) (
  // ingress framer bus
  input  logic        ingress_clk,
  input  logic        ingress_valid,
  input  logic [4:0]  ingress_channel,
  input  logic [31:0] ingress_data,

  // egress framer bus
  output logic        egress_clk,
  output logic        egress_valid,
  output logic [4:0]  egress_channel,
  output logic [31:0] egress_data,

  // fabric links, lane 2l + n of link l
  output logic [19:0] link_tx_p,
  input  logic [19:0] link_rx_p,

  input  logic        ref_clk_left,
  input  logic        ref_clk_right,

  // host
  input  logic        host_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        reset_n,
  output logic        alarm_n
);

  // CLOCKS AND RESETS
  logic       core_clk, egress_fwd_clk, arith_clk, capture_clk;
  logic       edge_clk_left, edge_clk_right, link_clk_left, link_clk_right;
  logic       core_reset, arith_reset, ingress_reset, host_reset;
  logic [9:0] link_reset;
  logic [1:0] side_reset;
  logic       ddr_reset_left, ddr_reset_right;
  logic [2:0] pll_locked;
  logic [4:0] hold_reset;
  logic [9:0] hold_link_reset;
  logic       reference_lost;

  clock_reset clocks (
    .ref_clk_left    (ref_clk_left),
    .ref_clk_right   (ref_clk_right),
    .ingress_pad_clk (ingress_clk),
    .host_clk        (host_clk),
    .reset_n         (reset_n),
    .hold_reset      (hold_reset),
    .hold_link_reset (hold_link_reset),
    .reference_lost  (reference_lost),
    .core_clk        (core_clk),
    .egress_fwd_clk  (egress_fwd_clk),
    .arith_clk       (arith_clk),
    .ingress_clk     (capture_clk),
    .edge_clk_left   (edge_clk_left),
    .edge_clk_right  (edge_clk_right),
    .link_clk_left   (link_clk_left),
    .link_clk_right  (link_clk_right),
    .core_reset      (core_reset),
    .arith_reset     (arith_reset),
    .ingress_reset   (ingress_reset),
    .host_reset      (host_reset),
    .link_reset      (link_reset),
    .side_reset      (side_reset),
    .ddr_reset_left  (ddr_reset_left),
    .ddr_reset_right (ddr_reset_right),
    .pll_locked      (pll_locked)
  );

  // CARD TICK AND LINK RAW TIME
  logic [31:0]  tick;
  logic         epoch, epoch_value_valid;
  logic [31:0]  epoch_value;
  logic [31:0]  side_raw_ns [2];
  logic [1:0]   side_raw_valid;
  logic [9:0]   time_entry_valid, time_entry_take, time_entry_hold;
  logic [389:0] time_entry_word;

  time_link_base time_base_left (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .epoch             (epoch),
    .epoch_value_valid (epoch_value_valid),
    .epoch_value       (epoch_value),
    .link_clk          (link_clk_left),
    .link_reset        (side_reset[0]),
    .raw_ns            (side_raw_ns[0]),
    .raw_valid         (side_raw_valid[0])
  );

  // The right clock's tree delay is part of its unknown phase, so simulation
  // delays the right toggle by a routed arrival alone.
  time_link_base #(.SAMPLE_DELAY_PS(1150)) time_base_right (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .epoch             (epoch),
    .epoch_value_valid (epoch_value_valid),
    .epoch_value       (epoch_value),
    .link_clk          (link_clk_right),
    .link_reset        (side_reset[1]),
    .raw_ns            (side_raw_ns[1]),
    .raw_valid         (side_raw_valid[1])
  );

  // REGISTER BUSES
  // One bus a domain, broadcast to its units; each unit answers only for its
  // own addresses and drives zeros otherwise, so the answers are ORed.
  logic        core_reg_valid, core_reg_write, core_reg_done;
  logic [15:0] core_reg_address;
  logic [31:0] core_reg_write_data, core_reg_read_data;
  logic [1:0]  core_reg_status;
  logic        core_snapshot, core_snapshot_clear;

  logic [1:0]  side_reg_valid, side_reg_write, side_reg_done;
  logic [15:0] side_reg_address [2];
  logic [31:0] side_reg_write_data [2];
  logic [31:0] side_reg_read_data [2];
  logic [1:0]  side_reg_status [2];
  logic [1:0]  side_snapshot, side_snapshot_clear;

  logic        arith_reg_valid, arith_reg_write, arith_reg_done;
  logic [15:0] arith_reg_address;
  logic [31:0] arith_reg_write_data, arith_reg_read_data;
  logic [1:0]  arith_reg_status;

  localparam int CORE_UNITS = 14;          // ingress, spray, egress, ten queues, time
  logic [CORE_UNITS-1:0]    core_done;
  logic [32*CORE_UNITS-1:0] core_data;
  logic [2*CORE_UNITS-1:0]  core_status;

  always_comb begin
    core_reg_done      = |core_done;
    core_reg_read_data = '0;
    core_reg_status    = '0;
    for (int u = 0; u < CORE_UNITS; u++) begin
      core_reg_read_data = core_reg_read_data | core_data[32*u +: 32];
      core_reg_status    = core_reg_status    | core_status[2*u +: 2];
    end
  end

  // Each side has, for each of its five links, the PCS and framer register
  // blocks and a responder that answers for them while the link is in reset.
  logic [14:0]  side_done [2];
  logic [479:0] side_data [2];
  logic [29:0]  side_status [2];

  always_comb
    for (int s = 0; s < 2; s++) begin
      side_reg_done[s]      = |side_done[s];
      side_reg_read_data[s] = '0;
      side_reg_status[s]    = '0;
      for (int u = 0; u < 15; u++) begin
        side_reg_read_data[s] = side_reg_read_data[s] | side_data[s][32*u +: 32];
        side_reg_status[s]    = side_reg_status[s]    | side_status[s][2*u +: 2];
      end
    end

  // HOST PORT
  logic ingress_overflow, pool_overflow;
  logic alarm_cell_dropped, alarm_ecc_error, alarm_channel_rearmed;
  logic [9:0] link_up_level;

  host_port host (
    .host_clk               (host_clk),
    .host_reset             (host_reset),
    .spi_sck                (spi_sck),
    .spi_cs_n               (spi_cs_n),
    .spi_mosi               (spi_mosi),
    .spi_miso               (spi_miso),
    .alarm_n                (alarm_n),
    .ref_clk                (ref_clk_left),
    .reference_lost         (reference_lost),
    .pll_locked             (pll_locked),
    .domain_reset           ({arith_reset, side_reset[1], side_reset[0], ingress_reset, core_reset}),
    .hold_reset             (hold_reset),
    .hold_link_reset        (hold_link_reset),
    .link_up                (link_up_level),

    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .core_alarm             ({ingress_overflow, alarm_channel_rearmed, alarm_ecc_error, alarm_cell_dropped || pool_overflow}),
    .core_reg_valid         (core_reg_valid),
    .core_reg_write         (core_reg_write),
    .core_reg_address       (core_reg_address),
    .core_reg_write_data    (core_reg_write_data),
    .core_reg_done          (core_reg_done),
    .core_reg_read_data     (core_reg_read_data),
    .core_reg_status        (core_reg_status),
    .core_snapshot          (core_snapshot),
    .core_snapshot_clear    (core_snapshot_clear),

    .left_clk               (link_clk_left),
    .left_reset             (side_reset[0]),
    .left_reg_valid         (side_reg_valid[0]),
    .left_reg_write         (side_reg_write[0]),
    .left_reg_address       (side_reg_address[0]),
    .left_reg_write_data    (side_reg_write_data[0]),
    .left_reg_done          (side_reg_done[0]),
    .left_reg_read_data     (side_reg_read_data[0]),
    .left_reg_status        (side_reg_status[0]),
    .left_snapshot          (side_snapshot[0]),
    .left_snapshot_clear    (side_snapshot_clear[0]),

    .right_clk              (link_clk_right),
    .right_reset            (side_reset[1]),
    .right_reg_valid        (side_reg_valid[1]),
    .right_reg_write        (side_reg_write[1]),
    .right_reg_address      (side_reg_address[1]),
    .right_reg_write_data   (side_reg_write_data[1]),
    .right_reg_done         (side_reg_done[1]),
    .right_reg_read_data    (side_reg_read_data[1]),
    .right_reg_status       (side_reg_status[1]),
    .right_snapshot         (side_snapshot[1]),
    .right_snapshot_clear   (side_snapshot_clear[1]),

    .arith_clk              (arith_clk),
    .arith_reset            (arith_reset),
    .arith_reg_valid        (arith_reg_valid),
    .arith_reg_write        (arith_reg_write),
    .arith_reg_address      (arith_reg_address),
    .arith_reg_write_data   (arith_reg_write_data),
    .arith_reg_done         (arith_reg_done),
    .arith_reg_read_data    (arith_reg_read_data),
    .arith_reg_status       (arith_reg_status)
  );

  // INGRESS
  logic        bus_valid;
  logic [4:0]  bus_channel;
  logic [63:0] bus_data;
  logic        seg_valid, seg_first, seg_ready;
  logic [63:0] seg_data;

  ingress_io ingress_pins (
    .ingress_clk (capture_clk),
    .pad_valid   (ingress_valid),
    .pad_channel (ingress_channel),
    .pad_data    (ingress_data),
    .bus_valid   (bus_valid),
    .bus_channel (bus_channel),
    .bus_data    (bus_data)
  );

  ingress_sar ingress (
    .ingress_clk      (capture_clk),
    .ingress_reset    (ingress_reset),
    .bus_valid        (bus_valid),
    .bus_channel      (bus_channel),
    .bus_data         (bus_data),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .tick             (tick),
    .seg_valid        (seg_valid),
    .seg_first        (seg_first),
    .seg_data         (seg_data),
    .seg_ready        (seg_ready),
    .reg_valid        (core_reg_valid),
    .reg_write        (core_reg_write),
    .reg_address      (core_reg_address),
    .reg_write_data   (core_reg_write_data),
    .reg_done         (core_done[0]),
    .reg_read_data    (core_data[0 +: 32]),
    .reg_status       (core_status[0 +: 2]),
    .snapshot         (core_snapshot),
    .snapshot_clear   (core_snapshot_clear),
    .ingress_overflow (ingress_overflow),
    .pool_overflow    (pool_overflow)
  );

  // SPRAY
  logic [9:0]       cell_valid, cell_ready;
  logic             cell_first;
  logic [63:0]      cell_data;
  logic [9:0]       respray_pending, respray_ready, respray_valid, respray_first;
  logic [9:0]       queue_up, respray_blocked;
  logic [10*64-1:0] respray_data;

  spray spray_unit (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .seg_valid       (seg_valid),
    .seg_first       (seg_first),
    .seg_data        (seg_data),
    .seg_ready       (seg_ready),
    .cell_valid      (cell_valid),
    .cell_first      (cell_first),
    .cell_data       (cell_data),
    .cell_ready      (cell_ready),
    .respray_pending (respray_pending),
    .respray_ready   (respray_ready),
    .respray_valid   (respray_valid),
    .respray_first   (respray_first),
    .respray_data    (respray_data),
    .queue_up        (queue_up),
    .respray_blocked (respray_blocked),
    .snapshot        (core_snapshot),
    .snapshot_clear  (core_snapshot_clear),
    .reg_valid       (core_reg_valid),
    .reg_write       (core_reg_write),
    .reg_address     (core_reg_address),
    .reg_write_data  (core_reg_write_data),
    .reg_done        (core_done[1]),
    .reg_read_data   (core_data[32 +: 32]),
    .reg_status      (core_status[2 +: 2])
  );

  // LINKS
  logic [9:0]       merge_valid, merge_ready, merge_hold;
  logic [10*64-1:0] merge_data;
  logic [10*10-1:0] merge_level;

  for (genvar l = 0; l < 10; l++) begin : link
    localparam int SIDE = l < 5 ? 0 : 1;
    localparam int SLOT = l % 5;

    logic        clk, edge_clock, ddr_reset;
    logic        tx_valid, tx_ready, tx_hold, tx_flushing;
    logic [71:0] tx_data;
    logic [4:0]  tx_level;
    logic        pointer_valid, pointer_ready, framer_up;
    logic [15:0] pointer_data;
    logic        rx_write_valid, rx_write_commit, rx_write_abort, rx_write_ready, rx_write_flushing;
    logic [63:0] rx_write_data;
    logic [9:0]  rx_write_free;
    logic [15:0] tx_pair_data, rx_pair_data;
    logic [1:0]  tx_pair_k, rx_pair_k;
    logic        tx_pair_take, rx_pair_valid, rx_pair_error, pcs_up;
    logic        training_enable, retrain;
    logic [13:0] lane_tap;
    logic [7:0]  lane_bit_slip;
    logic [5:0]  lane_gearbox_phase;
    logic [2:0]  deskew_delay, training_step;
    logic        deskew_lane;
    logic [1:0]  code_error;
    logic        retrain_event, xoff_received, xoff_sent;
    logic        rx_stamp, tx_stamp;
    logic [2:0]  rx_stamp_phase, tx_stamp_phase;
    logic [15:0] asymmetry;
    logic         time_send_valid, time_receive_valid;
    logic [127:0] time_send_body, time_receive_body;

    assign clk        = SIDE == 0 ? link_clk_left : link_clk_right;
    assign edge_clock = SIDE == 0 ? edge_clk_left : edge_clk_right;
    assign ddr_reset  = SIDE == 0 ? ddr_reset_left : ddr_reset_right;
    assign link_up_level[l] = pcs_up;

    link_queue queue (
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .link_clk          (clk),
      .link_reset        (link_reset[l]),
      .link_number       (4'(l)),
      .cell_valid        (cell_valid[l]),
      .cell_first        (cell_first),
      .cell_data         (cell_data),
      .cell_ready        (cell_ready[l]),
      .respray_pending   (respray_pending[l]),
      .respray_ready     (respray_ready[l]),
      .respray_valid     (respray_valid[l]),
      .respray_first     (respray_first[l]),
      .respray_data      (respray_data[64*l +: 64]),
      .queue_up          (queue_up[l]),
      .respray_blocked   (respray_blocked[l]),
      .merge_valid       (merge_valid[l]),
      .merge_data        (merge_data[64*l +: 64]),
      .merge_ready       (merge_ready[l]),
      .merge_hold        (merge_hold[l]),
      .merge_level       (merge_level[10*l +: 10]),
      .tx_valid          (tx_valid),
      .tx_data           (tx_data),
      .tx_ready          (tx_ready),
      .tx_hold           (tx_hold),
      .tx_level          (tx_level),
      .tx_flushing       (tx_flushing),
      .pointer_valid     (pointer_valid),
      .pointer_data      (pointer_data),
      .pointer_ready     (pointer_ready),
      .framer_up         (framer_up),
      .rx_write_valid    (rx_write_valid),
      .rx_write_data     (rx_write_data),
      .rx_write_commit   (rx_write_commit),
      .rx_write_abort    (rx_write_abort),
      .rx_write_ready    (rx_write_ready),
      .rx_write_free     (rx_write_free),
      .rx_write_flushing (rx_write_flushing),
      .snapshot          (core_snapshot),
      .snapshot_clear    (core_snapshot_clear),
      .reg_valid         (core_reg_valid),
      .reg_write         (core_reg_write),
      .reg_address       (core_reg_address),
      .reg_write_data    (core_reg_write_data),
      .reg_done          (core_done[3 + l]),
      .reg_read_data     (core_data[32*(3 + l) +: 32]),
      .reg_status        (core_status[2*(3 + l) +: 2])
    );

    link_framer framer (
      .link_clk          (clk),
      .link_reset        (link_reset[l]),
      .link_number       (4'(l)),
      .link_up           (pcs_up),
      .framer_up         (framer_up),
      .ack_ignored       (),
      .tx_valid          (tx_valid),
      .tx_data           (tx_data),
      .tx_ready          (tx_ready),
      .tx_hold           (tx_hold),
      .tx_level          (tx_level),
      .tx_flushing       (tx_flushing),
      .pointer_valid     (pointer_valid),
      .pointer_data      (pointer_data),
      .pointer_ready     (pointer_ready),
      .rx_write_valid    (rx_write_valid),
      .rx_write_data     (rx_write_data),
      .rx_write_commit   (rx_write_commit),
      .rx_write_abort    (rx_write_abort),
      .rx_write_ready    (rx_write_ready),
      .rx_write_free     (rx_write_free),
      .rx_write_flushing (rx_write_flushing),
      .tx_pair_data      (tx_pair_data),
      .tx_pair_k         (tx_pair_k),
      .tx_pair_take      (tx_pair_take),
      .rx_pair_valid     (rx_pair_valid),
      .rx_pair_data      (rx_pair_data),
      .rx_pair_k         (rx_pair_k),
      .rx_pair_error     (rx_pair_error),
      .xoff_received     (xoff_received),
      .xoff_sent         (xoff_sent),
      .time_send_valid    (time_send_valid),
      .time_send_body     (time_send_body),
      .time_receive_valid (time_receive_valid),
      .time_receive_body  (time_receive_body),
      .snapshot          (side_snapshot[SIDE]),
      .snapshot_clear    (side_snapshot_clear[SIDE]),
      .reg_valid         (side_reg_valid[SIDE]),
      .reg_write         (side_reg_write[SIDE]),
      .reg_address       (side_reg_address[SIDE]),
      .reg_write_data    (side_reg_write_data[SIDE]),
      .reg_done          (side_done[SIDE][3*SLOT + 1]),
      .reg_read_data     (side_data[SIDE][32*(3*SLOT + 1) +: 32]),
      .reg_status        (side_status[SIDE][2*(3*SLOT + 1) +: 2])
    );

    link_pcs #(
      .EYE_SYMBOLS    (PCS_EYE_SYMBOLS),
      .ALIGN_SYMBOLS  (PCS_ALIGN_SYMBOLS),
      .SETTLE_SYMBOLS (PCS_SETTLE_SYMBOLS),
      .SET_COUNT      (PCS_SET_COUNT)
    ) pcs (
      .edge_clk           (edge_clock),
      .link_clk           (clk),
      .link_reset         (link_reset[l]),
      .ddr_reset          (ddr_reset),
      .link_number        (4'(l)),
      .lane_rx_pad        (link_rx_p[2*l +: 2]),
      .lane_tx_pad        (link_tx_p[2*l +: 2]),
      .training_enable    (training_enable),
      .retrain            (retrain),
      .tx_pair_data       (tx_pair_data),
      .tx_pair_k          (tx_pair_k),
      .tx_pair_take       (tx_pair_take),
      .rx_pair_valid      (rx_pair_valid),
      .rx_pair_data       (rx_pair_data),
      .rx_pair_k          (rx_pair_k),
      .rx_pair_error      (rx_pair_error),
      .link_up            (pcs_up),
      .lane_tap           (lane_tap),
      .lane_bit_slip      (lane_bit_slip),
      .lane_gearbox_phase (lane_gearbox_phase),
      .deskew_delay       (deskew_delay),
      .deskew_lane        (deskew_lane),
      .training_step      (training_step),
      .code_error         (code_error),
      .retrain_event      (retrain_event),
      .rx_stamp           (rx_stamp),
      .rx_stamp_phase     (rx_stamp_phase),
      .tx_stamp           (tx_stamp),
      .tx_stamp_phase     (tx_stamp_phase)
    );

    link_pcs_registers pcs_registers (
      .link_clk           (clk),
      .link_reset         (link_reset[l]),
      .link_number        (4'(l)),
      .reg_valid          (side_reg_valid[SIDE]),
      .reg_write          (side_reg_write[SIDE]),
      .reg_address        (side_reg_address[SIDE]),
      .reg_write_data     (side_reg_write_data[SIDE]),
      .reg_done           (side_done[SIDE][3*SLOT]),
      .reg_read_data      (side_data[SIDE][32*(3*SLOT) +: 32]),
      .reg_status         (side_status[SIDE][2*(3*SLOT) +: 2]),
      .snapshot           (side_snapshot[SIDE]),
      .snapshot_clear     (side_snapshot_clear[SIDE]),
      .training_step      (training_step),
      .link_up            (pcs_up),
      .lane_tap           (lane_tap),
      .lane_bit_slip      (lane_bit_slip),
      .lane_gearbox_phase (lane_gearbox_phase),
      .deskew_delay       (deskew_delay),
      .deskew_lane        (deskew_lane),
      .code_error         (code_error),
      .retrain_event      (retrain_event),
      .xoff_received      (xoff_received),
      .xoff_sent          (xoff_sent),
      .training_enable    (training_enable),
      .retrain            (retrain),
      .asymmetry          (asymmetry)
    );

    time_link stamper (
      .link_clk           (clk),
      .link_reset         (link_reset[l]),
      .raw_ns             (side_raw_ns[SIDE]),
      .raw_valid          (side_raw_valid[SIDE]),
      .link_up            (pcs_up),
      .training_step      (training_step),
      .rx_stamp           (rx_stamp),
      .rx_stamp_phase     (rx_stamp_phase),
      .tx_stamp           (tx_stamp),
      .tx_stamp_phase     (tx_stamp_phase),
      .lane_tap           (lane_tap),
      .lane_bit_slip      (lane_bit_slip),
      .deskew_delay       (deskew_delay),
      .asymmetry          (asymmetry),
      .time_send_valid    (time_send_valid),
      .time_send_body     (time_send_body),
      .time_receive_valid (time_receive_valid),
      .time_receive_body  (time_receive_body),
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .entry_valid        (time_entry_valid[l]),
      .entry_word         (time_entry_word[39*l +: 39]),
      .entry_take         (time_entry_take[l]),
      .entry_hold         (time_entry_hold[l])
    );

    // A link in reset alone has its register blocks in reset, so this
    // answers "in reset" (status 1) for its link-side offsets instead.
    logic reset_answer;

    always_ff @(posedge clk)
      reset_answer <= link_reset[l] && side_reg_valid[SIDE] && !side_reg_address[SIDE][4]
                      && side_reg_address[SIDE][15:5] == 11'(('h400 + 32*l) >> 5);

    assign side_done[SIDE][3*SLOT + 2]                = reset_answer;
    assign side_data[SIDE][32*(3*SLOT + 2) +: 32]     = '0;
    assign side_status[SIDE][2*(3*SLOT + 2) +: 2]     = reset_answer ? 2'd1 : 2'd0;
  end

  // TIME
  // The right side's phase measurement is not built, so both sides enter as
  // zero until a left link has calibrated the right side.
  logic       rearm;
  logic [4:0] rearm_channel;

  time_unit time_keeper (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .entry_valid       (time_entry_valid),
    .entry_word        (time_entry_word),
    .entry_take        (time_entry_take),
    .entry_hold        (time_entry_hold),
    .side_phase        (64'd0),
    .rearm             (rearm),
    .rearm_channel     (rearm_channel),
    .reg_valid         (core_reg_valid),
    .reg_write         (core_reg_write),
    .reg_address       (core_reg_address),
    .reg_write_data    (core_reg_write_data),
    .reg_done          (core_done[13]),
    .reg_read_data     (core_data[32*13 +: 32]),
    .reg_status        (core_status[2*13 +: 2]),
    .snapshot          (core_snapshot),
    .snapshot_clear    (core_snapshot_clear),
    .tick              (tick),
    .epoch             (epoch),
    .epoch_value_valid (epoch_value_valid),
    .epoch_value       (epoch_value)
  );

  // EGRESS
  logic        egress_bus_valid;
  logic [4:0]  egress_bus_channel;
  logic [63:0] egress_bus_data;
  logic        phase_valid, base_valid, dpll_increment_valid;
  logic [4:0]  phase_channel, base_channel, dpll_increment_channel;
  logic [15:0] phase_error;
  logic [47:0] phase_residue, base_value, dpll_increment_value;
  logic [31:0] phase_tick;
  logic        phase_taken_valid;
  logic [4:0]  phase_taken_channel;

  egress egress_unit (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .rx_valid               (merge_valid),
    .rx_data                (merge_data),
    .rx_level               (merge_level),
    .rx_ready               (merge_ready),
    .rx_hold                (merge_hold),
    .tick                   (tick),
    .reg_valid              (core_reg_valid),
    .reg_write              (core_reg_write),
    .reg_address            (core_reg_address),
    .reg_write_data         (core_reg_write_data),
    .reg_done               (core_done[2]),
    .reg_read_data          (core_data[64 +: 32]),
    .reg_status             (core_status[4 +: 2]),
    .snapshot               (core_snapshot),
    .snapshot_clear         (core_snapshot_clear),
    .egress_valid           (egress_bus_valid),
    .egress_channel         (egress_bus_channel),
    .egress_data            (egress_bus_data),
    .alarm_cell_dropped     (alarm_cell_dropped),
    .alarm_ecc_error        (alarm_ecc_error),
    .alarm_channel_rearmed  (alarm_channel_rearmed),
    .rearm                  (rearm),
    .rearm_channel          (rearm_channel),
    .phase_valid            (phase_valid),
    .phase_channel          (phase_channel),
    .phase_error            (phase_error),
    .phase_residue          (phase_residue),
    .phase_tick             (phase_tick),
    .phase_taken_valid      (phase_taken_valid),
    .phase_taken_channel    (phase_taken_channel),
    .dpll_increment_valid   (dpll_increment_valid),
    .dpll_increment_channel (dpll_increment_channel),
    .dpll_increment_value   (dpll_increment_value),
    .base_valid             (base_valid),
    .base_channel           (base_channel),
    .base_value             (base_value)
  );

  egress_io egress_pins (
    .core_clk       (core_clk),
    .egress_fwd_clk (egress_fwd_clk),
    .bus_valid      (egress_bus_valid),
    .bus_channel    (egress_bus_channel),
    .bus_data       (egress_bus_data),
    .pad_clk        (egress_clk),
    .pad_valid      (egress_valid),
    .pad_channel    (egress_channel),
    .pad_data       (egress_data)
  );

  // DPLL
  logic         request_valid, request_ready, answer_valid, answer_ready;
  logic [166:0] request_data;
  logic [53:0]  answer_data;

  dpll_port dpll_crossing (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .tick                   (tick),
    .phase_valid            (phase_valid),
    .phase_channel          (phase_channel),
    .phase_error            (phase_error),
    .phase_residue          (phase_residue),
    .phase_tick             (phase_tick),
    .base_valid             (base_valid),
    .base_channel           (base_channel),
    .base_value             (base_value),
    .dpll_increment_valid   (dpll_increment_valid),
    .dpll_increment_channel (dpll_increment_channel),
    .dpll_increment_value   (dpll_increment_value),
    .phase_taken_valid      (phase_taken_valid),
    .phase_taken_channel    (phase_taken_channel),
    .arith_clk              (arith_clk),
    .arith_reset            (arith_reset),
    .request_valid          (request_valid),
    .request_data           (request_data),
    .request_ready          (request_ready),
    .answer_valid           (answer_valid),
    .answer_data            (answer_data),
    .answer_ready           (answer_ready)
  );

  dpll dpll_engines (
    .arith_clk      (arith_clk),
    .arith_reset    (arith_reset),
    .reg_valid      (arith_reg_valid),
    .reg_write      (arith_reg_write),
    .reg_address    (arith_reg_address),
    .reg_write_data (arith_reg_write_data),
    .reg_done       (arith_reg_done),
    .reg_read_data  (arith_reg_read_data),
    .reg_status     (arith_reg_status),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_ready  (request_ready),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .answer_ready   (answer_ready)
  );

endmodule
