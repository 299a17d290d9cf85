// Per-channel egress counters in block RAM, with an exact snapshot by epoch tags.
module egress_channel_counters (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        snapshot,
  input  logic        snapshot_clear,

  input  logic        play_valid,      // a cell played or found missing
  input  logic        play_missing,
  input  logic [4:0]  play_channel,
  input  logic        drop_valid,
  input  logic [1:0]  drop_kind,       // 0 late, 1 early, 2 duplicate
  input  logic [4:0]  drop_channel,
  input  logic        rearm_valid,
  input  logic [4:0]  rearm_channel,

  input  logic        read_valid,
  input  logic [2:0]  read_counter,    // 0 CELLS_PLAYED, 1 LATE, 2 EARLY, 3 DUPLICATE, 4 MISSING, 5 REARMS
  input  logic [4:0]  read_channel,
  output logic        read_done,
  output logic [31:0] read_data,
  output logic        lost             // an event found its queue full
);

  // Each live entry carries the epoch of its last update. The epoch flips at
  // every snapshot, and the first update of an entry in a new epoch copies
  // its old value to the held table. A sweep after the snapshot converts the
  // entries that see no event, and until it does a read takes the live value.
  // Events are queued with their epoch and the sweep waits for the queues to
  // empty, so no event is counted in the wrong epoch.

  localparam int ENTRIES = 192;

  logic epoch;
  logic epoch_clear;
  logic event_epoch;

  assign event_epoch = snapshot ? !epoch : epoch;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      epoch       <= 1'b0;
      epoch_clear <= 1'b0;
    end else if (snapshot) begin
      epoch       <= !epoch;
      epoch_clear <= snapshot_clear;
    end

  // EVENT QUEUES
  logic       play_ready, drop_ready, rearm_ready;
  logic [6:0] play_head;
  logic [7:0] drop_head;
  logic [5:0] rearm_head;
  logic       play_pop, drop_pop, rearm_pop;
  logic [2:0] queue_lost;

  egress_event_queue #(.WIDTH(7), .DEPTH_LOG2(4)) play_queue (
    .core_clk, .core_reset,
    .push (play_valid), .push_data ({event_epoch, play_missing, play_channel}),
    .pop (play_pop), .ready (play_ready), .head (play_head), .overflow (queue_lost[0]));

  egress_event_queue #(.WIDTH(8), .DEPTH_LOG2(3)) drop_queue (
    .core_clk, .core_reset,
    .push (drop_valid), .push_data ({event_epoch, drop_kind, drop_channel}),
    .pop (drop_pop), .ready (drop_ready), .head (drop_head), .overflow (queue_lost[1]));

  egress_event_queue #(.WIDTH(6), .DEPTH_LOG2(2)) rearm_queue (
    .core_clk, .core_reset,
    .push (rearm_valid), .push_data ({event_epoch, rearm_channel}),
    .pop (rearm_pop), .ready (rearm_ready), .head (rearm_head), .overflow (queue_lost[2]));

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) lost <= 1'b0;
    else            lost <= |queue_lost;

  // SWEEPS
  // After a reset every entry is zeroed, and a read of an entry not yet
  // reached answers zero at once.
  logic       zeroing;
  logic [7:0] zero_pointer;
  logic       sweeping;
  logic [7:0] sweep_pointer;

  // HOST READ
  logic       read_pending;
  logic [7:0] read_address;
  logic       read_zero;

  assign read_zero = zeroing && read_address >= zero_pointer;

  // ISSUE
  typedef enum logic [1:0] {OP_EVENT, OP_ZERO, OP_READ} op_kind_t;

  logic        op_valid;
  op_kind_t    op_kind;
  logic [7:0]  op_address;
  logic        op_increment;
  logic        op_epoch;
  logic        stage_b_valid, stage_c_valid;
  logic        pipeline_busy;

  assign pipeline_busy = op_valid || stage_b_valid;

  logic        issue;
  op_kind_t    issue_kind;
  logic [7:0]  issue_address;
  logic        issue_increment;
  logic        issue_epoch;

  always_comb begin
    issue           = 1'b0;
    issue_kind      = OP_EVENT;
    issue_address   = '0;
    issue_increment = 1'b0;
    issue_epoch     = epoch;
    play_pop        = 1'b0;
    drop_pop        = 1'b0;
    rearm_pop       = 1'b0;
    if (read_pending && !read_zero) begin
      // a read waits for the pipeline to drain, so both tables are current
      if (!pipeline_busy && !stage_c_valid) begin
        issue         = 1'b1;
        issue_kind    = OP_READ;
        issue_address = read_address;
      end
    end else if (zeroing) begin
      issue         = 1'b1;
      issue_kind    = OP_ZERO;
      issue_address = zero_pointer;
    end else if (play_ready) begin
      issue           = 1'b1;
      play_pop        = 1'b1;
      issue_address   = {play_head[5] ? 3'd4 : 3'd0, play_head[4:0]};
      issue_increment = 1'b1;
      issue_epoch     = play_head[6];
    end else if (drop_ready) begin
      issue           = 1'b1;
      drop_pop        = 1'b1;
      issue_address   = {3'd1 + {1'b0, drop_head[6:5]}, drop_head[4:0]};
      issue_increment = 1'b1;
      issue_epoch     = drop_head[7];
    end else if (rearm_ready) begin
      issue           = 1'b1;
      rearm_pop       = 1'b1;
      issue_address   = {3'd5, rearm_head[4:0]};
      issue_increment = 1'b1;
      issue_epoch     = rearm_head[5];
    end else if (sweeping) begin
      issue         = 1'b1;
      issue_address = sweep_pointer;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      zeroing       <= 1'b1;
      zero_pointer  <= '0;
      sweeping      <= 1'b0;
      sweep_pointer <= '0;
      read_pending  <= 1'b0;
      op_valid      <= 1'b0;
    end else begin
      op_valid <= issue;

      if (issue && issue_kind == OP_ZERO) begin
        zero_pointer <= zero_pointer + 8'd1;
        if (zero_pointer == 8'(ENTRIES - 1)) zeroing <= 1'b0;
      end

      if (snapshot) begin
        sweeping      <= 1'b1;
        sweep_pointer <= '0;
      end else if (issue && issue_kind == OP_EVENT && !play_pop && !drop_pop && !rearm_pop) begin
        sweep_pointer <= sweep_pointer + 8'd1;
        if (sweep_pointer == 8'(ENTRIES - 1)) sweeping <= 1'b0;
      end

      if (read_valid)                               read_pending <= 1'b1;
      else if (read_pending && (read_zero || (issue && issue_kind == OP_READ))) read_pending <= 1'b0;
    end

  always_ff @(posedge core_clk) begin
    if (read_valid) read_address <= {read_counter, read_channel};
    op_kind      <= issue_kind;
    op_address   <= issue_address;
    op_increment <= issue_increment;
    op_epoch     <= issue_epoch;
  end

  // TABLES
  // Live entries are {epoch, count}. Each table is split into halves of at
  // most 18 bits so that it maps onto true dual-port blocks.
  (* no_rw_check *) logic [16:0] live_high [256];
  (* no_rw_check *) logic [15:0] live_low [256];
  (* no_rw_check *) logic [15:0] held_high [256];
  (* no_rw_check *) logic [15:0] held_low [256];

  logic [32:0] live_read;
  logic [31:0] held_read;
  logic        live_write;
  logic [7:0]  live_write_address;
  logic [32:0] live_write_data;
  logic        held_write;
  logic [31:0] held_write_data;

  always_ff @(posedge core_clk) begin
    live_read <= {live_high[op_address], live_low[op_address]};
    held_read <= {held_high[op_address], held_low[op_address]};
    if (live_write) begin
      live_high[live_write_address] <= live_write_data[32:16];
      live_low[live_write_address]  <= live_write_data[15:0];
    end
    if (held_write) begin
      held_high[live_write_address] <= held_write_data[31:16];
      held_low[live_write_address]  <= held_write_data[15:0];
    end
  end

  // STAGE B
  op_kind_t    stage_b_kind;
  logic [7:0]  stage_b_address;
  logic        stage_b_increment;
  logic        stage_b_epoch;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_b_valid <= op_valid;
      stage_c_valid <= stage_b_valid;
    end

  always_ff @(posedge core_clk) begin
    stage_b_kind      <= op_kind;
    stage_b_address   <= op_address;
    stage_b_increment <= op_increment;
    stage_b_epoch     <= op_epoch;
  end

  // STAGE C
  op_kind_t    stage_c_kind;
  logic [7:0]  stage_c_address;
  logic        stage_c_increment;
  logic        stage_c_epoch;
  logic [32:0] stage_c_live;
  logic [31:0] stage_c_held;

  always_ff @(posedge core_clk) begin
    stage_c_kind      <= stage_b_kind;
    stage_c_address   <= stage_b_address;
    stage_c_increment <= stage_b_increment;
    stage_c_epoch     <= stage_b_epoch;
    stage_c_live      <= live_read;
    stage_c_held      <= held_read;
  end

  // The two writes before this one are not yet in what the block returned.
  // Their addresses are compared a stage early.
  logic        recent_valid [2];
  logic [7:0]  recent_address [2];
  logic [32:0] recent_data [2];
  logic        same_as_last;
  logic        same_as_before;
  logic [32:0] current;
  logic        convert;

  always_ff @(posedge core_clk) begin
    same_as_last   <= live_write && live_write_address == stage_b_address;
    same_as_before <= recent_valid[0] && recent_address[0] == stage_b_address;
  end

  // Each candidate is incremented before the choice, to keep the adder off
  // the bypass path.
  logic [31:0] live_plus;
  logic [31:0] last_plus;
  logic [31:0] before_plus;
  logic [31:0] current_plus;

  assign live_plus   = stage_c_live[31:0] + 32'(stage_c_increment);
  assign last_plus   = recent_data[0][31:0] + 32'(stage_c_increment);
  assign before_plus = recent_data[1][31:0] + 32'(stage_c_increment);

  always_comb begin
    current      = stage_c_live;
    current_plus = live_plus;
    if (same_as_before) begin
      current      = recent_data[1];
      current_plus = before_plus;
    end
    if (same_as_last) begin
      current      = recent_data[0];
      current_plus = last_plus;
    end

    convert            = current[32] != stage_c_epoch;
    live_write_address = stage_c_address;
    live_write         = stage_c_valid && stage_c_kind != OP_READ;
    held_write         = stage_c_valid && (stage_c_kind == OP_ZERO || (stage_c_kind == OP_EVENT && convert));
    held_write_data    = (stage_c_kind == OP_ZERO) ? 32'd0 : current[31:0];
    live_write_data    = (stage_c_kind == OP_ZERO) ? 33'd0
                       : {stage_c_epoch, (convert && epoch_clear) ? 32'(stage_c_increment) : current_plus};
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else begin
      recent_valid[0] <= live_write;
      recent_valid[1] <= recent_valid[0];
    end

  always_ff @(posedge core_clk) begin
    recent_address[0] <= live_write_address;
    recent_data[0]    <= live_write_data;
    recent_address[1] <= recent_address[0];
    recent_data[1]    <= recent_data[0];
  end

  // ANSWER
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) read_done <= 1'b0;
    else            read_done <= (read_pending && read_zero) || (stage_c_valid && stage_c_kind == OP_READ);

  always_ff @(posedge core_clk)
    if (read_pending && read_zero)               read_data <= '0;
    else if (stage_c_valid && stage_c_kind == OP_READ)
      read_data <= (current[32] != epoch) ? current[31:0] : stage_c_held;

endmodule
