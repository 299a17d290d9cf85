// Core-domain register block of the egress unit, with its counters.
module egress_registers (
  input  logic          core_clk,
  input  logic          core_reset,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [15:0]   reg_address,
  input  logic [31:0]   reg_write_data,
  output logic          reg_done,
  output logic [31:0]   reg_read_data,
  output logic [1:0]    reg_status,
  input  logic          snapshot,
  input  logic          snapshot_clear,

  output logic [15:0]   latency,
  output logic [15:0]   reorder_window,
  output logic [3:0]    reorder_depth,
  output logic [7:0]    rearm_run,
  output logic [31:0]   channel_enable,
  output logic [3*32-1:0] channel_words,
  output logic          pages_write,          // RING_PAGES written on this edge
  output logic [4:0]    pages_channel,
  output logic [8:0]    pages_value,
  output logic [7:0]    pages_last,           // P less one
  output logic          increment_valid,
  output logic [4:0]    increment_channel,
  output logic [47:0]   increment_value,

  output logic          table_valid,
  output logic          table_write,
  output logic [12:0]   table_index,
  output logic [7:0]    table_write_data,
  input  logic          table_done,
  input  logic [7:0]    table_read_data,

  output logic          status_request,
  output logic [4:0]    status_channel,
  input  logic          status_valid,
  input  logic [2:0]    status_state,
  input  logic [15:0]   status_sequence,

  input  logic          sample_valid,
  input  logic [4:0]    sample_channel,
  input  logic [15:0]   sample_error,

  input  logic          header_error,
  input  logic          disabled_drop,
  input  logic          cell_merged,
  input  logic [1:0]    ecc_corrected,
  input  logic [1:0]    ecc_uncorrected,
  input  logic          play_valid,
  input  logic          play_missing,
  input  logic [4:0]    play_channel,
  input  logic          drop_valid,
  input  logic [1:0]    drop_kind,
  input  logic [4:0]    drop_channel,
  input  logic          rearm_valid,
  input  logic [4:0]    rearm_channel,
  output logic          counter_lost
);

  // DECODE
  logic [4:0]  channel;
  logic [3:0]  offset;
  logic        is_global;
  logic        is_global_counter;
  logic        is_channel;
  logic        is_channel_counter;
  logic        is_table;

  assign channel            = reg_address[8:4];
  assign offset             = reg_address[3:0];
  assign is_global          = reg_address[15:2] == 14'h0040;
  assign is_global_counter  = reg_address == 16'h0112 || reg_address == 16'h0113
                           || reg_address == 16'h0114 || reg_address == 16'h0117
                           || reg_address == 16'h0118;
  assign is_channel         = reg_address[15:9] == 7'h01 && offset >= 4'd1 && offset <= 4'd6;
  assign is_channel_counter = reg_address[15:9] == 7'h01 && offset >= 4'd9 && offset <= 4'd14;
  assign is_table           = reg_address[15:13] == 3'b100;

  // GLOBAL SETTINGS
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      latency        <= 16'd5200;
      reorder_window <= 16'd2000;
      reorder_depth  <= 4'd4;
      rearm_run      <= 8'd16;
    end else if (reg_valid && reg_write && is_global) begin
      case (reg_address[1:0])
        2'd0:    latency        <= reg_write_data[15:0];
        2'd1:    reorder_window <= reg_write_data[15:0];
        2'd2:    reorder_depth  <= reg_write_data[3:0];
        default: rearm_run      <= reg_write_data[7:0];
      endcase
    end

  // CHANNEL SETTINGS
  // Flops feed the datapath. Read-back comes from RAM copies, with a written
  // flag per entry standing in for the reset value. A host access never
  // reads a copy on the edge that writes it, except for the phase samples.
  logic [3:0]  control_copy [32];     // {words, enable}
  logic [31:0] control_written;
  (* ram_style = "block", no_rw_check *)
  logic [8:0]  pages_copy [32];
  logic [31:0] pages_written;
  logic [31:0] base_low [32];
  (* ram_style = "block", no_rw_check *)
  logic [15:0] base_high [32];
  logic [31:0] low_written;
  logic [31:0] high_written;
  (* ram_style = "block", no_rw_check *)
  logic [15:0] phase_copy [32];
  logic [8:0]  written_pages;
  logic [7:0]  written_last;

  assign written_pages = (reg_write_data[8:0] == 9'd0) ? 9'd1
                       : (reg_write_data[8:0] > 9'd256) ? 9'd256 : reg_write_data[8:0];
  assign written_last  = 8'(written_pages - 9'd1);

  logic [31:0] channel_hit;          // one-hot channel of a channel register write

  assign channel_hit = (reg_valid && reg_write && is_channel) ? 32'd1 << channel : 32'd0;

  for (genvar c = 0; c < 32; c++) begin : channel_setting
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        channel_enable[c]       <= 1'b0;
        channel_words[3*c +: 3] <= 3'd7;
      end else if (channel_hit[c] && offset == 4'd1) begin
        channel_enable[c]       <= reg_write_data[0];
        channel_words[3*c +: 3] <= (reg_write_data[6:4] == 3'd0) ? 3'd1 : reg_write_data[6:4];
      end
  end

  // The ring size is kept by playout, which takes the write on this edge.
  assign pages_write   = reg_valid && reg_write && is_channel && offset == 4'd2;
  assign pages_channel = channel;
  assign pages_value   = written_pages;
  assign pages_last    = written_last;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      control_written <= '0;
      pages_written   <= '0;
      low_written     <= '0;
      high_written    <= '0;
    end else begin
      if (offset == 4'd1) control_written <= control_written | channel_hit;
      if (offset == 4'd2) pages_written   <= pages_written | channel_hit;
      if (offset == 4'd3) low_written     <= low_written | channel_hit;
      if (offset == 4'd4) high_written    <= high_written | channel_hit;
    end

  // The copy is written one cycle after the flops, from their new value.
  logic       copy_write;
  logic [4:0] copy_channel;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) copy_write <= 1'b0;
    else            copy_write <= reg_valid && reg_write && is_channel && offset == 4'd1;

  always_ff @(posedge core_clk) begin
    copy_channel <= channel;
    if (copy_write) control_copy[copy_channel] <= {channel_words[3*copy_channel +: 3], channel_enable[copy_channel]};
    if (pages_write) pages_copy[channel] <= written_pages;
  end

  // increment
  logic [31:0] base_low_read;
  logic        base_was_written;

  assign base_low_read    = base_low[channel];

  // The read-back takes the same read port, a cycle early.
  logic [31:0] low_held;

  always_ff @(posedge core_clk) low_held <= base_low_read;
  assign base_was_written = low_written[channel];

  always_ff @(posedge core_clk) begin
    if (reg_valid && reg_write && is_channel && offset == 4'd3) base_low[channel]  <= reg_write_data;
    if (reg_valid && reg_write && is_channel && offset == 4'd4) base_high[channel] <= reg_write_data[15:0];
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) increment_valid <= 1'b0;
    else            increment_valid <= reg_valid && reg_write && is_channel && offset == 4'd4;

  always_ff @(posedge core_clk)
    if (reg_valid && reg_write && is_channel && offset == 4'd4) begin
      increment_channel <= channel;
      increment_value   <= {reg_write_data[15:0], base_was_written ? base_low_read : 32'd0};
    end

  // phase samples
  always_ff @(posedge core_clk)
    if (sample_valid) phase_copy[sample_channel] <= sample_error;

  // GLOBAL COUNTERS
  logic [31:0] live_count [5];
  logic [31:0] held_count [5];
  logic [1:0]  count_step [5];

  assign count_step[0] = {1'b0, header_error};
  assign count_step[1] = ecc_corrected;
  assign count_step[2] = ecc_uncorrected;
  assign count_step[3] = {1'b0, cell_merged};
  assign count_step[4] = {1'b0, disabled_drop};

  // The live counts share one synchronous clear, for the reset and for a
  // snapshot with clear. The steps are zero while the core is in reset.
  logic count_clear;

  assign count_clear = core_reset || (snapshot && snapshot_clear);

  for (genvar k = 0; k < 5; k++) begin : global_counter
    always_ff @(posedge core_clk)
      if (count_clear) live_count[k] <= 32'(count_step[k]);
      else             live_count[k] <= live_count[k] + 32'(count_step[k]);

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset)    held_count[k] <= '0;
      else if (snapshot) held_count[k] <= live_count[k];
  end

  // CHANNEL COUNTERS
  logic        counter_read;
  logic        counter_done;
  logic [31:0] counter_data;

  egress_channel_counters counters (
    .core_clk, .core_reset, .snapshot, .snapshot_clear,
    .play_valid, .play_missing, .play_channel,
    .drop_valid, .drop_kind, .drop_channel,
    .rearm_valid, .rearm_channel,
    .read_valid   (counter_read),
    .read_counter (3'(offset - 4'd9)),
    .read_channel (channel),
    .read_done    (counter_done),
    .read_data    (counter_data),
    .lost         (counter_lost)
  );

  assign counter_read = reg_valid && !reg_write && is_channel_counter;

  // PAGE TABLE
  assign table_valid      = reg_valid && is_table;
  assign table_write      = reg_write;
  assign table_index      = reg_address[12:0];
  assign table_write_data = reg_write_data[7:0];

  // ANSWER
  // Every access of this block answers well within the bridge's sixteen
  // cycles. Writes to read-only registers complete with no effect.
  typedef enum logic [2:0] {IDLE, STATUS, COUNTER, TABLE} wait_t;

  wait_t       waiting;

  // A status read waits for a cycle in which the merge leaves its view of
  // the channels free.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      status_channel <= '0;
      status_request <= 1'b0;
    end else begin
      if (reg_valid && !reg_write && is_channel && offset == 4'd5) begin
        status_channel <= channel;
        status_request <= 1'b1;
      end else if (status_valid) begin
        status_request <= 1'b0;
      end
    end

  // A plain read is answered three cycles after its request: the address is
  // registered, then the copies are read, then the value is picked.
  logic        plain_read;
  logic        plain_write;
  logic        plain_read_later;
  logic        plain_write_later;
  logic [3:0]  held_address;
  logic        held_global;
  logic        held_global_counter;
  logic        held_channel;
  logic [4:0]  held_channel_number;
  logic [3:0]  held_offset;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      plain_read  <= 1'b0;
      plain_write <= 1'b0;
    end else begin
      plain_read  <= waiting == IDLE && reg_valid && !reg_write && (is_global || is_global_counter
                     || (is_channel && offset != 4'd5));
      plain_write <= waiting == IDLE && reg_valid && reg_write && !is_table
                     && (is_global || is_global_counter || is_channel || is_channel_counter);
    end

  always_ff @(posedge core_clk) begin
    held_address        <= reg_address[3:0];
    held_global         <= is_global;
    held_global_counter <= is_global_counter;
    held_channel        <= is_channel;
    held_channel_number <= channel;
    held_offset         <= offset;
  end

  logic [3:0]  read_control;
  logic [8:0]  read_pages;
  logic        read_pages_written;
  logic [31:0] read_low;
  logic [15:0] read_high;
  logic [15:0] read_phase;
  logic        read_control_written;
  logic        read_low_written;
  logic        read_high_written;
  logic [3:0]  later_address;
  logic        later_global;
  logic        later_global_counter;
  logic        later_channel;
  logic [3:0]  later_offset;

  // The block RAM copies are addressed from the request itself, a cycle
  // ahead of the others, so that their outputs go straight into a register.
  // A phase sample written on the edge of that read is taken from its own
  // register instead.
  logic [8:0]  pages_early;
  logic [15:0] high_early;
  logic [15:0] phase_early;
  logic        phase_bypass;
  logic [15:0] phase_bypass_value;

  always_ff @(posedge core_clk) begin
    pages_early        <= pages_copy[channel];
    high_early         <= base_high[channel];
    phase_early        <= phase_copy[channel];
    phase_bypass       <= sample_valid && sample_channel == channel;
    phase_bypass_value <= sample_error;
  end

  always_ff @(posedge core_clk) begin
    read_control         <= control_copy[held_channel_number];
    read_pages           <= pages_early;
    read_pages_written   <= pages_written[held_channel_number];
    read_low             <= low_held;
    read_high            <= high_early;
    read_phase           <= phase_bypass ? phase_bypass_value : phase_early;
    read_control_written <= control_written[held_channel_number];
    read_low_written     <= low_written[held_channel_number];
    read_high_written    <= high_written[held_channel_number];
    later_address        <= held_address;
    later_global         <= held_global;
    later_global_counter <= held_global_counter;
    later_channel        <= held_channel;
    later_offset         <= held_offset;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      plain_read_later  <= 1'b0;
      plain_write_later <= 1'b0;
    end else begin
      plain_read_later  <= plain_read;
      plain_write_later <= plain_write;
    end

  logic [31:0] plain_value;

  always_comb begin
    plain_value = '0;
    if (later_global)
      case (later_address[1:0])
        2'd0:    plain_value = {16'd0, latency};
        2'd1:    plain_value = {16'd0, reorder_window};
        2'd2:    plain_value = {28'd0, reorder_depth};
        default: plain_value = {24'd0, rearm_run};
      endcase
    else if (later_global_counter)
      case (later_address[3:0])
        4'h2:    plain_value = held_count[0];
        4'h3:    plain_value = held_count[1];
        4'h4:    plain_value = held_count[2];
        4'h7:    plain_value = held_count[3];
        default: plain_value = held_count[4];
      endcase
    else if (later_channel)
      case (later_offset)
        4'd1:    plain_value = read_control_written ? {25'd0, read_control[3:1], 3'd0, read_control[0]} : 32'h70;
        4'd2:    plain_value = read_pages_written ? {23'd0, read_pages} : 32'd1;
        4'd3:    plain_value = read_low_written ? read_low : 32'd0;
        4'd4:    plain_value = read_high_written ? {16'd0, read_high} : 32'd0;
        default: plain_value = {{16{read_phase[15]}}, read_phase};
      endcase
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      waiting       <= IDLE;
      reg_done      <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
    end else begin
      reg_done      <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
      case (waiting)
        IDLE: begin
          if (reg_valid) begin
            if (is_table)                                   waiting <= TABLE;
            else if (is_channel_counter && !reg_write)      waiting <= COUNTER;
            else if (is_channel && offset == 4'd5 && !reg_write) waiting <= STATUS;
          end
          if (plain_read_later || plain_write_later) begin
            reg_done      <= 1'b1;
            reg_read_data <= plain_read_later ? plain_value : 32'd0;
          end
        end
        STATUS:
          if (status_valid) begin
            waiting       <= IDLE;
            reg_done      <= 1'b1;
            reg_read_data <= {status_sequence, 13'd0, status_state};
          end
        COUNTER:
          if (counter_done) begin
            waiting       <= IDLE;
            reg_done      <= 1'b1;
            reg_read_data <= counter_data;
          end
        default:
          if (table_done) begin
            waiting       <= IDLE;
            reg_done      <= 1'b1;
            reg_read_data <= {24'd0, table_read_data};
          end
      endcase
    end

endmodule
