// Unit testbench of the spray, link queues and framers over modeled links.
`timescale 1ns/1ps
module tb_link_queue;

  localparam int LINKS = 3;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #4 link_clk = ~link_clk;

  logic             near_core_reset = 1'b1;
  logic             far_core_reset  = 1'b1;
  logic [LINKS-1:0] near_link_reset = '1;
  logic [LINKS-1:0] far_link_reset  = '1;
  logic [LINKS-1:0] line_cut        = '0;

  // KNOBS
  int fault              = 0;    // planted checker fault, 0 for none
  int source_gap         = 0;    // largest random gap between new cells, in core cycles
  int merge_gap          = 0;    // core cycles the merge waits after each cell
  int corrupt_forward    = 0;
  int corrupt_reverse    = 0;
  int up_skew            = 0;
  int line_delay         = 120;  // link cycles each way, 0.96 us
  int acks_ignored       = 0;    // acks beyond the cells sent, seen by the near framers
  int far_acks_ignored   = 0;    // the same, seen by the far framers
  int reverse_to_send    = 0;    // cells each far queue sends back on its own link
  int reverse_gap        = 0;    // largest random gap between reverse cells, in core cycles
  int near_merge_gap     = 0;    // core cycles the near merge waits after each cell
  bit header_checks      = 1'b1; // link headers checked against the merges, for one session only
  bit ring_polling       = 1'b0; // QUEUE_STATUS checked against the merges while set
  int time_period        = 0;    // largest random gap between time requests at each end, in link cycles, 0 for none
  int time_hold          = 40;   // link cycles a requester keeps valid high after its K23.7 pair was taken
  logic [LINKS-1:0] damage_time_forward = '0;
  logic [LINKS-1:0] damage_time_reverse = '0;

  localparam int HEADER_LAG = 16;   // link cycles from a merge's read or the RX FIFO's level to the header sent
  localparam int RING_LAG   = 400;  // core cycles from a far merge's read to the ring entry freed
  localparam int READS_KEPT = 8192;
  localparam int REPLAY_DELAY_FIRST = 181;  // line delays of the replay_meets_ack test, link cycles
  localparam int REPLAY_DELAY_LAST  = 201;

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle++;

  // SOURCE
  logic        seg_valid = 1'b0;
  logic        seg_first = 1'b0;
  logic [63:0] seg_data  = '0;
  logic        seg_ready;

  int  cells_to_send = 0;
  int  next_id       = 0;
  int  word_index    = -1;
  int  gap_left      = 0;

  function automatic logic [63:0] cell_word(input int id, input int word);
    logic [31:0] mix;
    mix = 32'(id) * 32'd2654435761 + 32'(word) * 32'd40503;
    return {32'(id), 8'(word), mix[23:0]};
  endfunction

  function automatic logic [63:0] reverse_word(input int l, input int id, input int word);
    logic [31:0] mix;
    mix = 32'(id) * 32'd2246822519 + 32'(word) * 32'd3266489917 + 32'(l);
    return {8'hA0 + 8'(l), 24'(id), 8'(word), mix[23:0]};
  endfunction

  // Per link: reverse cells made and taken in order, and per ring (near
  // queue l at l, far queue l at LINKS + l): words written, cells of the
  // ring read in full by the merge at the other end, and when.
  int     reverse_made  [LINKS];
  int     reverse_taken [LINKS];
  int     near_commits  [LINKS];
  int     far_commits   [LINKS];
  int     ring_words    [2*LINKS];
  int     cells_read    [2*LINKS];
  longint read_times    [2*LINKS][READS_KEPT];

  function automatic void cell_read(input int q);
    if (cells_read[q] < READS_KEPT) read_times[q][cells_read[q]] = core_cycle;
    cells_read[q]++;
  endfunction

  always @(posedge core_clk) begin
    if (near_core_reset) begin
      seg_valid  <= 1'b0;
      seg_first  <= 1'b0;
      word_index <= -1;
    end else if (word_index >= 0 && word_index < 7) begin
      seg_valid  <= 1'b1;
      seg_first  <= 1'b0;
      seg_data   <= cell_word(next_id - 1, word_index + 1);
      word_index <= word_index + 1;
    end else begin
      seg_valid  <= 1'b0;
      seg_first  <= 1'b0;
      word_index <= -1;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (seg_ready && next_id < cells_to_send) begin
        seg_valid  <= 1'b1;
        seg_first  <= 1'b1;
        seg_data   <= cell_word(next_id, 0);
        word_index <= 0;
        next_id    <= next_id + 1;
        gap_left   <= source_gap > 0 ? int'($urandom % (source_gap + 1)) : 0;
      end
    end
  end

  // SPRAY
  logic [9:0]      cell_valid;
  logic            cell_first;
  logic [63:0]     cell_data;
  logic [9:0]      cell_ready;
  logic [9:0]      respray_pending;
  logic [9:0]      respray_ready;
  logic [9:0]      respray_valid;
  logic [9:0]      respray_first;
  logic [10*64-1:0] respray_data;
  logic [9:0]      queue_up;
  logic [9:0]      respray_blocked;

  logic        core_reg_valid = 1'b0;
  logic        core_reg_write = 1'b0;
  logic [15:0] core_reg_address = '0;
  logic [31:0] core_reg_write_data = '0;
  logic        core_snapshot = 1'b0;
  logic        core_snapshot_clear = 1'b0;
  logic [2*LINKS:0]  core_reg_done;
  logic [31:0]       core_reg_read_data [2*LINKS+1];
  logic [1:0]        core_reg_status [2*LINKS+1];

  assign cell_ready[9:LINKS]      = '0;
  assign respray_pending[9:LINKS] = '0;
  assign respray_valid[9:LINKS]   = '0;
  assign respray_first[9:LINKS]   = '0;
  assign respray_data[10*64-1:LINKS*64] = '0;
  assign queue_up[9:LINKS]        = '0;

  spray spray (
    .core_clk        (core_clk),
    .core_reset      (near_core_reset),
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
    .reg_done        (core_reg_done[2*LINKS]),
    .reg_read_data   (core_reg_read_data[2*LINKS]),
    .reg_status      (core_reg_status[2*LINKS])
  );

  // LINKS
  logic        link_reg_valid = 1'b0;
  logic        link_reg_write = 1'b0;
  logic [15:0] link_reg_address = '0;
  logic [31:0] link_reg_write_data = '0;
  logic        link_snapshot = 1'b0;
  logic        link_snapshot_clear = 1'b0;
  logic [2*LINKS-1:0] link_reg_done;
  logic [31:0]        link_reg_read_data [2*LINKS];
  logic [1:0]         link_reg_status [2*LINKS];

  logic [LINKS-1:0] merge_valid;
  logic [63:0]      merge_data [LINKS];
  logic [LINKS-1:0] merge_ready;
  logic [LINKS-1:0] merge_hold;
  logic [9:0]       merge_level [LINKS];
  logic [LINKS-1:0] near_merge_valid;
  logic [63:0]      near_merge_data [LINKS];
  logic [LINKS-1:0] near_merge_ready;
  logic [LINKS-1:0] near_merge_hold;
  logic [9:0]       near_merge_level [LINKS];
  logic [LINKS-1:0] xoff_sent;
  int               corrupted [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : link
    // near card: sends cells
    logic        tx_valid, tx_ready, tx_hold, tx_flushing;
    logic [71:0] tx_data;
    logic [4:0]  tx_level;
    logic        pointer_valid, pointer_ready;
    logic [15:0] pointer_data;
    logic        framer_up;
    logic        rx_write_valid, rx_write_commit, rx_write_abort, rx_write_ready, rx_write_flushing;
    logic [63:0] rx_write_data;
    logic [9:0]  rx_write_free;
    logic [15:0] tx_pair_data;
    logic [1:0]  tx_pair_k;
    logic        tx_pair_take;
    logic        rx_pair_valid, rx_pair_error, pcs_up;
    logic [15:0] rx_pair_data;
    logic [1:0]  rx_pair_k;

    // far card: receives them, its merge is the checker below, and sends
    // reverse cells of its own when reverse_to_send is set
    logic        far_tx_valid, far_tx_ready, far_tx_hold, far_tx_flushing;
    logic [71:0] far_tx_data;
    logic [4:0]  far_tx_level;
    logic        far_pointer_valid, far_pointer_ready;
    logic [15:0] far_pointer_data;
    logic        far_framer_up;
    logic        far_rx_write_valid, far_rx_write_commit, far_rx_write_abort, far_rx_write_ready, far_rx_write_flushing;
    logic [63:0] far_rx_write_data;
    logic [9:0]  far_rx_write_free;
    logic [15:0] far_tx_pair_data;
    logic [1:0]  far_tx_pair_k;
    logic        far_tx_pair_take;
    logic        far_rx_pair_valid, far_rx_pair_error, far_pcs_up;
    logic [15:0] far_rx_pair_data;
    logic [1:0]  far_rx_pair_k;
    logic        far_xoff_received, near_xoff_sent, near_xoff_received;
    logic        near_ack_ignored, far_ack_ignored;
    logic        unused_far;
    logic        reverse_valid = 1'b0;
    logic        reverse_first = 1'b0;
    logic [63:0] reverse_data  = '0;
    logic        reverse_ready;
    int          reverse_index = -1;
    int          reverse_wait  = 0;
    logic        near_header_valid, near_header_frame, near_header_intact, near_header_xoff;
    logic        far_header_valid, far_header_frame, far_header_intact, far_header_xoff;
    logic [6:0]  near_header_ack, far_header_ack;
    logic         near_time_valid = 1'b0, far_time_valid = 1'b0;
    logic [127:0] near_time_body = '0, far_time_body = '0;
    logic         near_time_received, far_time_received;
    logic [127:0] near_time_received_body, far_time_received_body;

    link_queue near_queue (
      .link_number       (4'(l)),
      .core_clk          (core_clk),
      .core_reset        (near_core_reset),
      .link_clk          (link_clk),
      .link_reset        (near_link_reset[l]),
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
      .merge_valid       (near_merge_valid[l]),
      .merge_data        (near_merge_data[l]),
      .merge_ready       (near_merge_ready[l]),
      .merge_hold        (near_merge_hold[l]),
      .merge_level       (near_merge_level[l]),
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
      .reg_done          (core_reg_done[l]),
      .reg_read_data     (core_reg_read_data[l]),
      .reg_status        (core_reg_status[l])
    );

    link_framer near_framer (
      .link_number       (4'(l)),
      .link_clk          (link_clk),
      .link_reset        (near_link_reset[l]),
      .tx_pair_data      (tx_pair_data),
      .tx_pair_k         (tx_pair_k),
      .tx_pair_take      (tx_pair_take),
      .rx_pair_valid     (rx_pair_valid),
      .rx_pair_data      (rx_pair_data),
      .rx_pair_k         (rx_pair_k),
      .rx_pair_error     (rx_pair_error),
      .link_up           (pcs_up),
      .tx_valid          (tx_valid),
      .tx_data           (tx_data),
      .tx_level          (tx_level),
      .tx_flushing       (tx_flushing),
      .tx_ready          (tx_ready),
      .tx_hold           (tx_hold),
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
      .xoff_sent         (near_xoff_sent),
      .xoff_received     (near_xoff_received),
      .ack_ignored       (near_ack_ignored),
      .time_send_valid    (near_time_valid),
      .time_send_body     (near_time_body),
      .time_receive_valid (near_time_received),
      .time_receive_body  (near_time_received_body),
      .snapshot          (link_snapshot),
      .snapshot_clear    (link_snapshot_clear),
      .reg_valid         (link_reg_valid),
      .reg_write         (link_reg_write),
      .reg_address       (link_reg_address),
      .reg_write_data    (link_reg_write_data),
      .reg_done          (link_reg_done[l]),
      .reg_read_data     (link_reg_read_data[l]),
      .reg_status        (link_reg_status[l])
    );

    tb_link_channel channel (
      .link_clk        (link_clk),
      .delay           (line_delay),
      .line_good       (!near_link_reset[l] && !far_link_reset[l] && !line_cut[l]),
      .corrupt_forward (corrupt_forward),
      .corrupt_reverse (corrupt_reverse),
      .up_skew         (up_skew),
      .near_tx_data    (tx_pair_data),
      .near_tx_k       (tx_pair_k),
      .near_tx_take    (tx_pair_take),
      .near_rx_valid   (rx_pair_valid),
      .near_rx_data    (rx_pair_data),
      .near_rx_k       (rx_pair_k),
      .near_rx_error   (rx_pair_error),
      .near_up         (pcs_up),
      .far_tx_data     (far_tx_pair_data),
      .far_tx_k        (far_tx_pair_k),
      .far_tx_take     (far_tx_pair_take),
      .far_rx_valid    (far_rx_pair_valid),
      .far_rx_data     (far_rx_pair_data),
      .far_rx_k        (far_rx_pair_k),
      .far_rx_error    (far_rx_pair_error),
      .far_up          (far_pcs_up),
      .corrupted       (corrupted[l]),
      .damage_time_forward  (damage_time_forward[l]),
      .damage_time_reverse  (damage_time_reverse[l]),
      .time_damaged_forward (time_damaged[0][l]),
      .time_damaged_reverse (time_damaged[1][l]),
      .near_header_valid  (near_header_valid),
      .near_header_frame  (near_header_frame),
      .near_header_intact (near_header_intact),
      .near_header_xoff   (near_header_xoff),
      .near_header_ack    (near_header_ack),
      .far_header_valid   (far_header_valid),
      .far_header_frame   (far_header_frame),
      .far_header_intact  (far_header_intact),
      .far_header_xoff    (far_header_xoff),
      .far_header_ack     (far_header_ack)
    );

    // The far units answer at the addresses of links LINKS to 2*LINKS-1.
    link_framer far_framer (
      .link_number       (4'(LINKS + l)),
      .link_clk          (link_clk),
      .link_reset        (far_link_reset[l]),
      .tx_pair_data      (far_tx_pair_data),
      .tx_pair_k         (far_tx_pair_k),
      .tx_pair_take      (far_tx_pair_take),
      .rx_pair_valid     (far_rx_pair_valid),
      .rx_pair_data      (far_rx_pair_data),
      .rx_pair_k         (far_rx_pair_k),
      .rx_pair_error     (far_rx_pair_error),
      .link_up           (far_pcs_up),
      .tx_valid          (far_tx_valid),
      .tx_data           (far_tx_data),
      .tx_level          (far_tx_level),
      .tx_flushing       (far_tx_flushing),
      .tx_ready          (far_tx_ready),
      .tx_hold           (far_tx_hold),
      .pointer_valid     (far_pointer_valid),
      .pointer_data      (far_pointer_data),
      .pointer_ready     (far_pointer_ready),
      .framer_up         (far_framer_up),
      .rx_write_valid    (far_rx_write_valid),
      .rx_write_data     (far_rx_write_data),
      .rx_write_commit   (far_rx_write_commit),
      .rx_write_abort    (far_rx_write_abort),
      .rx_write_ready    (far_rx_write_ready),
      .rx_write_free     (far_rx_write_free),
      .rx_write_flushing (far_rx_write_flushing),
      .xoff_sent         (xoff_sent[l]),
      .xoff_received     (far_xoff_received),
      .ack_ignored       (far_ack_ignored),
      .time_send_valid    (far_time_valid),
      .time_send_body     (far_time_body),
      .time_receive_valid (far_time_received),
      .time_receive_body  (far_time_received_body),
      .snapshot          (link_snapshot),
      .snapshot_clear    (link_snapshot_clear),
      .reg_valid         (link_reg_valid),
      .reg_write         (link_reg_write),
      .reg_address       (link_reg_address),
      .reg_write_data    (link_reg_write_data),
      .reg_done          (link_reg_done[LINKS + l]),
      .reg_read_data     (link_reg_read_data[LINKS + l]),
      .reg_status        (link_reg_status[LINKS + l])
    );

    link_queue far_queue (
      .link_number       (4'(LINKS + l)),
      .core_clk          (core_clk),
      .core_reset        (far_core_reset),
      .link_clk          (link_clk),
      .link_reset        (far_link_reset[l]),
      .cell_valid        (reverse_valid),
      .cell_first        (reverse_first),
      .cell_data         (reverse_data),
      .cell_ready        (reverse_ready),
      .respray_pending   (),
      .respray_ready     (1'b0),
      .respray_valid     (),
      .respray_first     (),
      .respray_data      (),
      .queue_up          (),
      .respray_blocked   (1'b1),
      .merge_valid       (merge_valid[l]),
      .merge_data        (merge_data[l]),
      .merge_ready       (merge_ready[l]),
      .merge_hold        (merge_hold[l]),
      .merge_level       (merge_level[l]),
      .tx_valid          (far_tx_valid),
      .tx_data           (far_tx_data),
      .tx_ready          (far_tx_ready),
      .tx_hold           (far_tx_hold),
      .tx_level          (far_tx_level),
      .tx_flushing       (far_tx_flushing),
      .pointer_valid     (far_pointer_valid),
      .pointer_data      (far_pointer_data),
      .pointer_ready     (far_pointer_ready),
      .framer_up         (far_framer_up),
      .rx_write_valid    (far_rx_write_valid),
      .rx_write_data     (far_rx_write_data),
      .rx_write_commit   (far_rx_write_commit),
      .rx_write_abort    (far_rx_write_abort),
      .rx_write_ready    (far_rx_write_ready),
      .rx_write_free     (far_rx_write_free),
      .rx_write_flushing (far_rx_write_flushing),
      .snapshot          (core_snapshot),
      .snapshot_clear    (core_snapshot_clear),
      .reg_valid         (core_reg_valid),
      .reg_write         (core_reg_write),
      .reg_address       (core_reg_address),
      .reg_write_data    (core_reg_write_data),
      .reg_done          (core_reg_done[LINKS + l]),
      .reg_read_data     (core_reg_read_data[LINKS + l]),
      .reg_status        (core_reg_status[LINKS + l])
    );

    always @(posedge link_clk) begin
      if (near_ack_ignored) acks_ignored++;
      if (far_ack_ignored) far_acks_ignored++;
    end

    // REVERSE SOURCE
    always @(posedge core_clk) begin
      if (far_core_reset) begin
        reverse_valid <= 1'b0;
        reverse_first <= 1'b0;
        reverse_index <= -1;
        reverse_wait  <= 0;
      end else if (reverse_index >= 0 && reverse_index < 7) begin
        reverse_valid <= 1'b1;
        reverse_first <= 1'b0;
        reverse_data  <= reverse_word(l, reverse_made[l] - 1, reverse_index + 1);
        reverse_index <= reverse_index + 1;
      end else begin
        reverse_valid <= 1'b0;
        reverse_first <= 1'b0;
        reverse_index <= -1;
        if (reverse_wait > 0) begin
          reverse_wait <= reverse_wait - 1;
        end else if (reverse_ready && reverse_made[l] < reverse_to_send) begin
          reverse_valid    <= 1'b1;
          reverse_first    <= 1'b1;
          reverse_data     <= reverse_word(l, reverse_made[l], 0);
          reverse_index    <= 0;
          reverse_made[l]  <= reverse_made[l] + 1;
          reverse_wait     <= reverse_gap > 0 ? int'($urandom % (reverse_gap + 1)) : 0;
        end
      end
    end

    always @(posedge core_clk) begin
      if (cell_valid[l] && !near_core_reset) ring_words[l]++;
      if (reverse_valid && !far_core_reset) ring_words[LINKS + l]++;
    end

    // TIME REQUESTERS
    // Each end raises valid with a fresh body, and keeps valid high and the
    // body stable for time_hold cycles after its K23.7 pair was taken, then
    // spoils the body. Exactly one K23.7 pair must go out per request, and
    // the other end must deliver each body once and in order, less those
    // damaged on the line. Index 0 is the near end's transmitter.
    int time_wait [2]    = '{0, 0};
    int time_holding [2] = '{-1, -1};
    int time_id [2]      = '{0, 0};

    function automatic logic [127:0] time_message(input int end_index, input int id);
      return {8'h01 + 8'(end_index), 8'(id), 32'(l), 32'(id) * 32'd2654435761, 32'(id) ^ 32'hA5A5_0000, 16'(id)};
    endfunction

    function automatic bit stm_taken(input logic take, input logic [15:0] data, input logic [1:0] k);
      return take && k == 2'b11 && data == 16'hF7F7;
    endfunction

    task automatic time_requester(input int e, input logic stamp, inout logic valid, inout logic [127:0] body,
                                  input logic up);
      if (stamp) begin
        if (!valid || time_holding[e] >= 0)
          error($sformatf("link %0d %s end: a K23.7 pair with no request outstanding", l, e ? "far" : "near"));
        else begin
          time_sent[e][l]++;
          time_expected[e][l].push_back(body);
          time_holding[e] = time_hold;
        end
      end
      if (time_holding[e] > 0) begin
        time_holding[e]--;
      end else if (time_holding[e] == 0) begin
        time_holding[e] = -1;
        valid = 1'b0;
        body  = {4{$urandom}};
        time_wait[e] = time_period > 0 ? int'($urandom % (time_period + 1)) : 0;
      end else if (!valid && up && time_period > 0) begin
        if (time_wait[e] > 0) time_wait[e]--;
        else begin
          valid = 1'b1;
          body  = time_message(e, time_id[e]);
          time_id[e]++;
        end
      end
    endtask

    function automatic void time_receiver(input int e, input logic [127:0] body);
      int skipped;
      skipped = 0;
      while (time_expected[e][l].size() > 0 && time_expected[e][l][0] !== body) begin
        void'(time_expected[e][l].pop_front());
        skipped++;
      end
      if (time_expected[e][l].size() == 0) begin
        error($sformatf("link %0d %s end delivered time message %h, which was not sent", l, e ? "near" : "far", body));
        return;
      end
      void'(time_expected[e][l].pop_front());
      time_received[e][l]++;
      time_skipped[e][l] += skipped;
    endfunction

    always @(posedge link_clk) begin
      logic         valid;
      logic [127:0] body;
      valid = near_time_valid;
      body  = near_time_body;
      time_requester(0, stm_taken(tx_pair_take, tx_pair_data, tx_pair_k), valid, body, framer_up);
      near_time_valid <= valid;
      near_time_body  <= body;
      valid = far_time_valid;
      body  = far_time_body;
      time_requester(1, stm_taken(far_tx_pair_take, far_tx_pair_data, far_tx_pair_k), valid, body, far_framer_up);
      far_time_valid <= valid;
      far_time_body  <= body;
      if (far_time_received) time_receiver(0, far_time_received_body);
      if (near_time_received) time_receiver(1, near_time_received_body);
      if (time_damaged[0][l] != time_damaged_seen[0][l]) begin
        time_damaged_seen[0][l] = time_damaged[0][l];
        damage_time_forward[l] <= 1'b0;
      end
      if (time_damaged[1][l] != time_damaged_seen[1][l]) begin
        time_damaged_seen[1][l] = time_damaged[1][l];
        damage_time_reverse[l] <= 1'b0;
      end
    end

    // A time message sent straight after a cell frame and followed by one.
    logic [1:0] near_last_start = 2'd0;   // 0 K28.5, 1 K27.7, 2 K23.7
    logic       near_stm_after_scf = 1'b0;

    always @(posedge link_clk)
      if (tx_pair_take && tx_pair_k == 2'b11) begin
        if (tx_pair_data == 16'hFBFB && near_last_start == 2'd2 && near_stm_after_scf) time_between_frames++;
        if (tx_pair_data == 16'hF7F7) near_stm_after_scf <= near_last_start == 2'd1;
        near_last_start <= tx_pair_data == 16'hFBFB ? 2'd1 : tx_pair_data == 16'hF7F7 ? 2'd2 : 2'd0;
      end

    // LINK HEADER CHECKS
    // A header's ack must be the count, modulo 128, of cells that the merge
    // at the sending end has read in full, and its xoff the state of that
    // end's RX FIFO against 48 and 40 cells, each as it was at most
    // HEADER_LAG cycles before the pair was taken. The histories are
    // shifted every link cycle. The framer counts a commit at once but sees
    // the merge's reads only through the FIFO's synchronizer, so its count
    // may run ahead of the present one by the reads of the last HEADER_LAG
    // cycles. XOFF set must therefore be called for by the slow model, which
    // takes reads that late, and XOFF clear by the present one.
    int                    near_read_history [HEADER_LAG];
    int                    far_read_history  [HEADER_LAG];
    logic [HEADER_LAG-1:0] near_xoff_history = '0;
    logic [HEADER_LAG-1:0] far_xoff_history  = '0;
    logic                  near_xoff_model = 1'b0;
    logic                  far_xoff_model  = 1'b0;
    logic [HEADER_LAG-1:0] near_xoff_slow_history = '0;
    logic [HEADER_LAG-1:0] far_xoff_slow_history  = '0;
    logic                  near_xoff_slow_model = 1'b0;
    logic                  far_xoff_slow_model  = 1'b0;

    always @(posedge link_clk) begin
      int held;
      if (rx_write_commit) near_commits[l]++;
      if (far_rx_write_commit) far_commits[l]++;

      // a flush with the link up leaves the RX FIFO empty, and the cells
      // flushed are accepted again when they are replayed
      if (rx_write_flushing) near_commits[l] = cells_read[LINKS + l];
      if (far_rx_write_flushing) far_commits[l] = cells_read[l];

      held = near_commits[l] - cells_read[LINKS + l];
      if (held >= 48)      near_xoff_model = 1'b1;
      else if (held <= 40) near_xoff_model = 1'b0;
      held = far_commits[l] - cells_read[l];
      if (held >= 48)      far_xoff_model = 1'b1;
      else if (held <= 40) far_xoff_model = 1'b0;
      held = near_commits[l] - near_read_history[HEADER_LAG-1];
      if (held >= 48)      near_xoff_slow_model = 1'b1;
      else if (held <= 40) near_xoff_slow_model = 1'b0;
      held = far_commits[l] - far_read_history[HEADER_LAG-1];
      if (held >= 48)      far_xoff_slow_model = 1'b1;
      else if (held <= 40) far_xoff_slow_model = 1'b0;

      for (int k = HEADER_LAG - 1; k > 0; k--) begin
        near_read_history[k] = near_read_history[k - 1];
        far_read_history[k]  = far_read_history[k - 1];
      end
      near_read_history[0] = cells_read[LINKS + l];
      far_read_history[0]  = cells_read[l];
      near_xoff_history    = {near_xoff_history[HEADER_LAG-2:0], near_xoff_model};
      far_xoff_history     = {far_xoff_history[HEADER_LAG-2:0], far_xoff_model};
      near_xoff_slow_history = {near_xoff_slow_history[HEADER_LAG-2:0], near_xoff_slow_model};
      far_xoff_slow_history  = {far_xoff_slow_history[HEADER_LAG-2:0], far_xoff_slow_model};

      if (header_checks && near_header_valid)
        check_header(l, 0, near_header_frame, near_header_intact, near_header_xoff, near_header_ack,
                     near_read_history, near_xoff_history, near_xoff_slow_history);
      if (header_checks && far_header_valid)
        check_header(l, 1, far_header_frame, far_header_intact, far_header_xoff, far_header_ack,
                     far_read_history, far_xoff_history, far_xoff_slow_history);
    end

    assign unused_far = far_xoff_received ^ near_xoff_sent ^ near_xoff_received;
  end

  // HEADER CHECK
  // Index 0 counts the near ends' headers, 1 the far ends'. A session
  // restarts the sequence numbers, so the checks are made only in tests
  // that keep every link up.
  int headers_checked [2];
  int frame_headers   [2];
  int frame_xoff      [2];   // cell-frame headers with XOFF set
  int frame_acks      [2];   // cell-frame headers with a nonzero ack
  int ack_lag_max     = 0;
  int xoff_lag_max    = 0;

  function automatic void check_header(input int l, input int far, input logic frame, input logic intact,
                                       input logic xoff, input logic [6:0] ack,
                                       input int reads [HEADER_LAG], input logic [HEADER_LAG-1:0] states,
                                       input logic [HEADER_LAG-1:0] slow_states);
    string side, carrier, where;
    int    lag;
    side    = far ? "far" : "near";
    carrier = frame ? "cell frame" : "idle set";
    where   = $sformatf("%s end of link %0d, %s", side, l, carrier);
    headers_checked[far]++;
    if (frame) begin
      frame_headers[far]++;
      if (xoff) frame_xoff[far]++;
      if (ack != 7'd0) frame_acks[far]++;
    end
    if (!intact) error($sformatf("%s: malformed link header", where));

    lag = -1;
    for (int k = 0; k < HEADER_LAG && lag < 0; k++)
      if (7'(reads[k]) == ack) lag = k;
    if (lag < 0)
      error($sformatf("%s: ack %0d, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)", where, ack,
                      reads[HEADER_LAG-1], reads[0], reads[HEADER_LAG-1] % 128, reads[0] % 128));
    else if (lag > ack_lag_max)
      ack_lag_max = lag;

    lag = -1;
    for (int k = 0; k < HEADER_LAG && lag < 0; k++)
      if (xoff ? slow_states[k] : !states[k]) lag = k;
    if (lag < 0)
      error($sformatf("%s: xoff %0d, but its RX FIFO called for %0d throughout", where, xoff, !xoff));
    else if (lag > xoff_lag_max)
      xoff_lag_max = lag;
  endfunction

  // TIME BOOKKEEPING
  // Index 0 is the near-to-far direction, 1 the far-to-near one.
  logic [127:0] time_expected [2][LINKS][$];
  int           time_sent [2][LINKS];
  int           time_received [2][LINKS];
  int           time_skipped [2][LINKS];
  int           time_damaged [2][LINKS];
  int           time_damaged_seen [2][LINKS];
  int           time_between_frames = 0;

  // SCOREBOARD
  // Each cell is seen three times: into a near ring, out of a near ring by
  // re-spray, and out of a far RX FIFO by the merge below.
  int  sprayed_to [int];       // link a new cell was sprayed to
  bit  resprayed [int];
  int  received [int];
  int  last_in_order [LINKS];
  int  errors     = 0;
  int  may_lose_below = 0;     // cells made before a fault that may lose them
  int  corrupted_before = 0;
  int  duplicates = 0;
  int  cells_received = 0;
  int  respray_seen   = 0;

  always @(posedge core_clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (cell_valid[l] && cell_first && !near_core_reset && !sprayed_to.exists(int'(cell_data[63:32])))
        sprayed_to[int'(cell_data[63:32])] = l;
      if (respray_valid[l] && respray_first[l] && !near_core_reset) begin
        resprayed[int'(respray_data[64*l+32 +: 32])] = 1'b1;
        respray_seen++;
      end
    end
  end

  function automatic void error(input string message);
    if (errors < 20) $display("  error at %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic void check_cell(input int l, input logic [63:0] words [8]);
    int id;
    id = int'(words[0][63:32]);
    for (int w = 0; w < 8; w++)
      if (words[w] !== cell_word(id, w)) begin
        error($sformatf("link %0d cell %0d word %0d is %h, not %h", l, id, w, words[w], cell_word(id, w)));
        return;
      end
    if (id < 0 || id >= next_id) begin
      error($sformatf("link %0d delivered cell %0d, which was never made", l, id));
      return;
    end
    cells_received++;
    if (received.exists(id)) begin
      duplicates++;
      if (!resprayed.exists(id))
        error($sformatf("link %0d duplicated cell %0d, which was never re-sprayed", l, id));
      received[id]++;
      return;
    end
    received[id] = 1;
    if (!resprayed.exists(id)) begin
      if (id <= last_in_order[l])
        error($sformatf("link %0d delivered cell %0d after cell %0d", l, id, last_in_order[l]));
      last_in_order[l] = id;
    end
  endfunction

  // MERGE
  // Reads whole cells round robin from the far RX FIFOs, waiting merge_gap
  // cycles after each cell.
  int               merge_link = 0;
  int               merge_word = -1;
  int               merge_wait = 0;
  logic [63:0]      merge_cell [8];
  logic [63:0]      held_cell [8];
  int               cells_merged = 0;

  // The merge takes nothing while its core is in reset, as a merge with an
  // asynchronous reset would.
  always_comb begin
    merge_ready = '0;
    merge_hold  = '0;
    if (merge_word >= 0 && !far_core_reset) begin
      merge_ready[merge_link] = 1'b1;
      merge_hold[merge_link]  = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (far_core_reset) begin
      merge_word <= -1;
      merge_wait <= 0;
    end else if (merge_word >= 0) begin
      if (merge_valid[merge_link]) begin
        merge_cell[merge_word] = merge_data[merge_link];
        if (merge_word == 7) begin
          cells_merged++;
          cell_read(merge_link);
          // planted checker faults
          if (fault == 1 && cells_merged == 50) merge_cell[3][5] = ~merge_cell[3][5];
          if (!(fault == 2 && cells_merged == 60) && !(fault == 4 && cells_merged == 80))
            check_cell(merge_link, merge_cell);
          if (fault == 3 && cells_merged == 70) check_cell(merge_link, merge_cell);
          if (fault == 4 && cells_merged == 80) held_cell = merge_cell;
          if (fault == 4 && cells_merged == 83) check_cell(merge_link, held_cell);
          merge_word <= -1;
          merge_wait <= merge_gap;
          merge_link <= (merge_link + 1) % LINKS;
        end else begin
          merge_word <= merge_word + 1;
        end
      end else begin
        error($sformatf("RX FIFO %0d ran dry in mid-cell", merge_link));
        merge_word <= -1;
      end
    end else if (merge_wait > 0) begin
      merge_wait <= merge_wait - 1;
    end else begin
      // first link from merge_link on with a whole cell
      for (int step = LINKS - 1; step >= 0; step--) begin
        int l;
        l = (merge_link + step) % LINKS;
        if (merge_level[l] >= 10'd8 && merge_valid[l]) begin
          merge_link <= l;
          merge_word <= 0;
        end
      end
    end
  end

  // NEAR MERGE
  // Reads the reverse cells from the near RX FIFOs in the same way. Each
  // link must deliver its own cells once and in order.
  int          near_merge_link = 0;
  int          near_merge_word = -1;
  int          near_merge_wait = 0;
  logic [63:0] near_merge_cell [8];

  function automatic void check_reverse_cell(input int l, input logic [63:0] words [8]);
    int id;
    id = int'(words[0][55:32]);
    for (int w = 0; w < 8; w++)
      if (words[w] !== reverse_word(l, id, w)) begin
        error($sformatf("near end of link %0d: reverse cell %0d word %0d is %h, not %h", l, id, w, words[w],
                        reverse_word(l, id, w)));
        return;
      end
    if (id != reverse_taken[l])
      error($sformatf("near end of link %0d delivered reverse cell %0d, expected %0d", l, id, reverse_taken[l]));
    reverse_taken[l] = id + 1;
  endfunction

  always_comb begin
    near_merge_ready = '0;
    near_merge_hold  = '0;
    if (near_merge_word >= 0 && !near_core_reset) begin
      near_merge_ready[near_merge_link] = 1'b1;
      near_merge_hold[near_merge_link]  = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (near_core_reset) begin
      near_merge_word <= -1;
      near_merge_wait <= 0;
    end else if (near_merge_word >= 0) begin
      if (near_merge_valid[near_merge_link]) begin
        near_merge_cell[near_merge_word] = near_merge_data[near_merge_link];
        if (near_merge_word == 7) begin
          cell_read(LINKS + near_merge_link);
          check_reverse_cell(near_merge_link, near_merge_cell);
          near_merge_word <= -1;
          near_merge_wait <= near_merge_gap;
          near_merge_link <= (near_merge_link + 1) % LINKS;
        end else begin
          near_merge_word <= near_merge_word + 1;
        end
      end else begin
        error($sformatf("near RX FIFO %0d ran dry in mid-cell", near_merge_link));
        near_merge_word <= -1;
      end
    end else if (near_merge_wait > 0) begin
      near_merge_wait <= near_merge_wait - 1;
    end else begin
      for (int step = LINKS - 1; step >= 0; step--) begin
        int l;
        l = (near_merge_link + step) % LINKS;
        if (near_merge_level[l] >= 10'd8 && near_merge_valid[l]) begin
          near_merge_link <= l;
          near_merge_word <= 0;
        end
      end
    end
  end

  // REGISTER ACCESS
  // Requests are driven on the falling edge, so the DUT samples them cleanly.
  task automatic core_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                             output logic [31:0] data);
    @(negedge core_clk);
    core_reg_valid      = 1'b1;
    core_reg_write      = write;
    core_reg_address    = address;
    core_reg_write_data = write_data;
    @(negedge core_clk);
    core_reg_valid = 1'b0;
    data = 32'hDEAD_BEEF;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (|core_reg_done) begin
        data = 32'd0;
        for (int u = 0; u <= 2 * LINKS; u++) data |= core_reg_read_data[u];
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic core_read(input logic [15:0] address, output logic [31:0] data);
    core_access(1'b0, address, 32'd0, data);
  endtask

  task automatic core_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    core_access(1'b1, address, data, ignored);
  endtask

  task automatic link_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge link_clk);
    link_reg_valid   = 1'b1;
    link_reg_write   = 1'b0;
    link_reg_address = address;
    @(negedge link_clk);
    link_reg_valid = 1'b0;
    data = 32'hDEAD_BEEF;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (|link_reg_done) begin
        data = 32'd0;
        for (int u = 0; u < 2 * LINKS; u++) data |= link_reg_read_data[u];
        break;
      end
      @(negedge link_clk);
    end
  endtask

  task automatic snapshot_all(input bit clear);
    @(negedge link_clk);
    link_snapshot       = 1'b1;
    link_snapshot_clear = clear;
    @(negedge link_clk);
    link_snapshot       = 1'b0;
    link_snapshot_clear = 1'b0;
    @(negedge core_clk);
    core_snapshot       = 1'b1;
    core_snapshot_clear = clear;
    @(negedge core_clk);
    core_snapshot       = 1'b0;
    core_snapshot_clear = 1'b0;
    // the link counters take two cycles a counter to copy
    repeat (20) @(negedge link_clk);
  endtask

  // Sum of one link-domain counter (offset 8 to 15) over the near or far framers.
  task automatic link_counter(input bit far, input int offset, output longint total);
    logic [31:0] value;
    total = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_read(16'h0400 + 16'(32 * (l + (far ? LINKS : 0)) + offset), value);
      total += value;
    end
  endtask

  task automatic queue_counter(input int offset, output longint total);
    logic [31:0] value;
    total = 0;
    for (int l = 0; l < LINKS; l++) begin
      core_read(16'h0400 + 16'(32 * l + offset), value);
      total += value;
    end
  endtask

  // RING CHECKS
  // Ring entries are freed only by acks, and an ack never passes a cell
  // that the merge at the other end has not read in full, so a ring holds
  // at least the cells written less those read. It must also have let go of
  // every cell read RING_LAG cycles before, the round trip of an ack. The
  // bounds are taken before and after the read of QUEUE_STATUS.
  int     ring_checks  = 0;
  longint ring_lag_max = 0;
  bit     ring_poller_busy = 1'b0;

  task automatic check_rings();
    logic [31:0] value;
    for (int q = 0; q < 2 * LINKS; q++) begin
      longint start_cycle, lag;
      int     written_before, written_after, read_after, held, oldest;
      string  side;
      start_cycle    = core_cycle;
      written_before = ring_words[q] / 8;
      core_read(16'h0400 + 16'(32 * q + 16), value);
      written_after  = (ring_words[q] + 7) / 8;
      read_after     = cells_read[q];
      held           = int'(value[6:0]);
      side           = q < LINKS ? "near" : "far";
      ring_checks++;
      if (read_after >= READS_KEPT) begin
        error($sformatf("ring %0d: more than %0d reads to keep", q, READS_KEPT));
        continue;
      end
      if (held < written_before - read_after)
        error($sformatf("%s queue %0d holds %0d cells, but %0d of its cells are unread", side, q % LINKS, held,
                        written_before - read_after));
      // the oldest cell still held is at most this one
      oldest = written_after - held;
      if (oldest < read_after) begin
        lag = start_cycle - read_times[q][oldest];
        if (lag > ring_lag_max) ring_lag_max = lag;
        if (lag > RING_LAG)
          error($sformatf("%s queue %0d still holds cell %0d, read in full %0d cycles before", side, q % LINKS,
                          oldest, lag));
      end
    end
  endtask

  task automatic poll_rings();
    ring_poller_busy = 1'b1;
    while (ring_polling) begin
      check_rings();
      repeat (20) @(posedge core_clk);
    end
    ring_poller_busy = 1'b0;
  endtask

  task automatic stop_polling();
    ring_polling = 1'b0;
    wait (!ring_poller_busy);
  endtask

  // TEST SEQUENCE
  int passed = 0;
  int failed = 0;
  longint frames_sent, frames_received, crc_errors, sequence_drops, full_drops, replays, resprayed_count;
  longint reverse_frames_sent, reverse_frames_received, reverse_crc_errors, reverse_sequence_drops,
          reverse_full_drops, reverse_replays;

  task automatic start_all();
    near_core_reset = 1'b1;
    far_core_reset  = 1'b1;
    near_link_reset = '1;
    far_link_reset  = '1;
    line_cut        = '0;
    repeat (10) @(posedge core_clk);
    sprayed_to.delete();
    resprayed.delete();
    received.delete();
    for (int l = 0; l < LINKS; l++) last_in_order[l] = -1;
    errors         = 0;
    duplicates     = 0;
    cells_received = 0;
    cells_merged   = 0;
    respray_seen   = 0;
    acks_ignored   = 0;
    far_acks_ignored = 0;
    reverse_to_send  = 0;
    for (int l = 0; l < LINKS; l++) begin
      reverse_made[l]  = 0;
      reverse_taken[l] = 0;
      near_commits[l]  = 0;
      far_commits[l]   = 0;
    end
    for (int q = 0; q < 2 * LINKS; q++) begin
      ring_words[q] = 0;
      cells_read[q] = 0;
    end
    for (int far = 0; far < 2; far++) begin
      headers_checked[far] = 0;
      frame_headers[far]   = 0;
      frame_xoff[far]      = 0;
      frame_acks[far]      = 0;
    end
    for (int e = 0; e < 2; e++)
      for (int l = 0; l < LINKS; l++) begin
        time_expected[e][l].delete();
        time_sent[e][l]     = 0;
        time_received[e][l] = 0;
        time_skipped[e][l]  = 0;
      end
    time_between_frames = 0;
    ring_checks    = 0;
    may_lose_below = 0;
    corrupted_before = corrupted[0] + corrupted[1] + corrupted[2];
    cells_to_send  = 0;
    next_id        = 0;
    @(posedge core_clk);
    near_core_reset = 1'b0;
    far_core_reset  = 1'b0;
    @(posedge link_clk);
    near_link_reset = '0;
    far_link_reset  = '0;
    wait (&cell_ready[LINKS-1:0]);
  endtask

  // Waits until every cell made has been merged at least once.
  task automatic drain(input int limit_us);
    int missing;
    int lost;
    for (int t = 0; t < limit_us * 100; t++) begin
      @(posedge core_clk);
      if (next_id == cells_to_send && t % 1000 == 0) begin
        int delivered;
        delivered = 0;
        for (int id = may_lose_below; id < cells_to_send; id++) delivered += int'(received.exists(id));
        for (int l = 0; l < LINKS; l++) if (reverse_taken[l] != reverse_to_send) delivered = -1;
        if (delivered == cells_to_send - may_lose_below) break;
      end
    end
    repeat (2000) @(posedge core_clk);
    missing = 0;
    lost    = 0;
    for (int id = 0; id < next_id; id++)
      if (!received.exists(id)) begin
        if (id < may_lose_below) begin
          lost++;
        end else begin
          if (missing < 5) error($sformatf("cell %0d was never delivered", id));
          missing++;
        end
      end
    if (lost > 0) $display("  %0d cells made before the fault were lost, as allowed", lost);
    if (next_id != cells_to_send) error($sformatf("only %0d of %0d cells left the source", next_id, cells_to_send));
    for (int l = 0; l < LINKS; l++)
      if (reverse_taken[l] != reverse_to_send)
        error($sformatf("near end of link %0d took %0d of %0d reverse cells", l, reverse_taken[l], reverse_to_send));

    // every ring freed and every RX FIFO read once the traffic is through
    for (int q = 0; q < 2 * LINKS; q++) begin
      logic [31:0] value;
      string       side;
      side = q < LINKS ? "near" : "far";
      core_read(16'h0400 + 16'(32 * q + 16), value);
      if (value[14:0] != 15'd0)
        error($sformatf("%s queue %0d still holds %0d ring cells and %0d RX FIFO cells", side, q % LINKS, value[6:0],
                        value[14:8]));
    end
    snapshot_all(1'b0);
    link_counter(1'b0, 8, frames_sent);
    link_counter(1'b1, 9, frames_received);
    link_counter(1'b1, 10, crc_errors);
    link_counter(1'b1, 12, sequence_drops);
    link_counter(1'b1, 13, full_drops);
    link_counter(1'b0, 14, replays);
    queue_counter(17, resprayed_count);
    link_counter(1'b1, 8, reverse_frames_sent);
    link_counter(1'b0, 9, reverse_frames_received);
    link_counter(1'b0, 10, reverse_crc_errors);
    link_counter(1'b0, 12, reverse_sequence_drops);
    link_counter(1'b0, 13, reverse_full_drops);
    link_counter(1'b1, 14, reverse_replays);
  endtask

  task automatic finish_test(input string name);
    $display("  cells %0d, merged %0d, duplicates %0d, re-sprayed %0d, corrupted pairs %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored %0d",
             next_id, cells_received, duplicates, respray_seen, corrupted[0] + corrupted[1] + corrupted[2] - corrupted_before,
             replays, crc_errors, sequence_drops, full_drops, acks_ignored);
    if (reverse_to_send > 0)
      $display("  reverse: cells %0d a link, frames sent %0d, received %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored by the far ends %0d",
               reverse_to_send, reverse_frames_sent, reverse_frames_received, reverse_replays, reverse_crc_errors,
               reverse_sequence_drops, reverse_full_drops, far_acks_ignored);
    if (header_checks)
      $display("  headers checked: near %0d (%0d cell frames, %0d with XOFF, %0d with an ack), far %0d (%0d, %0d, %0d)",
               headers_checked[0], frame_headers[0], frame_xoff[0], frame_acks[0],
               headers_checked[1], frame_headers[1], frame_xoff[1], frame_acks[1]);
    if (ring_checks > 0)
      $display("  QUEUE_STATUS checked %0d times, oldest cell held after its read %0d cycles", ring_checks, ring_lag_max);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failed++;
    end
  endtask

  initial begin
    int offset;
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    // +offset=N starts the sequence N ns late, to move the clocks' phase at each event
    if ($value$plusargs("offset=%d", offset)) #(offset);
    link_test_sequence();
    $display("headers were sent at most %0d link cycles behind the merge's reads and %0d behind the RX FIFO level",
             ack_lag_max, xoff_lag_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  `include "tb_link_queue_tests.svh"

endmodule
