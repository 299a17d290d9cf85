// Egress unit: merge of the ten RX cell FIFOs, playout buffer, NCOs, scheduler and registers.
module egress (
  input  logic               core_clk,
  input  logic               core_reset,

  // RX cell FIFO read ports
  input  logic [9:0]         rx_valid,
  input  logic [10*64-1:0]   rx_data,
  input  logic [10*10-1:0]   rx_level,
  output logic [9:0]         rx_ready,
  output logic [9:0]         rx_hold,

  input  logic [31:0]        tick,

  // register bus of the core domain
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [15:0]        reg_address,
  input  logic [31:0]        reg_write_data,
  output logic               reg_done,
  output logic [31:0]        reg_read_data,
  output logic [1:0]         reg_status,
  input  logic               snapshot,
  input  logic               snapshot_clear,

  // egress framer bus, before the ODDRX1F cells
  output logic               egress_valid,
  output logic [4:0]         egress_channel,
  output logic [63:0]        egress_data,

  // alarm events
  output logic               alarm_cell_dropped,
  output logic               alarm_ecc_error,
  output logic               alarm_channel_rearmed,

  // channel re-arms, for the event log
  output logic               rearm,
  output logic [4:0]         rearm_channel,

  // DPLL side, in the core domain
  output logic               phase_valid,          // a phase sample completed
  output logic [4:0]         phase_channel,
  output logic [15:0]        phase_error,
  output logic [47:0]        phase_residue,
  output logic [31:0]        phase_tick,           // its record tick
  input  logic               phase_taken_valid,    // the DPLL took the channel's sample, record again
  input  logic [4:0]         phase_taken_channel,
  input  logic               dpll_increment_valid, // loaded on the channel's apply tick
  input  logic [4:0]         dpll_increment_channel,
  input  logic [47:0]        dpll_increment_value,
  output logic               base_valid,           // a host write of the increment
  output logic [4:0]         base_channel,
  output logic [47:0]        base_value
);

  // SETTINGS
  logic [15:0]     latency;
  logic [15:0]     reorder_window;
  logic [3:0]      reorder_depth;
  logic [7:0]      rearm_run;
  logic [31:0]     channel_enable;
  logic [3*32-1:0] channel_words;
  logic            pages_write;
  logic [4:0]      pages_channel;
  logic [8:0]      pages_value;
  logic [7:0]      pages_last;

  // MERGE
  logic        slot_table_ready;
  logic        merged_valid;
  logic [2:0]  merged_index;
  logic [63:0] merged_data;
  logic        header_next;
  logic [4:0]  channel_next;

  egress_merge_input merge_input (
    .core_clk, .core_reset,
    .enable     (slot_table_ready),
    .rx_valid, .rx_data, .rx_level, .rx_ready, .rx_hold,
    .word_valid (merged_valid),
    .word_index (merged_index),
    .word_data  (merged_data),
    .header_next,
    .channel_next
  );

  logic [3*32-1:0]  channel_state;
  logic [31:0]      in_play;
  logic [4:0]       view_channel;
  logic [4:0]       view_channel_next;
  logic [15:0]      view_sequence;
  logic [10:0]      view_position;
  logic [8:0]       view_pages;
  logic [8:0]       view_staged;
  logic [3:0]       view_advances;
  logic [8:0]       view_limit;

  logic        arm_valid;
  logic [4:0]  arm_channel;
  logic        start_valid;
  logic [4:0]  start_channel;
  logic [15:0] set_sequence;
  logic [10:0] set_position;
  logic [16:0] start_due;
  logic [31:0] arm_select;
  logic [31:0] start_select;
  logic [31:0] window_rearm_select;
  logic        stored_valid;
  logic        dropped_valid;
  logic [4:0]  run_channel;

  logic        merge_table_valid;
  logic [12:0] merge_table_index;
  logic [7:0]  merge_table_page;
  logic        merge_slot_write;
  logic [10:0] merge_slot_address;
  logic        merge_slot_valid;
  logic        write_capture;
  logic        write_valid;
  logic [10:0] write_slot;
  logic [8*72-1:0] write_cell;

  logic        status_request;
  logic [4:0]  status_channel;
  logic        status_valid;
  logic [2:0]  status_state;
  logic [15:0] status_sequence;

  logic        cell_merged;
  logic        header_error;
  logic        disabled_drop;
  logic        drop_valid;
  logic [1:0]  drop_kind;
  logic [4:0]  drop_channel;

  egress_merge merge (
    .core_clk, .core_reset, .tick,
    .latency, .reorder_window, .reorder_depth, .channel_enable, .channel_words,
    .word_valid (merged_valid), .word_index (merged_index), .word_data (merged_data),
    .header_next, .channel_next,
    .channel_state, .in_play,
    .view_address       (view_channel),
    .view_address_next  (view_channel_next),
    .view_sequence_read (view_sequence),
    .view_position_read (view_position),
    .view_pages_read    (view_pages),
    .view_staged_read   (view_staged),
    .view_advances_read (view_advances),
    .view_limit_read    (view_limit),
    .arm_valid, .arm_channel, .start_valid, .start_channel, .set_sequence, .set_position, .start_due,
    .arm_select, .start_select, .window_rearm_select,
    .stored_valid, .dropped_valid, .run_channel,
    .table_valid  (merge_table_valid),
    .table_index  (merge_table_index),
    .table_page   (merge_table_page),
    .slot_write   (merge_slot_write),
    .slot_address (merge_slot_address),
    .slot_valid   (merge_slot_valid),
    .write_capture, .write_valid, .write_slot, .write_cell,
    .status_request, .status_channel, .status_valid, .status_state, .status_sequence,
    .cell_merged, .header_error, .disabled_drop, .drop_valid, .drop_kind, .drop_channel
  );

  // TABLES
  logic [12:0] playout_table_index;
  logic [7:0]  playout_table_page;
  logic        host_table_valid;
  logic        host_table_write;
  logic [12:0] host_table_index;
  logic [7:0]  host_table_write_data;
  logic        host_table_done;
  logic [7:0]  host_table_read_data;

  egress_page_table page_table (
    .core_clk, .core_reset,
    .merge_valid     (merge_table_valid),
    .merge_index     (merge_table_index),
    .merge_page      (merge_table_page),
    .playout_index   (playout_table_index),
    .playout_page    (playout_table_page),
    .host_valid      (host_table_valid),
    .host_write      (host_table_write),
    .host_index      (host_table_index),
    .host_write_data (host_table_write_data),
    .host_done       (host_table_done),
    .host_read_data  (host_table_read_data)
  );

  logic        playout_slot_write;
  logic [10:0] playout_slot_address;
  logic        playout_slot_data;
  logic        playout_slot_valid;

  egress_slot_table slot_table (
    .core_clk, .core_reset,
    .ready         (slot_table_ready),
    .merge_write   (merge_slot_write),
    .merge_slot    (merge_slot_address),
    .merge_data    (1'b1),
    .merge_valid   (merge_slot_valid),
    .playout_write (playout_slot_write),
    .playout_slot  (playout_slot_address),
    .playout_data  (playout_slot_data),
    .playout_valid (playout_slot_valid)
  );

  // NCOS AND SCHEDULER
  logic [3*32-1:0] credit_left;
  logic [3*32-1:0] room_left;
  logic [31:0]     grant;
  logic [4:0]      grant_channel;
  logic [31:0]     chosen;
  logic [4:0]      chosen_channel;
  logic [31:0]     grant_marked;
  logic [31:0]     stop;
  logic [31:0]     withhold;
  logic            sample_done_valid;
  logic            sample_done_missing;
  logic [4:0]      sample_done_channel;
  logic [4:0]      readout_channel;
  logic [31:0]     readout_tick;
  logic [47:0]     readout_residue;

  egress_nco nco (
    .core_clk, .core_reset, .tick,
    .words                  (channel_words),
    .start_valid, .start_channel,
    .start_due,
    .stop,
    .host_increment_valid   (base_valid),
    .host_increment_channel (base_channel),
    .host_increment_value   (base_value),
    .dpll_increment_valid, .dpll_increment_channel, .dpll_increment_value,
    .credit_left, .grant, .grant_marked,
    .sample_done_valid, .sample_done_missing, .sample_done_channel,
    .phase_taken_valid, .phase_taken_channel,
    .readout_channel, .readout_tick, .readout_residue
  );

  egress_scheduler scheduler (.core_clk, .core_reset, .credit_left, .room_left, .withhold, .grant, .grant_channel,
                              .chosen, .chosen_channel);

  // PLAYOUT
  logic        read_valid;
  logic        read_header;
  logic [10:0] read_slot;
  logic [2:0]  read_word;
  logic [4:0]  read_channel;
  logic        read_marked;
  logic        first_missing;
  logic        play_valid;
  logic        play_missing;
  logic [4:0]  play_channel;

  egress_playout playout (
    .core_clk, .core_reset,
    .enable (slot_table_ready),
    .channel_enable, .channel_words, .rearm_run,
    .pages_write, .pages_channel, .pages_value, .pages_last,
    .arm_valid, .arm_channel, .start_channel, .set_sequence, .set_position,
    .arm_select, .start_select, .window_rearm_select,
    .stored_valid, .dropped_valid, .run_channel,
    .channel_state, .in_play,
    .view_channel, .view_channel_next, .view_sequence, .view_position, .view_pages, .view_staged, .view_advances,
    .view_limit,
    .grant, .grant_channel, .chosen, .chosen_channel, .grant_marked, .room_left, .withhold, .stop,
    .table_index  (playout_table_index),
    .table_page   (playout_table_page),
    .slot_write   (playout_slot_write),
    .slot_address (playout_slot_address),
    .slot_data    (playout_slot_data),
    .slot_valid   (playout_slot_valid),
    .read_valid, .read_header, .read_slot, .read_word, .read_channel, .read_marked, .first_missing,
    .play_valid, .play_missing, .play_channel,
    .rearm_valid (rearm), .rearm_channel
  );

  // BUFFER AND OUTPUT
  logic        payload_valid;
  logic [71:0] payload;
  logic        header_valid;
  logic [71:0] header;

  egress_buffer buffer (
    .core_clk, .core_reset,
    .write_capture, .write_valid, .write_slot, .write_cell,
    .read_valid, .read_header, .read_slot, .read_word,
    .payload_valid, .payload, .header_valid, .header
  );

  logic        sample_valid;
  logic [4:0]  sample_channel;
  logic [15:0] sample_error;
  logic [1:0]  ecc_corrected;
  logic [1:0]  ecc_uncorrected;

  egress_output output_stage (
    .core_clk, .core_reset, .latency,
    .request_valid   (read_valid),
    .request_channel (read_channel),
    .request_first   (read_header),
    .request_marked  (read_marked),
    .first_missing,
    .payload_valid, .payload, .header_valid, .header,
    .readout_channel, .readout_tick, .readout_residue,
    .sample_done_valid, .sample_done_missing, .sample_done_channel,
    .egress_valid, .egress_channel, .egress_data,
    .sample_valid, .sample_channel, .sample_error,
    .phase_valid, .phase_channel, .phase_error, .phase_residue, .phase_tick,
    .ecc_corrected, .ecc_uncorrected
  );

  // REGISTERS
  logic counter_lost;

  egress_registers registers (
    .core_clk, .core_reset,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .snapshot, .snapshot_clear,
    .latency, .reorder_window, .reorder_depth, .rearm_run,
    .channel_enable, .channel_words,
    .pages_write, .pages_channel, .pages_value, .pages_last,
    .increment_valid   (base_valid),
    .increment_channel (base_channel),
    .increment_value   (base_value),
    .table_valid       (host_table_valid),
    .table_write       (host_table_write),
    .table_index       (host_table_index),
    .table_write_data  (host_table_write_data),
    .table_done        (host_table_done),
    .table_read_data   (host_table_read_data),
    .status_request, .status_channel, .status_valid, .status_state, .status_sequence,
    .sample_valid, .sample_channel, .sample_error,
    .header_error, .disabled_drop, .cell_merged, .ecc_corrected, .ecc_uncorrected,
    .play_valid, .play_missing, .play_channel,
    .drop_valid, .drop_kind, .drop_channel,
    .rearm_valid (rearm), .rearm_channel,
    .counter_lost
  );

  // ALARMS
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      alarm_cell_dropped    <= 1'b0;
      alarm_ecc_error       <= 1'b0;
      alarm_channel_rearmed <= 1'b0;
    end else begin
      alarm_cell_dropped    <= header_error || (drop_valid && drop_kind != 2'd2) || counter_lost;
      alarm_ecc_error       <= ecc_corrected != 2'd0 || ecc_uncorrected != 2'd0;
      alarm_channel_rearmed <= rearm;
    end

endmodule
